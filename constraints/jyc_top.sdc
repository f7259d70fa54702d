# Jabiru-YC top level, modes func and shift
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "jyc_top.sdc: unknown mode $mode"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Leaf cells by full name, alike in the hierarchical netlist and the flat layout
# An empty match stops here, since an exception whose -to list is empty would bound every
# path from its clock.
proc cells_named {pattern {filter ""}} {
    set found {}
    foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0$filter" *] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "jyc_top.sdc: no cell matches $pattern"
    }
    return $found
}

# Clocks
if {$mode eq "func"} {
    create_clock -name clk_core -period 7.272 [get_ports clk_core]
    create_clock -name clk_mem -period 7.518 [get_ports clk_mem]

    # Each unit's root gate makes its divided clock from ungated clk_core. The source is
    # the clock port, because OpenSTA hangs on a generated clock whose source is the
    # gate's own CLK pin.
    # A clone of a gate that timing repair made carries the original's name with the
    # divider turned into an underscore in the final layout.
    set gate_type " && ref_name == sg13g2_slgcp_1"
    set div2_gates [cells_named *u_cg_*div2*u_cell $gate_type]
    set div4_gates [cells_named *u_cg_*div4*u_cell $gate_type]
    create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core \
        -edges {1 2 5} [get_pins -of_objects $div2_gates -filter "lib_pin_name == GCLK"]
    create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core \
        -edges {1 2 9} [get_pins -of_objects $div4_gates -filter "lib_pin_name == GCLK"]
} else {
    create_clock -name clk_core -period 50.0 [get_ports clk_core]
    create_clock -name clk_mem -period 50.0 [get_ports clk_mem]
}
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "func"} {
    # Functional mode: gates follow their enables, synchronizers drive the resets, and the
    # scan muxes pass functional data
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode: every gate held open, so all registers run on clk_core or clk_mem, the
    # reset pins bypass the synchronizers, and the chains shift
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# Derates and design rules
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_max_fanout 8 [current_design]

# Drivers and board loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {yc_* scan_out[*]}]
set_load 0.050 [get_ports -filter "direction == output" mem_*]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set mem [at_mean_arrival clk_mem]

# Composite in, Y/C out and the memory port
set mem_inputs [get_ports -filter "direction == input" mem_*]
set mem_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$core -max 3.3 [get_ports cin_*]
set_input_delay {*}$core -min 0.0 [get_ports cin_*]
set_output_delay {*}$core -max 2.9 [get_ports yc_*]
set_output_delay {*}$core -min 0.0 [get_ports yc_*]
set_input_delay {*}$mem -max 4.1 $mem_inputs
set_input_delay {*}$mem -min 0.0 $mem_inputs
set_output_delay {*}$mem -max 4.1 $mem_outputs
set_output_delay {*}$mem -min 0.0 $mem_outputs

# Scan ports, on the stream budgets of their chain's clock
# The last chain holds the clk_mem registers, so that no chain crosses between clk_mem
# and the clk_core family.
set last [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set mem_scan_in [get_ports "scan_in\[$last\]"]
set mem_scan_out [get_ports "scan_out\[$last\]"]
set core_scan_in [lsearch -all -inline -not -exact [get_ports {scan_in[*]}] $mem_scan_in]
set core_scan_out [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] $mem_scan_out]
set_input_delay {*}$core -max 3.3 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 2.9 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$mem -max 3.3 $mem_scan_in
set_input_delay {*}$mem -min 0.0 $mem_scan_in
set_output_delay {*}$mem -max 2.9 $mem_scan_out
set_output_delay {*}$mem -min 0.0 $mem_scan_out

# Asynchronous resets
if {$mode eq "func"} {
    # rst_n and rst_mem_n reach only the reset synchronizers. Each is bounded to one
    # clk_mem period from the pin, with no hold check; the input delays only name the
    # clock that each reset belongs to.
    set_input_delay {*}$core 0.0 [get_ports rst_n]
    set_input_delay {*}$mem 0.0 [get_ports rst_mem_n]
    foreach port {rst_n rst_mem_n} {
        set_max_delay 7.5 -ignore_clock_latency -from [get_ports $port]
        set_false_path -hold -from [get_ports $port]
    }
} else {
    # In shift the synchronizers are bypassed and the resets reach every reset pin, so
    # recovery and removal are timed at the shift period on the stream budgets. Through
    # the bypass each reset also reaches the other clock's registers. The tester changes
    # the resets only while both clocks are stopped, and the two trees have no fixed
    # phase, so removal is not timed across them.
    set_input_delay {*}$core -max 3.3 [get_ports rst_n]
    set_input_delay {*}$core -min 0.0 [get_ports rst_n]
    set_input_delay {*}$mem -max 3.3 [get_ports rst_mem_n]
    set_input_delay {*}$mem -min 0.0 [get_ports rst_mem_n]
    set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk_mem]
    set_false_path -hold -from [get_ports rst_mem_n] -to [get_clocks clk_core]
}

# Crossings between clk_mem and the clk_core family
# Every crossing is bounded to one clk_mem period, path by path, with no hold check, so
# that skew between the two clocks cannot hide a long wire. Each bound ends only at
# synchronizer stages or registers clocked on the far side. The bounds hold in shift too,
# where both clocks run at the shift period from separate trees but no chain crosses
# between them.
if {$mode eq "func"} {
    set family_names {clk_core clk_div2 clk_div4}
} else {
    set family_names {clk_core}
}
set family [get_clocks $family_names]
set memory [get_clocks clk_mem]
proc stages {pattern pin clocks} {
    set found {}
    foreach cell [cells_named $pattern] {
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        set reached [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
        if {[llength [lsearch -all -inline -regexp $reached "^([join $clocks |])\$"]]} {
            lappend found {*}[get_pins -of_objects $cell -filter "lib_pin_name == $pin"]
        }
    }
    if {![llength $found]} {
        error "jyc_top.sdc: no $pin pin of $pattern on $clocks"
    }
    return $found
}

# Gray pointers of both FIFOs into their far side's synchronizers
set gray_on_memory [stages *_fifo/*gray_sync/meta* D clk_mem]
set gray_on_family [stages *_fifo/*gray_sync/meta* D $family_names]
set_max_delay 7.5 -ignore_clock_latency -from $family -to $gray_on_memory
set_false_path -hold -from $family -to $gray_on_memory
set_max_delay 7.5 -ignore_clock_latency -from $memory -to $gray_on_family
set_false_path -hold -from $memory -to $gray_on_family

# Request FIFO data, written on clk_div2 into flip-flops and read out on clk_mem once
# its Gray pointer has passed. The read FIFO keeps its data in two-port macros, whose
# Liberty has no arc from the write port to the read port, so it needs no bound.
set request_storage [cells_named *u_req_fifo/storage*]
set_max_delay 7.5 -ignore_clock_latency -from $request_storage -to $memory
set_false_path -hold -from $request_storage -to $memory

# Reset indications: each side's reset reaches the other side's reset synchronizers,
# the port's up state is synchronized into clk_core, and the core reset into clk_mem.
set resets_on_memory [concat [stages */meta* RESET_B clk_mem] [stages */held* RESET_B clk_mem]]
set resets_on_family [concat [stages */meta* RESET_B $family_names] [stages */held* RESET_B $family_names]]
# The bounds start at registers: in shift the reset ports reach these stages through the
# bypass as they reach every other reset pin, and are timed at the shift period there.
set family_registers [all_registers -clock $family_names]
set memory_registers [all_registers -clock clk_mem]
set_max_delay 7.5 -ignore_clock_latency -from $family_registers -to $resets_on_memory
set_false_path -hold -from $family -to $resets_on_memory
set_max_delay 7.5 -ignore_clock_latency -from $memory_registers -to $resets_on_family
set_false_path -hold -from $memory -to $resets_on_family
set port_up_stages [stages *port_up_sync/meta* D $family_names]
set_max_delay 7.5 -ignore_clock_latency -from $memory -to $port_up_stages
set_false_path -hold -from $memory -to $port_up_stages
set core_up_stages [stages *core_up_sync/meta* D clk_mem]
set_max_delay 7.5 -ignore_clock_latency -from $family_registers -to $core_up_stages
set_false_path -hold -from $family -to $core_up_stages

# Memory settings handshake: request and acknowledge toggles through synchronizers,
# and the settings themselves, held stable from the request until the acknowledge.
set request_stages [stages *u_settings_xfer/*/meta* D clk_mem]
set acknowledge_stages [stages *u_settings_xfer/*/meta* D $family_names]
set_max_delay 7.5 -ignore_clock_latency -from $family -to $request_stages
set_false_path -hold -from $family -to $request_stages
set_max_delay 7.5 -ignore_clock_latency -from $memory -to $acknowledge_stages
set_false_path -hold -from $memory -to $acknowledge_stages
set held_settings [cells_named *u_settings_xfer/held*]
set_max_delay 7.5 -ignore_clock_latency -from $held_settings -to $memory
set_false_path -hold -from $held_settings -to $memory

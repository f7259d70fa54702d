# Jabiru-YC stripe partition, modes func and shift
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "jyc_stripe.sdc: unknown mode $mode"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set timing_view [expr {[info exists ::timing_view] && $::timing_view}]

# Clocks
if {$mode eq "func"} {
    create_clock -name clk_core -period 7.272 [get_ports clk_core]
} else {
    create_clock -name clk_core -period 50.0 [get_ports clk_core]
}

# The partition's clk_div2 comes from its own root gate, opened by clk_div2_en in the core
# cycle before every second edge. The source is the clock port, because OpenSTA hangs on a
# generated clock whose source is the gate's own CLK pin. The timing view for the top
# leaves it out: write_timing_model gives no arcs for a clock generated inside the block,
# so the view times those registers from clk_core, one core period, as the top sees them.
if {$mode eq "func" && !$timing_view} {
    set div2_gates {}
    foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
        if {[string match *u_cg_div2/u_cell [get_full_name $gate]]} {
            lappend div2_gates $gate
        }
    }
    if {[llength $div2_gates] != 1} {
        error "jyc_stripe.sdc: expected one clk_div2 root gate, found [llength $div2_gates]"
    }
    create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core \
        -edges {1 2 5} [get_pins -of_objects $div2_gates -filter "lib_pin_name == GCLK"]
}
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "func"} {
    # Functional mode: gates follow their enables and the scan muxes pass functional data
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode: every gate held open, so all registers run on clk_core, and the chains shift
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# Derates and design rules
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_max_fanout 8 [current_design]

# Boundary electrical budget
# Timing views of the partition are written without drivers, because write_timing_model
# would count the driver into every arc of the view.
if {!$timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets
# Both sides hold a register next to the boundary, and the top's register stage sits
# right below the partition on the same clk_core branch, so a path is one clock-to-output,
# one wire and one setup. The outside gets half the core period, 3.6 ns, for the band
# register's clock-to-output (about 0.5 ns at the slow corner) and up to 400 um of
# buffered wire; the inside keeps the rest for its own pin-to-register wire.
source /opt/signoff/sdc.tcl
set outside_budget 3.6
set core_ports [get_ports {clk_div2_en cg_enable rst_n scan_in[*]}]
set core_outputs [get_ports {scan_out[*]}]
set div2_ports [get_ports {fill_* vec_prev_* blk_* bl_valid bl_sample[*] bl_c2d[*] bl_pos[*] bl_line[*]
    bl_buffer bl_slot[*] cfg_*}]
set div2_outputs [get_ports {vec_new_* st_* bl_out_*}]
set core [at_mean_arrival clk_core]
if {[llength [get_clocks -quiet clk_div2]]} {
    set div2 [at_mean_arrival clk_div2]
} else {
    set div2 $core
}
set_input_delay {*}$core -max $outside_budget $core_ports
set_input_delay {*}$core -min 0.0 $core_ports
set_input_delay {*}$div2 -max $outside_budget $div2_ports
set_input_delay {*}$div2 -min 0.0 $div2_ports
set_output_delay {*}$core -max $outside_budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_output_delay {*}$div2 -max $outside_budget $div2_outputs
set_output_delay {*}$div2 -min 0.0 $div2_outputs

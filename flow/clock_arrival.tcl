# Clock arrival at the port registers of one level, in one mode at one corner
source $::env(FLOW_DIR)/measure_load.tcl

# Figures count from the clock pins themselves, so the SDC's driving cell is kept off the
# clock ports, which the chip's own tree drives.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set kept {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni {clk_core clk_mem}} {
            lappend kept $port
        }
    }
    if {[llength $kept]} {
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
}
read_constraints

set design $::env(DESIGN)
set mode $::env(SIGNOFF_MODE)
set build $::env(BUILD_NAME)
puts "clock arrival at the port registers of $design, mode $mode, corner $corner, build $build"

# Port groups: name, ports, side
# A capture group takes the registers that the ports reach, a launch group those that
# reach the ports. Scan groups are measured in both modes, the rest in func only.
if {$design eq "jyc_top"} {
    set groups {
        {``cin_*`` capture} {cin_*} capture
        {``yc_*`` launch} {yc_*} launch
        {``mem_*`` capture} {mem_req_ready mem_rsp_valid mem_rsp_rdata[*]} capture
        {``mem_*`` launch} {mem_req_valid mem_req_write mem_req_addr[*] mem_req_wdata[*] mem_rsp_ready} launch
        {``scan_in`` capture} {scan_in[*]} capture
        {``scan_out`` launch} {scan_out[*]} launch
    }
} else {
    set groups {
        {core inputs capture} {clk_div2_en cg_enable rst_n} capture
        {clk_div2 inputs capture} {fill_* vec_prev_* blk_* bl_valid bl_sample[*] bl_c2d[*] bl_pos[*]
            bl_line[*] bl_buffer bl_slot[*] cfg_*} capture
        {clk_div2 outputs launch} {vec_new_* st_* bl_out_*} launch
        {``scan_in`` capture} {scan_in[*]} capture
        {``scan_out`` launch} {scan_out[*]} launch
    }
}

# Latency of a register clock pin
# For every clock that reaches the pin, the middle of the early and late arrival of its
# rising edge. A divided clock counts from clk_core's port through its gate, so all
# figures share the clock pins of the block.
proc pin_latencies {pin} {
    set vertex [lindex [$pin vertices] 0]
    set bounds {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
                continue
            }
            set latency [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
            dict lappend bounds $clock $latency
        }
        $paths finish
    }
    set found {}
    dict for {clock values} $bounds {
        dict set found $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    }
    return $found
}

proc check_clock_pin {pin} {
    set found ""
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {setup hold}} {
            set found [$edge from_pin]
        }
    }
    $edges finish
    return $found
}

# Register clock pins of a group
# Reset pins are left out of capture groups, since recovery is not a port budget.
proc group_clock_pins {ports side} {
    set found {}
    if {$side eq "capture"} {
        foreach end [get_fanout -from $ports -endpoints_only -flat -trace_arcs enabled] {
            if {[get_property $end direction] ne "input" || [get_property $end is_port]} {
                continue
            }
            set clock_pin [check_clock_pin $end]
            if {$clock_pin ne ""} {
                dict set found [get_full_name $clock_pin] $clock_pin
            }
        }
    } else {
        foreach start [get_fanin -to $ports -startpoints_only -flat -trace_arcs enabled] {
            if {[get_property $start is_port]} {
                continue
            }
            if {[get_property $start is_register_clock]} {
                dict set found [get_full_name $start] $start
            }
        }
    }
    return [dict values $found]
}

report_worst_slack -max
report_worst_slack -min

# A divided clock whose gate is cut off from clk_core would count from its own gate
set failures {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        continue
    }
    foreach pin [get_property $clock sources] {
        set found [pin_latencies $pin]
        if {![dict exists $found [get_name $clock]] || [dict get $found [get_name $clock]] <= 0.0} {
            lappend failures "[get_name $clock] does not reach [get_full_name $pin] from its master clock"
        }
    }
}

# Reference of the port budgets
# The SDC counts each budget from the mean arrival of the level's own registers, as sign-off
# sees the level: the stripes and the SRAMs are macros there, and clock gates no sinks.
set copies [lmap cell [get_cells -quiet -filter "ref_name == jyc_stripe" *] {get_full_name $cell}]
set rows {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set values {}
    foreach pin [all_registers -clock $name -clock_pins] {
        set inside 0
        foreach copy $copies {
            if {[string match $copy/* [get_full_name $pin]]} {
                set inside 1
            }
        }
        if {$inside} {
            continue
        }
        set ref_name [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_IHPSG13_* $ref_name] || [string match *lgcp* $ref_name]} {
            continue
        }
        set found [pin_latencies $pin]
        if {[dict exists $found $name]} {
            lappend values [dict get $found $name]
        }
    }
    if {![llength $values]} {
        error "clock_arrival.tcl: $name reaches none of the level's own registers"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "budget reference of %s: %.3f ns, mean of %d registers" $name $mean [llength $values]]
    lappend rows [list "all registers (reference)" $name [llength $values] $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# One row a group and clock
foreach {group patterns side} $groups {
    if {$mode eq "shift" && ![string match ``scan_* $group]} {
        continue
    }
    set ports [get_ports $patterns]
    set pins [group_clock_pins $ports $side]
    if {![llength $pins]} {
        lappend failures "no register found for $group"
        continue
    }
    # Clock gates that an enable port reaches get rows of their own, since they are
    # no sinks of the tree and sit near its root.
    set by_clock {}
    foreach pin $pins {
        set found [pin_latencies $pin]
        if {![dict size $found]} {
            lappend failures "no clock reaches [get_full_name $pin] ($group)"
            continue
        }
        set kind [expr {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]] ? "gates" : "registers"}]
        dict for {clock latency} $found {
            dict lappend by_clock [list $kind $clock] $latency
        }
    }
    foreach key [lsort [dict keys $by_clock]] {
        lassign $key kind clock
        set values [dict get $by_clock $key]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set label [expr {$kind eq "gates" ? "$group, gates" : $group}]
        lappend rows [list $label $clock [llength $values] $mean [tcl::mathfunc::min {*}$values] \
            [tcl::mathfunc::max {*}$values]]
    }
}

# Rows for the integration notes
foreach row $rows {
    lassign $row group clock count mean least most
    puts [format "ARRIVAL %-5s %-6s %-28s %-8s %9d %7.3f %7.3f %7.3f" $mode $corner $group $clock $count \
        $mean $least $most]
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "CLOCK ARRIVAL FAIL"
    exit 1
}
puts "CLOCK ARRIVAL PASS"

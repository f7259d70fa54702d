# ECO round on the routed database, one corner a session (ECO_STEP): design rules, setup
# and hold at the slow corner in the functional mode, hold at the fast corner in shift,
# then design rules and setup again at the slow corner, and at a top once more and a last
# hold touch at the fast corner
set stage_input $::env(ECO_INPUT)
set clock_tree_built 1
source $::env(FLOW_DIR)/load_corner.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports
# Reports and cells of the design-rule repair are named after the step that makes them
set rules_name [expr {$::env(ECO_STEP) eq "trim" ? "trim" : "rules"}]

# Parasitics of the routed wires, from the extraction session before this one
read_spef $::env(LEVEL_DIR)/$::env(ECO_INPUT)_$corner.spef
report_worst_slack -max
report_worst_slack -min

# Cell places before the edits
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Timing repair
# Design rules are repaired with the test controls free: under case analysis the
# test_mode and scan_en nets carry no slew, yet sign-off checks them. The margins leave
# room for the diodes of the antenna stage, which load the long nets again.
# Hold is repaired at the slow corner too, since the SRAMs' data inputs want about 1 ns of
# hold there, more than at the fast corner.
# The rules step comes last, on the extraction of the hold step's result: the buffers that
# the first step puts on long nets get no parasitics in their own session, and left 490 fF
# on a 300 fF output in the stripe, and a removal fix at the fast corner put 0.59 ns on the
# stripe's reset input and broke recovery at the slow one. The hold buffers stay as they
# are in that step.
# A pin by the name that a report prints, which may or may not need its brackets escaped
proc find_pin {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    return $pin
}

# Drivers near their capacitance limit
# The antenna stage after the ECO adds diodes and reroutes their nets, which took a
# driver from under its limit to 310 fF against 300 in the stripe. A design limit far
# below every cell's lists every driver with its load, and the Liberty limits come from
# the library files, SRAM views included, since STA does not give them as a property. The
# design limit is then raised above every cell's, which leaves the Liberty limits in force.
# An SRAM output cannot take a bigger size, and the antenna stage took a read-FIFO output
# at the top from 56.7 to 65.4 fF against its 64 fF limit, so SRAM outputs get a buffer
# from a lower fraction of their limit.
proc near_capacitance_limit {fraction macro_fraction reports} {
    set limits {}
    foreach library $::env(SLOW_LIB_FILES) {
        set file [open $library]
        set cell ""
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
                continue
            }
            if {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
                if {![dict exists $limits $cell] || $value < [dict get $limits $cell]} {
                    dict set limits $cell $value
                }
            }
        }
        close $file
    }

    set file_name $reports/eco_${::rules_name}_loads.txt
    set_max_capacitance 0.0001 [current_design]
    report_check_types -max_capacitance -violators -digits 4 > $file_name
    set_max_capacitance 100 [current_design]
    set pins {}
    set file [open $file_name]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+([0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name load]} {
            continue
        }
        set pin [find_pin $pin_name]
        if {![llength $pin]} {
            continue
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set margin [expr {[string match RM_IHPSG13_* $master] ? $macro_fraction : $fraction}]
        if {[dict exists $limits $master] && $load > $margin * [dict get $limits $master]} {
            lappend pins $pin_name
        }
    }
    close $file
    utl::info FLW 46 "[llength $pins] outputs over [expr {int($fraction * 100)}]% of their Liberty capacitance limit, SRAM outputs over [expr {int($macro_fraction * 100)}]%"
    return $pins
}

# Drivers over their limit on the extracted wires
# repair_design buffers by its own Steiner estimate, which falls short of the extracted
# load of long routed nets, and it left drivers up to 9% over their capacitance limit at
# the top. Each driver still over its capacitance or slew limit takes the next size, and
# an SRAM output, which cannot be sized, a buffer beside its pin. At a top a cell under
# dont_touch (a hold cell) is left alone, or with buffer_fixed given a buffer beside it.
proc repair_extracted_rules {block reports {buffer_fixed 0}} {
    set file_name $reports/eco_${::rules_name}_violators.txt
    report_check_types -max_capacitance -max_slew -violators -digits 4 > $file_name
    set file [open $file_name]
    set pins {}
    while {[gets $file line] >= 0} {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            lappend pins $pin_name
        }
    }
    close $file
    # The routing and the diodes after this step took two sg13g2_buf_1 outputs on 1.1 mm
    # nets between the bands from 238 and 234 fF here to 305 and 300 fF against their
    # 300 fF limit (rel5), 28% more. On the gated top three diodes took one from 190 to
    # 313.5 fF, so standard cells are sized up from 60% of their limit.
    lappend pins {*}[near_capacitance_limit 0.6 0.8 $reports]

    # At a top, drivers whose slew passes 1.5 ns (60% of the usual 2.51 ns limit) are sized
    # up too. On the 2.2 top the write queue's read multiplexer drove the request FIFO's four
    # entries 0.5 mm away at up to 3.17 ns once the antenna stage had added its diodes, and
    # repair_design with a wider slew margin stopped at a hold cell that it may not touch.
    if {[llength [get_cells -quiet -filter "ref_name == jyc_stripe" *]]} {
        set_max_transition 1.5 [current_design]
        report_check_types -max_slew -violators -digits 4 > $reports/eco_${::rules_name}_slew_margin.txt
        set_max_transition 100 [current_design]
        set file [open $reports/eco_${::rules_name}_slew_margin.txt]
        while {[gets $file line] >= 0} {
            if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
                lappend pins $pin_name
            }
        }
        close $file
    }
    set drivers {}
    foreach pin_name $pins {
        set pin [find_pin $pin_name]
        if {[llength $pin] != 1} {
            utl::warn FLW 49 "pin $pin_name of the rules report not found, left as it is"
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        if {[llength $pin] == 1} {
            dict set drivers [get_full_name $pin] $pin
        }
    }
    set at_top [llength [get_cells -quiet -filter "ref_name == jyc_stripe" *]]
    set count 0
    foreach pin [dict values $drivers] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$at_top && [$inst isDoNotTouch]} {
            if {$buffer_fixed} {
                set net [get_nets -of_objects $pin]
                set loads [get_pins -of_objects $net -filter "direction == input"]
                set location [lmap value [$inst getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
                insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads -location $location \
                    -buffer_name ${::rules_name}_buffer_$count -net_name ${::rules_name}_net_$count
                incr count
            }
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match RM_IHPSG13_* $master]} {
            set iterm [sta::sta_to_db_pin $pin]
            set box [$iterm getBBox]
            set dbu [$block getDbUnitsPerMicron]
            set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            set net [get_nets -of_objects $pin]
            set loads [get_pins -of_objects $net -filter "direction == input"]
            insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads -location $location \
                -buffer_name ${::rules_name}_buffer_$count -net_name ${::rules_name}_net_$count
            incr count
        } elseif {[regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
            set bigger [[ord::get_db] findMaster $stem[expr {$size * 2}]]
            if {$bigger ne "NULL"} {
                replace_cell [$inst getName] [$bigger getName]
                incr count
            } elseif {$at_top} {
                # A cell that comes in one size drives a buffer beside it. On the 2.2 top a
                # sg13g2_nand4_1 drove req_almost_full at 300.3 fF against 300.
                set net [get_nets -of_objects $pin]
                set loads [get_pins -of_objects $net -filter "direction == input"]
                set location [lmap value [$inst getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
                insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads -location $location \
                    -buffer_name ${::rules_name}_buffer_$count -net_name ${::rules_name}_net_$count
                incr count
            }
        }
    }
    utl::info FLW 41 "[dict size $drivers] drivers over a limit on the extracted wires, $count sized up or buffered"
}

# Lockup latches beside their clock drivers
# The tree stage clocks a lockup latch from the net of the register that it feeds and
# places it beside that register. On the 2.2 top one stood 685 um from its clock net's
# driver, and its clock pin saw 294 ps of slew at the typical corner against 150.
proc move_lockup_latches {block} {
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match scan_lockup_* [$inst getName]]} {
            continue
        }
        set clock_iterm [$inst findITerm GATE_N]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
            continue
        }
        set driver NULL
        foreach iterm [[$clock_iterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        lassign [$inst getLocation] x y
        if {abs($driver_x - $x) + abs($driver_y - $y) > 150 * $dbu} {
            $inst setPlacementStatus PLACED
            $inst setLocation $driver_x $driver_y
            incr moved
        }
    }
    utl::info FLW 95 "$moved lockup latches moved beside their clock drivers"
}

# Clock skew between a top's own registers
# The flat clock report allows 0.6 ns between a launch and a capture clock pin of one
# clock family. On the 2.2 top the stream output's registers by the Y/C pins hung on a
# stray buffer 720 um from their leaf, 0.71 ns after the registers that launch into them,
# and the output path's clk_div2 intake came 0.68 ns after the clk_core read pointer. The
# launching register's clock takes a buffer for each 0.1 ns, rounded up, by which such a
# pair passes 0.5 ns. Three rounds catch the pairs that a delayed launcher captures in.
# The mend runs in the setup step, before the hold step: run after it, it left the
# hold step's delay cells on paths whose launch it had delayed, and one of them missed
# setup by 0.036 ns flat.
proc mend_clock_skew {block limit} {
    set dbu [$block getDbUnitsPerMicron]
    set family {clk_core clk_div2 clk_div4}
    set needed {}
    foreach pin [all_registers -edge_triggered -data_pins] {
        if {[get_property $pin lib_pin_name] ne "D"} {
            continue
        }
        set capture [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
        if {[llength $capture] != 1} {
            continue
        }
        set capture_clocks [lmap clock [get_property $capture clocks] {get_name $clock}]
        if {![llength $capture_clocks] || [lindex $capture_clocks 0] ni $family} {
            continue
        }
        set capture_time [get_property $capture arrival_max_rise]
        foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
            if {[get_property $start direction] ne "input" || [get_property $start lib_pin_name] ne "CLK"} {
                continue
            }
            set launch_clocks [lmap clock [get_property $start clocks] {get_name $clock}]
            if {![llength $launch_clocks] || [lindex $launch_clocks 0] ni $family} {
                continue
            }
            set skew [expr {$capture_time - [get_property $start arrival_max_rise]}]
            set name [get_full_name $start]
            if {$skew > $limit && (![dict exists $needed $name] || $skew > [lindex [dict get $needed $name] 0])} {
                dict set needed $name [list $skew $start]
            }
        }
    }
    set count 0
    dict for {name entry} $needed {
        lassign $entry skew clock_pin
        set inst [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]
        set location [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]
        set buffers [expr {int(ceil(($skew - $limit) / 0.1))}]
        utl::info FLW 96 "$name launches [format %.3f $skew] ns before a capture clock, $buffers buffers"
        for {set index 0} {$index < $buffers} {incr index} {
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
                -location $location -buffer_name skew_clock_delay_$count -net_name skew_clock_delay_net_$count
            incr count
        }
    }
    utl::info FLW 97 "[dict size $needed] launching registers over $limit ns of skew, $count buffers"
}

# SRAM clock pins against the registers around them
# The tree stage balances an SRAM's clock branch on the placement estimate, which counts
# a long clock wire at the resistance of the lower layers. Routed, the top's vector store
# clock came 0.44 ns earlier than estimated and 0.70 ns before the registers that capture
# its read data, against 0.6 ns of skew. Delayed to the mean of those registers alone, it
# then stood 0.62 ns after a register that drives it. An SRAM clock pin that arrives more
# than 0.2 ns before the middle of the earliest and the latest register on either side
# of the SRAM gets a buffer for each 0.1 ns in front of it.
# A write-only port is left alone. Its registers only launch into it, so an early clock
# there costs setup alone, which the port has to spare, and it gives the data input's
# hold time room. On rel4 the step put three buffers on a read FIFO SRAM's write clock,
# 0.30 ns before its 41 launching registers, and that SRAM's data input then missed hold
# by 0.061 ns at the fast corner.
# Registers reached from an output through at most a few logic cells, by name
proc capturing_registers {iterm depth} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return $found
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            if {[$inst findITerm CLK] ne "NULL"} {
                dict set found [$inst getName] 1
            }
        } elseif {![$master isBlock] && $depth > 0} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set found [dict merge $found [capturing_registers $output [expr {$depth - 1}]]]
                }
            }
        }
    }
    return $found
}

# Registers that reach an input through at most a few logic cells, by name
proc launching_registers {iterm depth} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return $found
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            if {[$inst findITerm CLK] ne "NULL"} {
                dict set found [$inst getName] 1
            }
        } elseif {![$master isBlock] && $depth > 0} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set found [dict merge $found [launching_registers $input [expr {$depth - 1}]]]
                }
            }
        }
    }
    return $found
}

proc delay_early_macro_clocks {block} {
    set count 0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
            continue
        }
        foreach clock_iterm [$inst getITerms] {
            if {![regexp {^[AB]_CLK$} [[$clock_iterm getMTerm] getName]] || [$clock_iterm getNet] eq "NULL"} {
                continue
            }
            set port [string index [[$clock_iterm getMTerm] getName] 0]
            set clock_pin [get_pins [$inst getName]/[[$clock_iterm getMTerm] getName]]
            set neighbours {}
            set captured 0
            foreach pin [$inst getITerms] {
                set pin_name [[$pin getMTerm] getName]
                if {[string match ${port}_DOUT* $pin_name]} {
                    set capture [capturing_registers $pin 3]
                    if {[dict size $capture]} {
                        set captured 1
                    }
                    set neighbours [dict merge $neighbours $capture]
                } elseif {[regexp "^${port}_(ADDR|DIN|BM|WEN|REN|MEN)" $pin_name]} {
                    set neighbours [dict merge $neighbours [launching_registers $pin 3]]
                }
            }
            if {![dict size $neighbours]} {
                continue
            }
            if {!$captured} {
                utl::info FLW 58 "[get_full_name $clock_pin] clocks a write-only port, left as it is"
                continue
            }
            set arrivals [lsort -real [lmap name [dict keys $neighbours] {get_property [get_pins $name/CLK] arrival_max_rise}]]
            set middle [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
            set early [expr {$middle - [get_property $clock_pin arrival_max_rise]}]
            set buffers [expr {$early > 0.2 ? int(round($early / 0.1)) : 0}]
            utl::info FLW 47 "[get_full_name $clock_pin] [format %.3f $early] ns before the middle of its\
                [llength $arrivals] registers ([format %.3f [lindex $arrivals 0]] to [format %.3f [lindex $arrivals end]] ns),\
                $buffers buffers"
            set box [$clock_iterm getBBox]
            set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            for {set index 0} {$index < $buffers} {incr index} {
                insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
                    -location $location -buffer_name macro_clock_delay_$count -net_name macro_clock_delay_net_$count
                incr count
            }
        }
    }
}

# Reset synchronizers against the registers that they reset
# A synchronizer's output register launches recovery and removal paths to the reset pin
# of every register of its clock family, and the flat skew check counts each pair. On the
# top of rel4 the core synchronizer's register held (clk_core) and a reset pin of the
# memory scheduler's gated clk_div2 tree were 0.81 ns apart, and flat timing read a
# removal miss of 0.075 ns from it at the fast corner, both with the capture clock later.
# Its clock takes a buffer for each 0.1 ns, rounded, that it lies more than 0.1 ns before
# the middle of the clock arrivals at the registers whose reset pins it reaches, counting
# only registers of its own clock family (clk_core and its divided clocks, or clk_mem).
proc reset_pin_registers {iterm depth visited} {
    upvar $visited seen
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        return $found
    }
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            if {[[$load getMTerm] getName] eq "RESET_B"} {
                dict set found [$inst getName] 1
            }
        } elseif {![$master isBlock] && $depth > 0} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set found [dict merge $found [reset_pin_registers $output [expr {$depth - 1}] seen]]
                }
            }
        }
    }
    return $found
}

proc delay_early_reset_sources {block} {
    set count 0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![regexp {/held(\$_\w+)?$} [$inst getName]] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set output [$inst findITerm Q]
        set clock_iterm [$inst findITerm CLK]
        if {$output eq "NULL" || $clock_iterm eq "NULL"} {
            continue
        }
        set clock_pin [get_pins [$inst getName]/CLK]
        set family [list clk_core clk_div2 clk_div4]
        set own_clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
        if {![llength $own_clocks]} {
            continue
        }
        if {[lindex $own_clocks 0] ni $family} {
            set family $own_clocks
        }
        set visited {}
        set arrivals {}
        foreach name [dict keys [reset_pin_registers $output 40 visited]] {
            set pin [get_pins $name/CLK]
            set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
            set arrival [get_property $pin arrival_max_rise]
            set outside [lmap clock $clocks {expr {$clock in $family ? [continue] : $clock}}]
            if {[string is double -strict $arrival] && [llength $clocks] && ![llength $outside]} {
                lappend arrivals $arrival
            }
        }
        if {[llength $arrivals] < 16} {
            continue
        }
        set arrivals [lsort -real $arrivals]
        set middle [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
        set early [expr {$middle - [get_property $clock_pin arrival_max_rise]}]
        set buffers [expr {$early > 0.1 ? int(round($early / 0.1)) : 0}]
        utl::info FLW 57 "[get_full_name $clock_pin] [format %.3f $early] ns before the middle of the\
            [llength $arrivals] registers whose reset it drives ([format %.3f [lindex $arrivals 0]] to\
            [format %.3f [lindex $arrivals end]] ns), $buffers buffers"
        set box [$clock_iterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        for {set index 0} {$index < $buffers} {incr index} {
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
                -location $location -buffer_name reset_clock_delay_$count -net_name reset_clock_delay_net_$count
            incr count
        }
    }
}

# Gated trees against the level's mean
# Each clock gate's tree is balanced on the placement estimate at the tree stage. Routed,
# the top's memory port tree (clk_div2) and the tree of the 2-D comb's cloned gate
# (clk_div4) came 0.15 and 0.54 ns before the mean of all the gated trees, and their
# registers set the worst skew, 0.58 ns, and the worst flat hold against the scheduler's
# late ones. A tree whose sinks' mean arrival lies 0.1 ns or more before the mean over
# every gated tree's sinks gets a buffer after its gate for each 0.1 ns, rounded.
# A fine gate's tree is a tree of its own here, and its clock pin, early by that tree,
# is no sink of its root gate's tree.
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[tree_sinks [$output getNet]]
                }
            }
        } elseif {![regexp {lgcp} $master]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc gate_above {gate} {
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {lgcp} $master]} {
            return [$driver getName]
        }
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc delay_early_gated_trees {block} {
    set trees {}
    foreach inst [$block getInsts] {
        if {![regexp {lgcp} [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                set arrivals {}
                foreach sink [tree_sinks [$iterm getNet]] {
                    set arrival [get_property [find_pin $sink] arrival_max_rise]
                    if {[string is double -strict $arrival]} {
                        lappend arrivals $arrival
                    }
                }
                if {[llength $arrivals]} {
                    dict set trees [$inst getName] [list $iterm $arrivals]
                }
            }
        }
    }
    if {![dict size $trees]} {
        return
    }
    set all [concat {*}[lmap {name tree} $trees {lindex $tree 1}]]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set count 0
    set dbu [$block getDbUnitsPerMicron]
    set given {}
    set order [concat [lsearch -all -inline -not [dict keys $trees] *u_fg_*] [lsearch -all -inline [dict keys $trees] *u_fg_*]]
    foreach name $order {
        lassign [dict get $trees $name] iterm arrivals
        set tree_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set early [expr {$mean - $tree_mean}]

        # Buffers after a root gate delay the fine gates below it as well
        set above [gate_above [$iterm getInst]]
        if {$above ne "" && [dict exists $given $above]} {
            set early [expr {$early - 0.1 * [dict get $given $above]}]
        }
        set buffers [expr {$early >= 0.1 ? int(round($early / 0.1)) : 0}]
        dict set given $name $buffers
        utl::info FLW 52 "gated tree of $name, [llength $arrivals] sinks, mean [format %.3f $tree_mean] ns,\
            [format %.3f $early] ns before the mean of all gated trees ([format %.3f $mean] ns), $buffers buffers"
        set box [[$iterm getInst] getBBox]
        set location [list [expr {[$box xMax] / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set gate_pin [find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        for {set index 0} {$index < $buffers} {incr index} {
            set loads [get_pins -of_objects [get_nets -of_objects $gate_pin] -filter "direction == input"]
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $gate_pin] -load_pins $loads \
                -location $location -buffer_name tree_clock_delay_$count -net_name tree_clock_delay_net_$count
            incr count
        }
    }
}

remove_fillers
global_route -start_incremental

# Delay chains against the insertion delay limit
# The tree stage pads every root branch to one target. On the 2.1 top a late fine gate
# set that target at 4.81 ns, and the top's ungated clk_core registers then came up to
# 5.107 ns after the clock port on the falling edge (u_stream_in/line_count[1]) against
# the 5.1 ns limit. While the latest register or SRAM clock pin, on either edge, lies less
# than 0.1 ns before the limit, the tree stage's delay buffers nearest above it come out,
# one for each 0.1 ns, rounded up. Every sink below that chain comes earlier by as much,
# and the repair steps after this one take the paths that it changes.
proc late_latency {pin} {
    set latest ""
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge]} {
                continue
            }
            set edge [expr {$edge eq "^" ? "rise" : "fall"}]
            set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
            if {$latest eq "" || $latency > $latest} {
                set latest $latency
            }
        }
        $paths finish
    }
    return $latest
}

proc trim_late_clock_chains {block limit places_name} {
    upvar $places_name places
    set sinks [all_registers -clock_pins]
    foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
        lappend sinks {*}[get_pins -of_objects $macro -filter "lib_pin_name =~ *CLK"]
    }
    for {set round 0} {$round < 4} {incr round} {
        # The path iterators read the arrivals of the last search.
        report_worst_slack -max > /dev/null
        set latest 0.0
        set latest_pin ""
        foreach pin $sinks {
            set latency [late_latency $pin]
            if {$latency ne "" && $latency > $latest} {
                set latest $latency
                set latest_pin $pin
            }
        }
        set excess [expr {$latest - ($limit - 0.1)}]
        if {$latest_pin eq "" || $excess <= 0} {
            utl::info FLW 93 "latest clock sink at [format %.3f $latest] ns, within the insertion delay limit"
            return
        }

        # The chain nearest above the sink
        set chain {}
        set net [[sta::sta_to_db_pin $latest_pin] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                break
            }
            if {[string match clock_delay_* [$inst getName]]} {
                lappend chain $inst
            } elseif {[llength $chain]} {
                break
            }
            set net [[$inst findITerm A] getNet]
        }
        set count [expr {min([llength $chain], int(ceil($excess / $::env(CLOCK_DELAY_STEP))))}]
        utl::info FLW 94 "latest clock sink [get_full_name $latest_pin] at [format %.3f $latest] ns against\
            $limit ns, $count of the [llength $chain] delay buffers above it taken out"
        if {!$count} {
            return
        }
        foreach inst [lrange $chain 0 [expr {$count - 1}]] {
            set input_net [[$inst findITerm A] getNet]
            set output_net [[$inst findITerm X] getNet]
            dict unset places [[[$input_net getFirstOutput] getInst] getName]
            foreach iterm [$output_net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    dict unset places [[$iterm getInst] getName]
                    $iterm disconnect
                    $iterm connect $input_net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
        }
    }
}

# A cell whose pins change net is routed again like a moved one
source $::env(FLOW_DIR)/gate_enables.tcl
if {$::env(ECO_STEP) ne "hold"} {
    foreach name [hold_cells_off_root_enables] {
        dict unset places $name
    }
}
switch $::env(ECO_STEP) {
    setup {
        trim_late_clock_chains $block 5.1 places
        delay_early_macro_clocks $block
        delay_early_gated_trees $block
        delay_early_reset_sources $block
        if {[llength [get_cells -quiet -filter "ref_name == jyc_stripe" *]]} {
            for {set round 0} {$round < 3} {incr round} {
                mend_clock_skew $block 0.5
            }
        }
        repair_design -slew_margin 10 -cap_margin 20
        set_case_analysis 0 [get_ports {scan_en test_mode}]
        repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 10
        size_gate_enable_paths 0.3
        unset_case_analysis [get_ports {scan_en test_mode}]
        repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
    }
    rules {
        foreach inst [$block getInsts] {
            if {[string match *hold\[0-9\]* [$inst getName]]} {
                $inst setDoNotTouch 1
            }
        }

        # Port mends that cost setup
        # The hold step mends inputs into clk_core up to 0.25 ns of hold in its own session
        # (shift, fast), but a delay cell costs 0.4 to 0.6 ns in func at the slow corner. On the 2.1 top three cin_sample registers ended at -0.30 ns behind
        # the repair's own hold cells. A mend on a path from an input, at its register or at
        # its pin, that misses 0.05 ns of setup here is taken out again, which leaves that
        # register the hold that the repair gave it.
        set mends {}
        foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -slack_max 0.05 \
                -group_path_count 1000 -endpoint_path_count 1] {
            foreach path_pin [[$end path] pins] {
                foreach cell [get_cells -quiet -of_objects $path_pin] {
                    if {[string match *mend_hold* [get_full_name $cell]]} {
                        dict set mends [get_full_name $cell] 1
                    }
                }
            }
        }
        foreach name [dict keys $mends] {
            set inst [$block findInst $name]
            set input_net [[$inst findITerm A] getNet]
            set output_net [[$inst findITerm X] getNet]
            set driver_term [$input_net getFirstOutput]
            if {$driver_term ne "NULL"} {
                dict unset places [[$driver_term getInst] getName]
            }
            foreach iterm [$output_net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    dict unset places [[$iterm getInst] getName]
                    $iterm disconnect
                    $iterm connect $input_net
                }
            }
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
        }
        utl::info FLW 92 "[dict size $mends] port mends taken out of input paths under 0.05 ns of setup"

        if {[llength [get_cells -quiet -filter "ref_name == jyc_stripe" *]]} {
            move_lockup_latches $block
        }
        repair_design -slew_margin 10 -cap_margin 20

        # The buffers just put in drive nets that have no extraction in this session, and
        # two sg13g2_buf_1 of them ended over 300 fF once routed, so they take sg13g2_buf_4.
        set upsized 0
        foreach inst [$block getInsts] {
            if {![dict exists $places [$inst getName]] && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
                replace_cell [$inst getName] sg13g2_buf_4
                incr upsized
            }
        }
        utl::info FLW 43 "$upsized buffers of the rules step sized up to sg13g2_buf_4"
        repair_extracted_rules $block $reports

        # At a top this last repair keeps 0.1 ns of setup. On the 2.1 top the extraction of
        # its result read 0.066 ns less than it had left on the paths from
        # u_activity_mon/restart into the request FIFO, which flat timing then read at
        # -0.074 ns.
        set setup_margin 0.02
        if {[llength [get_cells -quiet -filter "ref_name == jyc_stripe" *]]} {
            set setup_margin 0.1
        }
        set_case_analysis 0 [get_ports {scan_en test_mode}]
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
        size_gate_enable_paths 0.3
    }
    trim {
        # What the rules step's own edits left, at a top, on the extraction of its result
        # The rules step times the cells that it moves or adds, and the nets that it routes
        # again, by estimate. On the 2.2 top the lockup latch that it moved beside its clock
        # driver left the hold cell in front of it (a sg13g2_dlygate4sd3_1 under dont_touch)
        # driving 391 fF over 1.4 mm against 300, and the routing of its 1,333 nets put 48 fF
        # more on req_valid, so that flat timing read -0.002 ns from u_activity_mon/restart
        # into the request FIFO, which had 0.28 ns on the hold step's extraction. Here drivers
        # over a limit, hold cells included, and setup under 0.1 ns are repaired once more.
        foreach inst [$block getInsts] {
            if {[string match *hold\[0-9\]* [$inst getName]]} {
                $inst setDoNotTouch 1
            }
        }
        repair_extracted_rules $block $reports 1
        set_case_analysis 0 [get_ports {scan_en test_mode}]
        repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 10
        size_gate_enable_paths 0.3

        # Endpoints under 0.5 ns of setup, which the touch step leaves alone
        set file [open $reports/eco_trim_setup_tight.txt w]
        foreach end [find_timing_paths -path_delay max -slack_max 0.5 -group_path_count 1000000 \
                -endpoint_path_count 1] {
            puts $file [get_full_name [$end pin]]
        }
        close $file
    }
    touch {
        source $::env(FLOW_DIR)/eco_touch.tcl
    }
    hold {
        # The reset ports and their input buffers keep their nets through the repair. In
        # shift the repair mends removal at the reset pins with one delay cell at the port,
        # which in func delays every path that the reset feeds as data (the fine gates'
        # enables: -0.45 ns at the stripe's u_fg_address). Removal is mended in front of
        # the reset pins below.
        set reset_nets {}
        foreach port [get_ports rst_*] {
            set port_net [get_nets [get_name $port]]
            lappend reset_nets $port_net
            foreach load [get_pins -of_objects $port_net -filter "direction == input"] {
                foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                    lappend reset_nets [get_nets -of_objects $output]
                }
            }
        }
        set_dont_touch $reset_nets
        repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
        unset_dont_touch $reset_nets

        # Hold endpoints that the repair leaves
        # repair_timing can leave a few endpoints (RSZ-0064). At the top it left a read FIFO
        # SRAM's data input, whose write clock the SRAM clock step had delayed by 0.30 ns, at
        # -0.052 ns. A delay cell goes in front of each endpoint still under 0.02 ns, for up
        # to three rounds.
        # A partition's output reaches the top through the clock-to-output arc of the
        # partition's view, which folds the partition's own tree into one arc. Flat timing of
        # rel5 read 0.03 ns less hold than that view on the paths from a stripe's outputs
        # into its band's registers (32 endpoints at -0.029 ns, fast corner), where the top's
        # sign-off read +0.00 to +0.04 ns. Those endpoints are mended up to 0.1 ns, where
        # their setup slack at this corner is 2 ns or more.
        set partitions [get_cells -quiet -filter "ref_name == jyc_stripe" *]
        set partition_outputs {}
        if {[llength $partitions]} {
            set partition_outputs [get_pins -of_objects $partitions -filter "direction == output"]
        }
        set mend_count 0
        set partition_mends 0
        set port_mends 0
        for {set round 0} {$round < 3} {incr round} {
            set pins {}
            foreach end [find_timing_paths -path_delay min -slack_max 0.02 -group_path_count 200 \
                    -endpoint_path_count 1] {
                if {[$end check_role] eq "hold"} {
                    lappend pins [$end pin]
                }
            }
            if {[llength $partition_outputs]} {
                # The path ends are read to the end before the setup slack is asked for,
                # since that search drops them (the first try crashed in the timer).
                set candidates {}
                foreach end [find_timing_paths -through $partition_outputs -path_delay min -slack_max 0.1 \
                        -group_path_count 1000 -endpoint_path_count 1] {
                    if {[$end check_role] eq "hold" && [$end slack] >= 0.02e-9} {
                        lappend candidates [$end pin]
                    }
                }
                foreach pin $candidates {
                    if {[get_property $pin slack_max] >= 2.0} {
                        lappend pins $pin
                        incr partition_mends
                    }
                }
            }
            # Port registers: the port budgets are taken from the clock's mean arrival at
            # the registers. Flat timing, whose mean includes the partitions' registers,
            # took it 0.17 ns earlier than this session at the fast corner of the 2.0 top
            # (1.63 against 1.80 ns) and read -0.003 ns of hold at two cin_ registers where
            # this session read +0.16 ns. At a top each input whose paths into clk_core,
            # the clock that the partitions share, have less than 0.25 ns of hold gets one
            # sg13g2_dlygate4sd2_1 (0.15 ns fast, 0.4 ns slow) between its pin and its
            # input buffer. A delay cell in front of the register instead delayed every
            # input of that register: on the 2.1 top the cells that cin_valid needed at
            # the enables of port_record[4], [6] and [7] also delayed cin_sample, cost
            # 0.3 ns of setup there and were taken out again by the rules step, and flat
            # timing then read -0.050 ns of hold from cin_valid.
            set mend_ports {}
            if {[llength $partitions]} {
                foreach end [find_timing_paths -from [all_inputs -no_clocks] -to [get_clocks clk_core] \
                        -path_delay min -slack_max 0.25 -group_path_count 1000 -endpoint_path_count 1] {
                    set start [lindex [[$end path] pins] end]
                    if {[$end check_role] eq "hold" && [$end slack] >= 0.02e-9
                            && [llength [get_ports -quiet [get_full_name $start]]]
                            && ![string match rst_* [get_full_name $start]]} {
                        dict set mend_ports [get_full_name $start] 1
                    }
                }
            }
            foreach port_name [dict keys $mend_ports] {
                set port_net [get_nets $port_name]
                set loads [get_pins -of_objects $port_net -filter "direction == input"]
                if {[llength [lsearch -all -inline [lmap load $loads {get_full_name $load}] *mend_hold*]]} {
                    continue
                }
                set cell_name mend_hold$mend_count
                incr mend_count
                set box [[sta::sta_to_db_pin [lindex $loads 0]] getBBox]
                set dbu [$block getDbUnitsPerMicron]
                set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
                insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -net $port_net -load_pins $loads \
                    -location $location -buffer_name $cell_name -net_name mend_hold_net[string range $cell_name 9 end]
                incr port_mends
            }
            if {![llength $pins]} {
                if {[dict size $mend_ports]} {
                    continue
                }
                break
            }
            foreach pin $pins {
                if {![llength [get_cells -quiet -of_objects $pin]]} {
                    continue
                }
                set box [[sta::sta_to_db_pin $pin] getBBox]
                set dbu [$block getDbUnitsPerMicron]
                set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
                insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
                    -location $location -buffer_name mend_hold$mend_count -net_name mend_hold_net$mend_count
                incr mend_count
            }
        }
        utl::info FLW 55 "$mend_count delay cells in front of hold endpoints that the repair left,\
            $partition_mends of them after a partition's output, $port_mends of them at an input pin"

        # Removal from the reset ports
        # repair_timing leaves removal checks alone. In shift the reset ports reach their
        # synchronizers' reset pins through one buffer, and sign-off read -0.061 ns of
        # removal at rst_n where this session had read +0.083 ns, since the port budget's
        # reference clock arrival moves with the later steps. Delay cells go in front of
        # those pins until they have 0.2 ns. They are named as hold buffers, so that the
        # rules step leaves them alone.
        set removal_count 0
        for {set round 0} {$round < 4} {incr round} {
            set pins_by_net {}
            foreach end [find_timing_paths -from [get_ports rst_*] -path_delay min -slack_max 0.2 \
                    -group_path_count 100 -endpoint_path_count 1] {
                if {[$end check_role] eq "removal"} {
                    dict lappend pins_by_net [get_full_name [get_nets -of_objects [$end pin]]] [$end pin]
                }
            }
            if {![dict size $pins_by_net]} {
                break
            }
            foreach pins [dict values $pins_by_net] {
                set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]]
                set location [lmap value [$inst getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
                insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects [lindex $pins 0]] \
                    -load_pins $pins -location $location -buffer_name reset_hold$removal_count \
                    -net_name reset_hold_net$removal_count
                incr removal_count
            }
        }
        utl::info FLW 45 "$removal_count delay cells in front of reset pins for removal"
    }
}
detailed_placement

# Wires of the nets whose cells were added, moved or resized are routed again
proc touched_nets {block places} {
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name]
                && [dict get $places $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}
set touched [touched_nets $block $places]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 40 "[llength $touched] nets routed again after the timing repair"
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/$::env(ECO_OUTPUT)_drc.rpt -verbose 1

# Antenna check only: the diodes go in at the next stage, with an incremental global
# route, since a repair here without one left the router stuck for hours at the top
check_antennas -report_file $reports/$::env(ECO_OUTPUT)_antenna.rpt
write_db $::env(LEVEL_DIR)/$::env(ECO_OUTPUT).odb

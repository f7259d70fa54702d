# Enable slack of every clock gate, root (u_cg_*) and fine (u_fg_*)
# The gating check of a fine gate is timed at its clock pin, which comes early by the gate
# and its own tree, and a root gate's at the top of the tree. Returns the report's lines
# and, in func, the gates whose enable misses or is not timed at all.
proc gate_enable_report {} {
    set lines {}
    set failures {}
    set mode $::env(SIGNOFF_MODE)
    foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
        set name [get_full_name $gate]
        set kind [expr {[string match *u_fg_* $name] ? "fine" : ([string match *u_cg_* $name] ? "root" : "")}]
        if {$kind eq ""} {
            lappend failures "clock gate $name is neither a root gate (u_cg_*) nor a fine gate (u_fg_*)"
            continue
        }
        set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
        set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        set setup [get_property $enable slack_max]
        set hold [get_property $enable slack_min]
        set arrival [get_property $clock_pin arrival_max_rise]
        lappend lines [list $kind $name $setup $hold $arrival]
        if {$mode ne "func"} {
            continue
        }
        foreach {check slack} [list setup $setup hold $hold] {
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                lappend failures "$kind gate $name: enable $check not timed"
            } elseif {$slack < 0.0} {
                lappend failures [format "%s gate %s: enable %s slack %.3f ns" $kind $name $check $slack]
            }
        }
    }
    set lines [lsort -index 1 [lsort -index 0 -decreasing $lines]]
    set text [list [format "  %-5s %-58s %9s %9s %9s" kind gate setup hold "clock pin"]]
    foreach line $lines {
        lassign $line kind name setup hold arrival
        lappend text [format "  %-5s %-58s %9s %9s %9s" $kind $name [gate_figure $setup] [gate_figure $hold] \
            [gate_figure $arrival]]
    }
    return [list [join $text \n] $failures]
}

proc gate_figure {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return "--"
    }
    return [format "%.3f" $value]
}

# Hold cells off the root gates' enables
# Hold repair puts its delay cells where a port or register output fans out, so a cell
# meant for a register's hold can stand in front of a root gate's enable too, whose clock
# pin comes about 2 ns before the registers. In the stripe one such cell at clk_div2_en,
# there for div2_phase, gave 0.66 ns and took u_cg_div2's enable to -0.072 ns. An enable
# cell that a chain of buffers with a delay cell in it feeds takes the net in front of the
# chain, through a buffer of its own so that no port meets logic, since a root gate's
# enable has ns of hold to spare. Returns the cells moved or added.
proc is_hold_cell {inst} {
    return [string match *hold\[0-9\]* [$inst getName]]
}

proc is_buffer_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc hold_cells_off_root_enables {} {
    set moved {}
    foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
        if {![string match *u_cg_* [get_full_name $gate]]} {
            continue
        }
        set pending [list [[sta::sta_to_db_inst $gate] findITerm GATE]]
        for {set depth 0} {$depth < 6 && [llength $pending]} {incr depth} {
            set next {}
            foreach iterm $pending {
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                set driver [net_driver $net]
                if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
                    continue
                }
                if {[is_buffer_cell $driver]} {
                    set source [[$driver findITerm A] getNet]
                    set delayed [is_hold_cell $driver]
                    set chain [list [$driver getName]]
                    while {[set upstream [net_driver $source]] ne "" && [is_buffer_cell $upstream]} {
                        set delayed [expr {$delayed || [is_hold_cell $upstream]}]
                        lappend chain [$upstream getName]
                        set source [[$upstream findITerm A] getNet]
                    }
                    if {$delayed} {
                        set block [ord::get_db_block]
                        set index 0
                        while {[$block findInst enable_buffer_$index] ne "NULL"} {
                            incr index
                        }
                        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] enable_buffer_$index]
                        set branch [odb::dbNet_create $block enable_net_$index]
                        $buffer setLocation {*}[[$iterm getInst] getLocation]
                        $buffer setPlacementStatus PLACED
                        [$buffer findITerm A] connect $source
                        [$buffer findITerm X] connect $branch
                        $iterm disconnect
                        $iterm connect $branch
                        lappend moved [[$iterm getInst] getName] [$buffer getName]
                        utl::info FLW 90 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on the enable of\
                            [get_full_name $gate] moved from [$net getName] to enable_buffer_$index on\
                            [$source getName], in front of [join [lreverse $chain] {, }]"
                        continue
                    }
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"
                            && [[$input getNet] getSigType] ni {POWER GROUND}} {
                        lappend next $input
                    }
                }
            }
            set pending $next
        }
    }
    return $moved
}

# Enable paths of the clock gates with margin
# A gate's enable is checked at its clock pin, which comes early by the gate's own tree,
# and the enables of the gated groups with an asynchronous reset take !rst_n from the
# reset tree that placement built of sg13g2_buf_1 fanout buffers in series. At the top of
# 2.0 the enable of u_mem_sched/u_fg_vec_prev came through six of them, 4.4 ns from the
# reset synchronizer: sign-off read +0.004 ns and the project's flat timing, with the
# stripes' netlists and its own extraction, -0.152 ns. The buffers and single-drive gates
# on each enable path within the margin are sized up until it has the margin, for up to
# three rounds. Returns the cells sized.
proc size_gate_enable_paths {margin} {
    set sized {}
    for {set round 0} {$round < 3} {incr round} {
        set changes 0
        foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 \
                -endpoint_path_count 1] {
            set pin [$end pin]
            if {[get_property $pin lib_pin_name] ne "GATE"
                    || ![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
                continue
            }
            foreach path_pin [[$end path] pins] {
                if {[get_property $path_pin direction] ne "output"} {
                    continue
                }
                set cell [get_cells -quiet -of_objects $path_pin]
                if {![llength $cell]} {
                    continue
                }
                set name [get_full_name $cell]
                set master [get_property $cell ref_name]
                set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $path_pin] \
                    -filter "direction == input"]]
                set target ""
                if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
                    set target sg13g2_buf_4
                } elseif {$master eq "sg13g2_buf_4" && $fanout >= 6} {
                    set target sg13g2_buf_8
                } elseif {[regexp {^(sg13g2_(?:nand|nor|and|or|inv|a21o|o21ai|a21oi|xor|xnor|mux)[0-9a-z]*)_1$} \
                        $master -> base] && [llength [get_lib_cells -quiet */${base}_2]]} {
                    set target ${base}_2
                }
                # A partition's view is never sized, nor a hold cell, which holds its delay
                if {$target ne "" && $master ne "jyc_stripe" && ![string match *hold\[0-9\]* $name]} {
                    replace_cell $name $target
                    lappend sized $name
                    incr changes
                }
            }
        }
        utl::info FLW 91 "round $round: $changes cells sized up on clock gate enable paths under [format %.2f $margin] ns"
        if {!$changes} {
            break
        }
    }
    return [lsort -unique $sized]
}

# Spare cell islands for metal-only fixes, sourced by the placement stage before legalization
# An island is a fixed mix of gates, one scan flop and the tie cells that hold every input
# low. The islands of a region are spread on a grid over the middle 80% of the region's
# placed cells, so that they stand among the logic that late fixes are expected to touch.

set spare_mix {
    inv0 sg13g2_inv_2
    inv1 sg13g2_inv_2
    nand0 sg13g2_nand2_2
    nand1 sg13g2_nand2_2
    nor0 sg13g2_nor2_2
    nor1 sg13g2_nor2_2
    aoi0 sg13g2_a21oi_1
    oai0 sg13g2_o21ai_1
    xor0 sg13g2_xor2_1
    mux0 sg13g2_mux2_1
    buf0 sg13g2_buf_2
    buf1 sg13g2_buf_8
    flop0 sg13g2_sdfrbpq_1
}

# Regions: name, island count, instance patterns of the logic they serve, patterns left out
# The memory port's region leaves out the read FIFO's pointers, which sit between its two
# macros.
if {$::env(DESIGN) eq "jyc_stripe"} {
    set spare_regions {
        rater 8 {u_block_rater/*} {}
        blend 6 {u_blend/*} {}
        output 10 {u_mc_fetch/* u_phase_fix/*} {}
    }
} else {
    set spare_regions {
        regfile 4 {u_regfile/*} {}
        parser 4 {u_stream_in/u_parser/*} {}
        memport 4 {u_mem_port/*} {u_mem_port/u_rsp_fifo/*}
    }
}

# Each tie cell holds at most seven inputs, under the kit's fanout limit of 8
set tie_fanout 7
set clearance 20.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc spare_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 70 "spare cell master $name not found"
    }
    return $master
}

# Island centres of a region from its placed cells
proc region_sites {patterns excluded count} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        foreach pattern $excluded {
            if {[string match $pattern $name]} {
                set match 0
            }
        }
        if {!$match} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set total [llength $xs]
    if {$total < 20} {
        utl::error FLW 71 "spare region $patterns has $total placed cells"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set x_low [lindex $xs [expr {int(0.1 * ($total - 1))}]]
    set x_high [lindex $xs [expr {int(0.9 * ($total - 1))}]]
    set y_low [lindex $ys [expr {int(0.1 * ($total - 1))}]]
    set y_high [lindex $ys [expr {int(0.9 * ($total - 1))}]]
    set width [expr {max($x_high - $x_low, 1)}]
    set height [expr {max($y_high - $y_low, 1)}]
    set columns [expr {max(1, min($count, int(round(sqrt(double($count) * $width / $height)))))}]
    set rows [expr {int(ceil(double($count) / $columns))}]
    set sites {}
    for {set index 0} {$index < $count} {incr index} {
        set column [expr {$index % $columns}]
        set row [expr {$index / $columns}]
        set x [expr {$x_low + int(($column + 0.5) * $width / $columns)}]
        set y [expr {$y_low + int(($row + 0.5) * $height / $rows)}]
        lappend sites [list $x $y]
    }
    return $sites
}

# The top's band: islands under each stripe's pins, below the band register stages
if {$::env(DESIGN) eq "jyc_top"} {
    set band_sites {}
    set stripes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "jyc_stripe"} {
            lappend stripes $inst
        }
    }
    if {[llength $stripes] != 4} {
        utl::error FLW 72 "[llength $stripes] stripes found for the band's spare islands"
    }
    foreach stripe [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $stripes] {
        set box [$stripe getBBox]
        foreach fraction {0.2 0.5 0.8} {
            set x [expr {[$box xMin] + int($fraction * ([$box xMax] - [$box xMin]))}]
            set y [expr {[$box yMin] - int(90 * $dbu)}]
            lappend band_sites [list $x $y]
        }
    }
}

# Islands: cells side by side in two rows about the centre, legalized afterwards
set spare_islands {}
set placements {}
foreach {region count patterns excluded} $spare_regions {
    lappend placements $region [region_sites $patterns $excluded $count]
}
if {$::env(DESIGN) eq "jyc_top"} {
    lappend placements band $band_sites
}

# Clock roots keep their surroundings: an island closer than the clearance to a clock gate
# or the clock generator moves away from it vertically.
set clock_roots {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [string match u_clock_gen/* [$inst getName]]} {
        lappend clock_roots [$inst getLocation]
    }
}
set clearance_dbu [expr {int($clearance * $dbu)}]
set moved_placements {}
foreach {region sites} $placements {
    set moved {}
    foreach site $sites {
        lassign $site x y
        foreach root $clock_roots {
            lassign $root root_x root_y
            if {abs($x - $root_x) < $clearance_dbu && abs($y - $root_y) < $clearance_dbu} {
                set y [expr {$y >= $root_y ? $root_y + $clearance_dbu : $root_y - $clearance_dbu}]
            }
        }
        lappend moved [list $x $y]
    }
    lappend moved_placements $region $moved
}
set placements $moved_placements

# An island whose centre falls on a macro, or within the clearance of it, moves above or
# below the macro, whichever is nearer: at the top the memory port's cells spread round the
# vector store, and an island on it was legalized 42 um away.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set moved_placements {}
foreach {region sites} $placements {
    set moved {}
    foreach site $sites {
        lassign $site x y
        foreach box $macro_boxes {
            lassign $box low_x low_y high_x high_y
            if {$x > $low_x - $clearance_dbu && $x < $high_x + $clearance_dbu
                    && $y > $low_y - $clearance_dbu && $y < $high_y + $clearance_dbu} {
                set below [expr {$low_y - $clearance_dbu}]
                set above [expr {$high_y + $clearance_dbu}]
                set y [expr {($y - $below < $above - $y && $below > [[$block getCoreArea] yMin]) ? $below : $above}]
            }
        }
        lappend moved [list $x $y]
    }
    lappend moved_placements $region $moved
}
set placements $moved_placements

foreach {region sites} $placements {
    set number 0
    foreach site $sites {
        lassign $site centre_x centre_y
        set island "$region$number"
        incr number
        set cells {}
        foreach {label master_name} $spare_mix {
            lappend cells $label [spare_master $master_name]
        }

        # Tie cells for the island's inputs
        set inputs 0
        foreach {label master} $cells {
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                    incr inputs
                }
            }
        }
        set tie_count [expr {int(ceil(double($inputs) / $tie_fanout))}]
        for {set tie 0} {$tie < $tie_count} {incr tie} {
            lappend cells tie$tie [spare_master sg13g2_tielo]
        }

        set width 0
        foreach {label master} $cells {
            incr width [$master getWidth]
        }
        set x [expr {$centre_x - $width / 4}]
        set start_x $x
        set y $centre_y
        set island_insts {}
        foreach {label master} $cells {
            set inst [odb::dbInst_create $block $master "spare_${island}_$label"]
            if {$x - $start_x > $width / 2} {
                set x $start_x
                set y [expr {$centre_y + $row_height}]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
            lappend island_insts $label $inst
        }

        # Every input low, outputs open
        set tie_nets {}
        set tie_loads {}
        foreach {label inst} $island_insts {
            if {[string match tie* $label]} {
                set net [odb::dbNet_create $block "spare_${island}_low[llength $tie_nets]"]
                [$inst findITerm L_LO] connect $net
                lappend tie_nets $net
                lappend tie_loads 0
            }
        }
        set tie_index 0
        foreach {label inst} $island_insts {
            if {[string match tie* $label]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                if {[lindex $tie_loads $tie_index] >= $tie_fanout} {
                    incr tie_index
                }
                $iterm connect [lindex $tie_nets $tie_index]
                lset tie_loads $tie_index [expr {[lindex $tie_loads $tie_index] + 1}]
            }
        }

        lappend spare_islands [list $island $region $centre_x $centre_y $island_insts]
    }
}

# Supplies first, since global connection skips cells marked dont_touch
global_connect

# Gates and ties are kept from repair. The flops are left free, since the tree builder stops
# on a dont_touch register.
foreach island $spare_islands {
    set name [lindex $island 0]
    foreach {label inst} [lindex $island 4] {
        if {$label ne "flop0"} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[string match "spare_${name}_low*" [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}
utl::info FLW 73 "[llength $spare_islands] spare islands inserted"

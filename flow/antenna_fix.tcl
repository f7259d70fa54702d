# Diodes at the gates that the ECO left over the antenna rule
set_thread_count $::env(NUM_THREADS)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LEVEL_DIR)/$::env(ECO_LAST).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(LEVEL_DIR)/reports
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]
set grid_x [[$block getGCellGrid] getGridX]
set cell_width [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]

# Free sites
# Each row's occupied spans, filler left out, so that a diode goes into a gap without
# moving any cell. Moved neighbours and an incremental global route gave every touched
# net new guides, and the detailed route at the top then stalled on 34 shorts under the
# partitions (runs/routing.rst). A diode inside its net's own guides needs neither: only
# the wires of the nets that get a diode are taken up, and the router lays them again in
# their old guides. With the wires left in place it left the diodes unconnected.
proc row_spans {block} {
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER} || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
            dict lappend spans $y [list [$box xMin] [$box xMax]]
        }
    }
    return $spans
}

proc is_free {spans y x_low x_high} {
    if {![dict exists $spans $y]} {
        return 1
    }
    foreach span [dict get $spans $y] {
        if {[lindex $span 0] < $x_high && [lindex $span 1] > $x_low} {
            return 0
        }
    }
    return 1
}

proc in_guides {net x_low y_low x_high y_high max_level} {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > $max_level} {
            continue
        }
        set box [$guide getBox]
        if {[$box xMin] <= $x_low && [$box xMax] >= $x_high && [$box yMin] <= $y_low && [$box yMax] >= $y_high} {
            return 1
        }
    }
    return 0
}

# Rows by their lower edge, with origin, site width and orientation
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set ::row_height [[$row getSite] getHeight]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $site_width [$row getOrient]]
}

# A Metal2 guide beside the diode's site within one routing cell across and two along,
# the first found. The stripe's south edge ports reach their hold cells in the bottom row
# on Metal5, and that row was full within the guides' routing cells.
proc near_guide {net x_low y_low x_high y_high} {
    global cell_width
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ne "Metal2"} {
            continue
        }
        set box [$guide getBox]
        if {[$box yMin] - $y_high > 2 * $cell_width || $y_low - [$box yMax] > 2 * $cell_width} {
            continue
        }
        if {[$box xMin] - $x_high <= $cell_width && $x_low - [$box xMax] <= $cell_width} {
            return $box
        }
    }
    return ""
}

# Guides that take the net from the nearby guide to a diode just outside it, on Metal2
# and on Metal1 over the diode's routing cells
proc add_guides {net box x_low y_low x_high y_high} {
    global cell_width
    set tech [[ord::get_db] getTech]
    set cell_low [expr {($y_low / $cell_width) * $cell_width}]
    set cell_high [expr {(($y_high + $cell_width - 1) / $cell_width) * $cell_width}]
    set x_min [expr {min([$box xMin], ($x_low / $cell_width) * $cell_width)}]
    set x_max [expr {max([$box xMax], (($x_high + $cell_width - 1) / $cell_width) * $cell_width)}]
    set metal2 [$tech findLayer Metal2]
    set metal1 [$tech findLayer Metal1]
    set guide_low $cell_low
    set guide_high $cell_high
    if {$cell_high <= [$box yMin]} {
        set guide_high [expr {[$box yMin] + $cell_width}]
    }
    if {$cell_low >= [$box yMax]} {
        set guide_low [expr {[$box yMax] - $cell_width}]
    }
    odb::dbGuide_create $net $metal2 $metal2 [odb::new_Rect $x_min $guide_low $x_max $guide_high] 0
    odb::dbGuide_create $net $metal1 $metal1 [odb::new_Rect [expr {($x_low / $cell_width) * $cell_width}] $cell_low \
        [expr {(($x_high + $cell_width - 1) / $cell_width) * $cell_width}] $cell_high] 0
}

# The nearest free site inside the net's guides or within a routing cell of a Metal2
# guide, which then gets a guide to it. At a bank's pin the guides run in the keep-out
# beside the bank, where there are no rows, and the next diode inside the guides joined
# the net only above the layer that broke the rule.
proc free_place {block net x y max_level} {
    global rows spans diode_width
    set row_y [expr {$y - ($y - [lindex [lsort -integer [dict keys $rows]] 0]) % $::row_height}]
    foreach row_step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6} {
        set candidate_y [expr {$row_y + $row_step * $::row_height}]
        if {![dict exists $rows $candidate_y]} {
            continue
        }
        foreach segment [dict get $rows $candidate_y] {
            lassign $segment row_low row_high site_width orient
            set site_x [expr {$row_low + (($x - $row_low) / $site_width) * $site_width}]
            for {set step 0} {$step < 60} {incr step} {
                foreach sign {1 -1} {
                    set x_low [expr {$site_x + $sign * $step * $site_width}]
                    set x_high [expr {$x_low + $diode_width}]
                    if {$x_low < $row_low || $x_high > $row_high} {
                        continue
                    }
                    if {![is_free $spans $candidate_y $x_low $x_high]} {
                        continue
                    }
                    set y_high [expr {$candidate_y + $::row_height}]
                    if {[in_guides $net $x_low $candidate_y $x_high $y_high $max_level]} {
                        return [list $x_low $candidate_y $orient]
                    }
                    set box [near_guide $net $x_low $candidate_y $x_high $y_high]
                    if {$box ne ""} {
                        add_guides $net $box $x_low $candidate_y $x_high $y_high
                        return [list $x_low $candidate_y $orient]
                    }
                }
            }
        }
    }
    set place [guide_place $block $net $x $y $max_level]
    # Rows full under every guide: the stripe's south edge ports run on Metal3 along the
    # bottom row to their hold cells, and on the reset change of the fine gates that row
    # was full for 130 um under one such wire, whose earlier diode the router had reached
    # only over Metal4. The nearest free site a few routing cells beside a guide then
    # serves, with a Metal2 guide to it.
    foreach margin {2 4 6} {
        if {[llength $place]} {
            break
        }
        set place [guide_place $block $net $x $y $max_level $margin]
    }
    return $place
}

# Where the gate has no free site nearby, the free site nearest to it inside or beside a
# guide of the net serves, the guides taken nearest first, since the diode then joins the
# gate's wire at or below the layer that breaks the rule
proc guide_place {block net x y max_level {margin 0}} {
    global rows spans diode_width cell_width
    set reach [expr {$margin * $cell_width}]
    set boxes {}
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > $max_level} {
            continue
        }
        set box [$guide getBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        lappend boxes [list $distance $box]
    }
    foreach entry [lsort -integer -index 0 $boxes] {
        set box [lindex $entry 1]
        set best {}
        set best_distance 1e12
        foreach row_y [dict keys $rows] {
            if {$row_y < [$box yMin] - $reach || $row_y + $::row_height > [$box yMax] + $reach} {
                continue
            }
            foreach segment [dict get $rows $row_y] {
                lassign $segment row_low row_high site_width orient
                set low [expr {max($row_low, [$box xMin] - $cell_width - $reach)}]
                set x_low [expr {$row_low + (($low - $row_low + $site_width - 1) / $site_width) * $site_width}]
                for {} {$x_low + $diode_width <= min($row_high, [$box xMax] + $cell_width + $reach)} {incr x_low $site_width} {
                    set distance [expr {abs($x_low - $x) + abs($row_y - $y)}]
                    if {$distance < $best_distance && [is_free $spans $row_y $x_low [expr {$x_low + $diode_width}]]} {
                        set best [list $x_low $row_y $orient]
                        set best_distance $distance
                    }
                }
            }
        }
        if {[llength $best]} {
            lassign $best x_low y_low
            if {$x_low < [$box xMin] || $x_low + $diode_width > [$box xMax] || $y_low < [$box yMin] \
                    || $y_low + $::row_height > [$box yMax]} {
                add_guides $net $box $x_low $y_low [expr {$x_low + $diode_width}] [expr {$y_low + $::row_height}]
            }
            return $best
        }
    }
    return {}
}

# Diodes of earlier rounds on each net, by location
proc fix_diodes {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![string match antenna_fix_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL"} {
            dict lappend found [$net getName] [$inst getLocation]
        }
    }
    return $found
}

# Where a diode beside a gate has not helped, the router reached it above the layer that
# breaks the rule: in the stripe it ran 208 um of Metal2 from the driver to a gate and
# hopped to the diodes on Metal3. The next diode for that pin goes to the middle of the
# net's longest guide at or below that layer, under the long wire itself. In rel9 the
# diodes of later rounds landed more than 10 um from the gate, so a pin that already had
# a diode of this stage takes that way too.
proc long_guide_place {block net max_level} {
    set longest ""
    set longest_length 0
    foreach guide [$net getGuides] {
        set level [[$guide getLayer] getRoutingLevel]
        if {$level < 2 || $level > $max_level} {
            continue
        }
        set box [$guide getBox]
        set length [expr {max([$box dx], [$box dy])}]
        if {$length > $longest_length} {
            set longest $box
            set longest_length $length
        }
    }
    if {$longest eq ""} {
        return {}
    }
    return [guide_place $block $net [expr {([$longest xMin] + [$longest xMax]) / 2}] \
        [expr {([$longest yMin] + [$longest yMax]) / 2}] $max_level]
}

proc diodes_near {net_diodes net_name x y distance} {
    set count 0
    if {[dict exists $net_diodes $net_name]} {
        foreach location [dict get $net_diodes $net_name] {
            if {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) <= $distance} {
                incr count
            }
        }
    }
    return $count
}

# Routing level of the layer that breaks the rule, a via counting with the metal below it.
# A diode helps only where it joins the gate's wire at or below that layer: one that a
# Metal5 guide took to the middle of a channel left a Metal2 violation standing.
proc layer_level {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
        return [$layer getRoutingLevel]
    }
    if {[regexp {^Via([0-9])$} $layer_name -> below]} {
        return $below
    }
    return 7
}

# Gate pins that break a rule or come near the cumulative area limit, and the lowest such
# layer on each net. check_antennas counts the metal from the routed wires' centre lines,
# and the GDS holds their ends and the vias' enclosures too: on the stripe of rel15 a hold
# cell's input, vec_prev_dx[2], read 196.8 against 200 on Metal3 here and 200.7 in the GDS.
# A pin counts once its cumulative ratio on a layer is above the margin's share of the
# limit, from the verbose report that lists every pin.
proc read_violations {report margin} {
    set pins {}
    set net_levels {}
    set file [open $report]
    set net_name ""
    set layer_name ""
    set pin ""
    set ratio 0
    while {[gets $file line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net_name]} {
            set pin ""
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name] && $net_name ne ""} {
            set pin [list $inst_name $pin_name $net_name]
            continue
        }
        if {[regexp {^\s+Layer:\s+(\S+)} $line -> layer_name]} {
            continue
        }
        regexp {^\s+Cumulative area ratio:\s+(\S+)} $line -> ratio
        set hit [string match *VIOLATED* $line]
        if {[regexp {^\s+Required ratio:\s+(\S+) \(Cumulative area\)} $line -> required]} {
            if {$required > 0 && $ratio > $margin * $required} {
                set hit 1
            }
        }
        if {$hit && $pin ne ""} {
            dict set pins "[lindex $pin 0]/[lindex $pin 1]" $pin
            set level [layer_level $layer_name]
            if {![dict exists $net_levels $net_name] || $level < [dict get $net_levels $net_name]} {
                dict set net_levels $net_name $level
            }
        }
    }
    close $file
    return [list $pins $net_levels]
}

# The pins that a round takes, with the lowest layer of each net, in place of the report
proc write_pins {path pins net_levels} {
    set file [open $path w]
    puts $file "[dict size $pins] gate pins"
    foreach {key pin} $pins {
        set net_name [lindex $pin 2]
        puts $file "$key [lindex $pin 2] level [expr {[dict exists $net_levels $net_name] ? [dict get $net_levels $net_name] : {}}]"
    }
    close $file
}

# Share of the limit at which a diode is added, and at which a buffer takes the gate after
# the rounds
set diode_margin [expr {[info exists ::env(ANTENNA_MARGIN)] ? $::env(ANTENNA_MARGIN) : 0.9}]
set buffer_margin 0.97

set diode_count 0
set tried {}
# Up to six rounds unless the level sets ANTENNA_ROUNDS. The stage stops early when no pin is
# left or no diode could be placed. The stripe of the release run rel9 kept one input net,
# bl_sample_q[9], after the third round, whose two diodes had not yet helped.
set rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 6}]
for {set round 0} {$round < $rounds} {incr round} {
    set report $reports/antenna_fix_$round.rpt
    check_antennas -verbose -report_file $report
    lassign [read_violations $report $diode_margin] pins net_levels
    file delete $report
    write_pins $reports/antenna_fix_$round.txt $pins $net_levels
    if {![dict size $pins]} {
        break
    }

    remove_fillers
    set spans [row_spans $block]
    set net_diodes [fix_diodes $block]
    set placed 0
    set moved 0
    set missed {}
    set rerouted {}
    foreach {key pin} $pins {
        lassign $pin inst_name pin_name net_name
        set net [$block findNet $net_name]
        set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
        set max_level [expr {[dict exists $net_levels $net_name] ? [dict get $net_levels $net_name] : 2}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set place {}
        if {[dict exists $tried $key] || [diodes_near $net_diodes $net_name $x $y [expr {10 * $dbu}]] >= 2} {
            set place [long_guide_place $block $net $max_level]
            if {[llength $place]} {
                incr moved
            }
        }
        if {![llength $place]} {
            set place [free_place $block $net $x $y $max_level]
        }
        if {![llength $place]} {
            lappend missed $key
            continue
        }
        dict set tried $key 1
        lassign $place x y orient
        while {[$block findInst antenna_fix_$diode_count] ne "NULL"} {
            incr diode_count
        }
        set cell [odb::dbInst_create $block $diode "antenna_fix_$diode_count"]
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        dict lappend spans $y [list $x [expr {$x + $diode_width}]]
        dict set rerouted $net_name $net
        incr diode_count
        incr placed
    }
    foreach net [dict values $rerouted] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 50 "round $round: [dict size $pins] gate pins, $placed diodes in free sites inside their nets' guides\
        ($moved on a long guide), [dict size $rerouted] nets routed again"
    if {[llength $missed]} {
        utl::warn FLW 51 "round $round: no free site inside the guides for [llength $missed] pins, first [lindex $missed 0]"
    }
    global_connect
    check_placement -verbose
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    if {!$placed} {
        break
    }
    detailed_route -output_drc $reports/antenna_fix_drc.rpt -verbose 1
}
# Gates that the diodes did not help
# A diode joins the net wherever the router reaches it. On the 2.1 top, vec_prev_dx[6]
# kept a Metal2 ratio of 272 against 200 at a hold cell's input (u_band1/hold11121/A)
# after six rounds, since no diode landed on the gate's own Metal2. A sg13g2_buf_4 beside
# such a gate takes the net's wire instead, with 2.9 times the delay cell's gate area,
# and drives the gate alone over a short wire.
check_antennas -verbose -report_file $reports/antenna_fix_left.rpt
lassign [read_violations $reports/antenna_fix_left.rpt $buffer_margin] left left_levels
file delete $reports/antenna_fix_left.rpt
write_pins $reports/antenna_fix_left.txt $left $left_levels
if {[dict size $left]} {
    remove_fillers
    set spans [row_spans $block]
    set buffer [[ord::get_db] findMaster sg13g2_buf_4]
    set tech [[ord::get_db] getTech]
    set buffered 0
    foreach {key pin} $left {
        lassign $pin inst_name pin_name net_name
        set gate [[$block findInst $inst_name] findITerm $pin_name]
        set net [$block findNet $net_name]
        set box [$gate getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set diode_width [$buffer getWidth]
        set place [free_place $block $net $x $y 2]
        set diode_width [$diode getWidth]
        if {![llength $place]} {
            utl::warn FLW 53 "no free site beside $key for an antenna buffer"
            continue
        }
        lassign $place buffer_x buffer_y orient
        set cell [odb::dbInst_create $block $buffer "antenna_buffer_$buffered"]
        $cell setOrient $orient
        $cell setLocation $buffer_x $buffer_y
        $cell setPlacementStatus PLACED
        set gate_net [odb::dbNet_create $block "antenna_buffer_net_$buffered"]
        set gate_inst [$block findInst $inst_name]
        set keep [$gate_inst isDoNotTouch]
        $gate_inst setDoNotTouch 0
        $gate disconnect
        $gate connect $gate_net
        $gate_inst setDoNotTouch $keep
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $gate_net
        dict lappend spans $buffer_y [list $buffer_x [expr {$buffer_x + [$buffer getWidth]}]]

        # Guides of the short net on Metal1 to Metal3 over both cells' routing cells
        set cell_box [$cell getBBox]
        set x_low [expr {(min([$box xMin], [$cell_box xMin]) / $cell_width - 1) * $cell_width}]
        set y_low [expr {(min([$box yMin], [$cell_box yMin]) / $cell_width - 1) * $cell_width}]
        set x_high [expr {(max([$box xMax], [$cell_box xMax]) / $cell_width + 2) * $cell_width}]
        set y_high [expr {(max([$box yMax], [$cell_box yMax]) / $cell_width + 2) * $cell_width}]
        foreach layer_name {Metal1 Metal2 Metal3} {
            set layer [$tech findLayer $layer_name]
            odb::dbGuide_create $gate_net $layer $layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr buffered
    }
    utl::info FLW 54 "$buffered antenna buffers at gates that diodes did not help"
    global_connect
    check_placement -verbose
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    if {$buffered} {
        detailed_route -output_drc $reports/antenna_fix_drc.rpt -verbose 1
    }
}
check_antennas -report_file $reports/antenna_fix_final.rpt
write_db $::env(LEVEL_DIR)/eco_final.odb

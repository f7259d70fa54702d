# Power grid
set_thread_count $::env(NUM_THREADS)
read_db $::env(LEVEL_DIR)/floorplan.odb

# Supply connections, SRAM array supplies included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Metal1 rails reach TopMetal1 through stacked vias. Metal5 is left out here: it runs
# parallel to the rails, so a strap of the other net would cut rails off from TopMetal1.
# Each stack takes two cuts a layer, not the five that fit under a strap. The 1.84 um
# pads of five cuts closed five Metal2 and Metal4 tracks under every strap, and the bank
# channels need those tracks for their signals. Two cuts close two or three.
set top_layer $::env(GRID_TOP_LAYER)
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set pitch $::env(GRID_TM1_PITCH)
set offset $::env(GRID_TM1_OFFSET)
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $pitch -offset $offset

# Straps for rail ends
# Rows between two macros, such as those of the bank channels, stop 10 um short of each
# bank, and the regular straps can miss them. In the stripe a channel's VSS rails ended
# 33 um from their last strap and dropped 2.01% there, against 0.43% on VDD. The rows at
# the core's east edge ended 29 um past the last VSS strap, and a leaf clock buffer there
# set the stripe's worst VSS drop. Where any rail end lies further than GRID_RAIL_REACH
# from a strap of its net, one strap of that net is added inside the row segment, kept
# clear of the other net's straps. Straps run VSS first, then VDD half a pitch on.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    dict set segments [format "%.3f %.3f" $left $right] 1
}

proc strap_centres {net left right} {
    global core_left offset pitch
    set first [expr {$core_left + $offset + ($net eq "VDD" ? $pitch / 2.0 : 0.0)}]
    set centres {}
    for {set centre $first} {$centre < $right} {set centre [expr {$centre + $pitch}]} {
        if {$centre >= $left} {
            lappend centres $centre
        }
    }
    return $centres
}

set reach $::env(GRID_RAIL_REACH)
set clearance 4.0
set added {}
foreach segment [dict keys $segments] {
    lassign $segment left right
    foreach net {VSS VDD} other {VDD VSS} {
        set centres [strap_centres $net $left $right]
        set others [strap_centres $other [expr {$left - $pitch}] [expr {$right + $pitch}]]
        if {![llength $centres]} {
            set ends [list [expr {($left + $right) / 2.0}]]
        } else {
            set ends {}
            if {[lindex $centres 0] - $left > $reach} {
                lappend ends [expr {$left + $reach / 2.0}]
            }
            if {$right - [lindex $centres end] > $reach} {
                lappend ends [expr {$right - $reach / 2.0}]
            }
        }
        foreach centre $ends {
            foreach neighbour $others {
                if {abs($centre - $neighbour) < $clearance} {
                    set centre [expr {$centre < $neighbour ? $neighbour - $clearance : $neighbour + $clearance}]
                }
            }
            if {$reach > 0 && ![dict exists $added [list $net $centre]]} {
                dict set added [list $net $centre] 1
            }
        }
    }
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
if {$top_layer eq "TopMetal2"} {
    add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 20.0
    add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# SRAM grids
# The macros bring their supplies up as Metal4 stripes. Upright macros get Metal5
# straps across them. On the turned window banks those stripes run across the column,
# so the core grid's TopMetal1 straps take them directly through stacked vias. Their
# pitch keeps a VDD strap over the 38.8 um wide periphery supply of every bank.
set srams {}
set partitions {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[string match RM_IHPSG13_* [$cell getName]]} {
            lappend srams [$cell getName]
        } elseif {[$cell isBlock]} {
            lappend partitions [$cell getName]
        }
    }
}
if {[llength $srams]} {
    define_pdn_grid -macro -name sram_turned -cells $srams -orient {R90 R270 MXR90 MYR90} \
        -halo 2.0 -voltage_domains CORE -grid_over_boundary
    add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

    define_pdn_grid -macro -name sram_upright -cells $srams -orient {R0 R180 MX MY} \
        -halo 2.0 -voltage_domains CORE -grid_over_boundary
    add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
    add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}
}

# Hardened partitions bring their supplies up as TopMetal1 pins
if {[llength $partitions]} {
    define_pdn_grid -macro -name partitions -cells $partitions -halo 0.0 \
        -voltage_domains CORE -grid_over_boundary
    add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
}

pdngen

# The added straps
# pdngen takes one strap pattern a layer, so each added strap is a copy of the nearest
# regular strap of its net, with a copy of that net's rail-to-TopMetal1 via stack at every
# rail that it crosses, and a pin like the regular straps.
proc centre_x {shape} {
    return [expr {([$shape xMin] + [$shape xMax]) / 2}]
}
proc centre_y {shape} {
    return [expr {([$shape yMin] + [$shape yMax]) / 2}]
}
foreach strap_key [dict keys $added] {
    lassign $strap_key net_name centre
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set x_new [expr {round($centre * $dbu)}]
    set strap ""
    set rails {}
    set stacks {}
    foreach shape [$swire getWires] {
        if {[$shape isVia]} {
            set via [$shape getBlockVia]
            if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal1"} {
                dict set stacks [centre_y $shape] [centre_x $shape]
            }
            continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$layer eq "TopMetal1" && [$shape getWireShapeType] eq "STRIPE"} {
            if {$strap eq "" || abs([centre_x $shape] - $x_new) < abs([centre_x $strap] - $x_new)} {
                set strap $shape
            }
        } elseif {$layer eq "Metal1" && [$shape xMin] <= $x_new - 1100 && [$shape xMax] >= $x_new + 1100} {
            lappend rails [centre_y $shape]
        }
    }
    set half [expr {([$strap xMax] - [$strap xMin]) / 2}]
    odb::dbSBox_create $swire [$strap getTechLayer] [expr {$x_new - $half}] [$strap yMin] \
        [expr {$x_new + $half}] [$strap yMax] STRIPE
    set pin [odb::dbBPin_create [$block findBTerm $net_name]]
    odb::dbBox_create $pin [$strap getTechLayer] [expr {$x_new - $half}] [$strap yMin] \
        [expr {$x_new + $half}] [$strap yMax]
    $pin setPlacementStatus FIRM

    # One reference stack a rail, copied across
    set copies {}
    foreach y $rails {
        if {![dict exists $stacks $y]} {
            continue
        }
        dict set copies $y [dict get $stacks $y]
    }
    foreach shape [$swire getWires] {
        set y [centre_y $shape]
        if {![dict exists $copies $y] || [centre_x $shape] != [dict get $copies $y]} {
            continue
        }
        set shift [expr {$x_new - [dict get $copies $y]}]
        if {[$shape isVia]} {
            lassign [$shape getViaXY] via_x via_y
            odb::dbSBox_create $swire [$shape getBlockVia] [expr {$via_x + $shift}] $via_y STRIPE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] + $shift}] [$shape yMin] \
                [expr {[$shape xMax] + $shift}] [$shape yMax] [$shape getWireShapeType]
        }
    }
    utl::info FLW 60 "added $net_name strap at x [format %.2f $centre] um, with via stacks on\
        [dict size $copies] of the [llength $rails] rails that it crosses"
}

# Cells are checked on their rows after placement
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(LEVEL_DIR)/grid.odb

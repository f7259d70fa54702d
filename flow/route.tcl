# Global route, antenna diodes and filler
set stage_input cts
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports {scan_en test_mode}]

set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

# Diodes at the edges of partitions and SRAMs
# A partition's abstract carries no antenna data, so the router cannot see the gate area
# behind its input pins, nor the partition's drivers behind the top's gates; and the
# metal inside an SRAM adds to the ratio of each of its inputs beyond what the check in
# this flow counts. The kit's rule counts a diode only from the metal layer that joins it
# to the gate, so each diode goes beside the pin or gate that it guards, where the router
# joins it at or below the pin's own layer:
# - at a top, beside each input pin of a partition, outside its halo, and beside each
#   gate of the top that a partition output drives;
# - in a partition, beside each of its own input ports, in the first row inside the edge,
#   so that the top's wire to the port is guarded by the time it reaches the port's layer;
# - at both levels, beside each SRAM input pin that logic drives, outside the halo. Pins
#   that a tie cell drives have the tie cell's diffusion a few microns away, and clock
#   pins the tree's buffer; they get none.
# The cells are dropped at their targets and legalized once, before the global route.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]
set diode_height [$diode getHeight]
set halo_out [expr {int(($::env(MACRO_HALO) + 1.0) * $dbu)}]
set core [$block getCoreArea]
set diode_counts [dict create partition 0 port 0 macro 0]

# Target of a diode outside the edge of a box that a pin lies on, by the nearest edge
proc outside_edge {pin_box inst_box distance} {
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set edges [list \
        [list [expr {[$pin_box yMin] - [$inst_box yMin]}] $x [expr {[$inst_box yMin] - $distance}]] \
        [list [expr {[$inst_box yMax] - [$pin_box yMax]}] $x [expr {[$inst_box yMax] + $distance}]] \
        [list [expr {[$pin_box xMin] - [$inst_box xMin]}] [expr {[$inst_box xMin] - $distance}] $y] \
        [list [expr {[$inst_box xMax] - [$pin_box xMax]}] [expr {[$inst_box xMax] + $distance}] $y]]
    return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

proc add_diode {kind net x y} {
    global block diode diode_width diode_height diode_counts core
    set count [dict get $diode_counts $kind]
    set cell [odb::dbInst_create $block $diode "${kind}_diode_$count"]
    set x [expr {min(max($x - $diode_width / 2, [$core xMin]), [$core xMax] - $diode_width)}]
    set y [expr {min(max($y - $diode_height / 2, [$core yMin]), [$core yMax] - $diode_height)}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    dict set diode_counts $kind [incr count]
}

proc driven_by_tie {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set partition [expr {[$master getName] eq "jyc_stripe"}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            if {!$partition && ([$net getSigType] eq "CLOCK" || [string match *_CLK [[$iterm getMTerm] getName]]
                    || [driven_by_tie $net])} {
                continue
            }
            lassign [outside_edge [$iterm getBBox] [$inst getBBox] $halo_out] x y
            add_diode [expr {$partition ? "partition" : "macro"}] $net $x $y
        } elseif {$partition} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $inst} {
                    set box [$load getBBox]
                    add_diode partition $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
}

# A partition's own input ports, when the level is itself a partition
if {$::env(DESIGN) eq "jyc_stripe"} {
    set inward [expr {int(($::env(CORE_MARGIN) + 1.0) * $dbu)}]
    set die [$block getDieArea]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [outside_edge [$bterm getBBox] $die [expr {-$inward}]] x y
        add_diode port $net $x $y
    }
}

if {[tcl::mathop::+ {*}[dict values $diode_counts]] > 0} {
    utl::info FLW 20 "diodes before the global route: [dict get $diode_counts partition] at the partitions' edges,\
        [dict get $diode_counts port] at the input ports, [dict get $diode_counts macro] at SRAM inputs"
    global_connect
    detailed_placement
}

# Global route
# The level's own adjustments follow the placement stage's. A result with overflow stops
# the stage, because the detailed router would only spend hours on it.
source $::env(FLOW_DIR)/route_layers.tcl
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $reports/route_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -congestion_iterations 50 -verbose

# Timing on the global route's parasitics, for the record only. The repairs were made
# with one corner a session after the tree; what is left goes to the routed ECO.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_tns -max > $reports/route_global_timing.txt
report_wns -max >> $reports/route_global_timing.txt
report_worst_slack -max >> $reports/route_global_timing.txt
report_worst_slack -min >> $reports/route_global_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} \
    >> $reports/route_global_timing.txt
report_worst_slack -max
unset_case_analysis [get_ports {scan_en test_mode}]

# Antenna diodes
repair_antennas -iterations 5 -ratio_margin 20
detailed_placement
check_placement -verbose

# Filler before the detailed route, so that the router sees the final rows. Decap cells
# are left out, because they break the kit's Metal1 spacing rule next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $::env(LEVEL_DIR)/groute.odb

# Global route, antenna diodes and filler
set stage_input cts
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports {scan_en test_mode}]

set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

# Diodes at the partitions' edges
# A partition's abstract carries no antenna data, so the router cannot see the gate area
# behind its input pins, nor the partition's drivers behind the top's gates. Every net
# across a partition's edge gets a diode beside the partition's pin, and one beside each
# gate of the top that a partition output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "jyc_stripe"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set places [list $iterm]
        } else {
            set places {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $inst} {
                    lappend places $load
                }
            }
        }
        foreach place $places {
            set box [$place getBBox]
            set cell [odb::dbInst_create $block $diode "partition_diode_$diode_count"]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {[$place getInst] eq $inst ? [$box yMin] - 4000 : [$box yMin]}]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
            incr diode_count
        }
    }
}
if {$diode_count > 0} {
    utl::info FLW 20 "$diode_count diodes at the partitions' edges"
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

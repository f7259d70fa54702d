# ECO round on the routed database, one corner a session: setup at the slow corner in the
# functional mode, hold at the fast one with the test controls free, then antenna diodes
# where the detailed route broke the rule
set stage_input $::env(ECO_INPUT)
set clock_tree_built 1
source $::env(FLOW_DIR)/load_corner.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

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
remove_fillers
global_route -start_incremental
if {$corner eq "slow"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_design
    repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 10
} else {
    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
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

# Antenna diodes
# Each violation gets a diode beside the gate, and the nets are routed again.
set violations [check_antennas -report_file $reports/$::env(ECO_OUTPUT)_antenna.rpt]
if {$violations > 0} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    remove_fillers
    repair_antennas -iterations 3 -ratio_margin 10
    detailed_placement
    set touched [touched_nets $block $places]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 41 "[llength $touched] nets routed again after the antenna repair"
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $reports/$::env(ECO_OUTPUT)_drc.rpt -verbose 1
    check_antennas -report_file $reports/$::env(ECO_OUTPUT)_antenna.rpt
}
write_db $::env(LEVEL_DIR)/$::env(ECO_OUTPUT).odb

# Timing repair on propagated clocks, one corner a session: setup at the slow corner,
# hold at the fast one
set stage_input $::env(REPAIR_INPUT)
set clock_tree_built 1
source $::env(FLOW_DIR)/load_corner.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Scan controls stay free for hold, as at placement, so that shift paths get their hold
# repair too
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair
# Hold keeps a small margin, since the estimate here runs a little optimistic against the
# extracted wires of sign-off.
# Setup is repaired in the functional mode: with the test controls free, the reset bypass
# of the shift mode made false paths from clk_core into clk_mem 9.8 ns short.
source $::env(FLOW_DIR)/gate_enables.tcl
if {$corner eq "slow"} {
    hold_cells_off_root_enables
    estimate_parasitics -placement
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_design
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 20
} else {
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $::env(LEVEL_DIR)/$::env(REPAIR_OUTPUT).odb

# Reports, in the functional mode again
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
set report $reports/$::env(REPAIR_OUTPUT)_$corner.txt
report_tns -max > $report
report_wns -max >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
    -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency >> $report
lassign [gate_enable_report] gate_table gate_failures
set handle [open $report a]
puts $handle "\nclock gate enables, corner $corner (ns)\n$gate_table"
close $handle
puts "clock gate enables, corner $corner (ns)\n$gate_table"
foreach failure $gate_failures {
    puts "clock gate enable: $failure"
}
report_design_area
report_worst_slack -max
report_worst_slack -min

# Detailed route
set stage_input groute
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antenna.rpt
write_db $::env(LEVEL_DIR)/route.odb
report_design_area > $reports/route_area.txt

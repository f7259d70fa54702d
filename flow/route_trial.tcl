# Detailed route of the whole partition for the routing trial
set stage_input route_global
source $::env(FLOW_DIR)/load.tcl

set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

write_db $::env(LEVEL_DIR)/route_trial.odb

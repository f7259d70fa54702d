# Trial clock tree for the partition's timing views
# The views are written from the placed database, where the clock nets have no tree yet
# and the model would carry about 9 ns of insertion delay. A trial tree in a copy of the
# database gives the top a realistic latency until the partition has its own.
set stage_input place
source $::env(FLOW_DIR)/load.tcl
set_dont_use $::env(DONT_USE_CELLS)

clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -repair_clock_nets -apply_ndr none
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency
write_db $::env(LEVEL_DIR)/trial_tree.odb

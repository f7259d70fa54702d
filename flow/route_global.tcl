# Trial clock tree and global route of the routing trial
set stage_input place
source $::env(FLOW_DIR)/load.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Trial clock tree
# The same tree as for the partition's views, so that its buffers take their place in
# the bank channels before anything is routed.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -repair_clock_nets -apply_ndr none
detailed_placement
check_placement -verbose

# Global route
# Everything that leaves a window bank runs down its channel, and only Metal2 and Metal4
# run that way. This stage therefore holds Metal2 back less than placement does, and
# Metal4 barely at all, since the channel mouths need every vertical track.
source $::env(FLOW_DIR)/route_layers.tcl
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal4 0.05

set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
set congestion $reports/route_congestion.rpt
file delete -force $congestion
global_route -allow_congestion -congestion_report_file $congestion -congestion_iterations 30 -verbose
write_db $::env(LEVEL_DIR)/route_global.odb

# The detailed route runs only on a result without overflow
if {[file exists $congestion] && [file size $congestion] > 0} {
    utl::error FLW 10 "global route overflows, see $congestion"
}

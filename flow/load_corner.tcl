# Session set-up with one corner alone (STAGE_CORNER), for the stages that build or repair
# clock trees: with both corners loaded, a divided clock takes the slow corner's latency up
# to its gate at the fast corner too, and the tree builder and hold repair act on that.
set_thread_count $::env(NUM_THREADS)

set corner $::env(STAGE_CORNER)
define_corners $corner
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
    read_liberty -corner $corner $lib
}

read_db $::env(LEVEL_DIR)/$stage_input.odb
if {[info exists clock_tree_built]} {
    set ::clock_tree_built $clock_tree_built
}
read_sdc $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5

# Session set-up shared by the OpenROAD stages: corners, database, constraints, RC
set_thread_count $::env(NUM_THREADS)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

read_db $::env(LEVEL_DIR)/$stage_input.odb

read_sdc $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5

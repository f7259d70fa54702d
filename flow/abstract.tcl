# Partition views for the top: abstract LEF and one corner's Liberty
set_thread_count $::env(NUM_THREADS)
set corner $::env(VIEW_CORNER)
set libs [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) typ $::env(TYP_LIB_FILES)]
foreach lib [dict get $libs $corner] {
    read_liberty $lib
}
read_db $::env(LEVEL_DIR)/cts.odb

set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set views $::env(LEVEL_DIR)/views
write_timing_model -library_name jyc_stripe_$corner -cell_name jyc_stripe $views/jyc_stripe_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/jyc_stripe.lef
}

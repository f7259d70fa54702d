# Hand-off views of the finished level: one corner's Liberty, or one mode's SDC
# Each Liberty file comes from a session with its corner alone, since with several corners
# loaded every view gets the slow clock-to-output.
set_thread_count $::env(NUM_THREADS)
set corner $::env(VIEW_CORNER)
set libs [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) typ $::env(TYP_LIB_FILES)]
foreach lib [dict get $libs $corner] {
    read_liberty $lib
}
read_db $::env(LEVEL_DIR)/final.odb
read_spef $::env(LEVEL_DIR)/final_$corner.spef
report_parasitic_annotation

set design $::env(DESIGN)
set handoff $::env(LEVEL_DIR)/handoff
file mkdir $handoff
set ::clock_tree_built 1

# Constraints of the mode, with every object resolved
if {$::env(VIEW_KIND) eq "sdc"} {
    read_sdc $::env(SDC_FILE)
    write_sdc -no_timestamp $handoff/${design}_$::env(SIGNOFF_MODE).sdc
    exit
}

# Timing model and abstract
set ::timing_view 1
read_sdc $::env(SDC_FILE)
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
}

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
# The model leaves out the ports' drivers and the divided clocks, as the partition's own
# constraints do under timing_view. write_timing_model counts a driving cell into every
# arc of the view, and gives no arc at all to a register on a clock generated inside the
# block. Without the generated clocks those registers are timed from clk_core through
# their gates, whose edges are clk_core edges.
set ::timing_view 1
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename create_generated_clock {}
proc create_generated_clock {args} {}
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        error "views.tcl: generated clock [get_name $clock] left in the timing view"
    }
}
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
}

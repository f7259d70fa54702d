# Power of every instance over one window of the workload, flat at the typical corner
source $::env(FLOW_DIR)/measure_load.tcl
source $::env(FLOW_DIR)/activity.tcl
read_constraints

# Activity of the window
lassign [read_activities $::env(ACTIVITY)] annotated share
puts [format "%d pins annotated, %.1f%% of the cells' pins" $annotated $share]
if {$share < 95.0} {
    puts "INSTANCE POWER FAIL: too few pins annotated"
    exit 1
}

# One line an instance, in watts
set scene [sta::cmd_scene]
set output [open $::env(POWER_OUTPUT) w]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    puts $output "[get_full_name $cell] [lindex [sta::instance_power $cell $scene] 3]"
}
close $output
report_power

# Standard-cell power while idle against full load, from the workload's two windows
source $::env(FLOW_DIR)/measure_load.tcl
read_constraints

set idle_limit 0.15
set least_annotated 95.0
puts "idle power of $::env(DESIGN), mode $::env(SIGNOFF_MODE), corner $corner"

# Power of one window
# design_power gives internal, switching, leakage and total power of the design, then of
# its sequential, combinational, clock, macro and pad groups. The memories are the macro
# group, and there are no pads. A pin that the simulation leaves out would take a default
# activity, so a window with too few annotated pins fails.
source $::env(FLOW_DIR)/activity.tcl
set failures {}
proc window_power {name activities} {
    global failures least_annotated
    lassign [read_activities $activities] annotated share
    if {$share < $least_annotated} {
        lappend failures [format "%s window: %.1f%% of the pins annotated, under %.0f%%" $name $share \
            $least_annotated]
    }

    set values [sta::design_power [sta::cmd_scene]]
    set group_power {}
    foreach group {design sequential combinational clock macro pad} {
        dict set group_power $group [expr {[lindex $values 3] * 1e3}]
        set values [lrange $values 4 end]
    }
    set cells [expr {[dict get $group_power design] - [dict get $group_power macro] - [dict get $group_power pad]}]
    puts [format "%-4s window: %d pins annotated (%.1f%%), standard cells %.3f mW (sequential %.3f,\
        combinational %.3f, clock %.3f), memories %.3f mW" $name $annotated $share $cells \
        [dict get $group_power sequential] [dict get $group_power combinational] [dict get $group_power clock] \
        [dict get $group_power macro]]
    return $cells
}

# Idle against full load
set full [window_power full $::env(FULL_ACTIVITY)]
set idle [window_power idle $::env(IDLE_ACTIVITY)]
if {$full <= 0.0} {
    lappend failures "full-load standard-cell power is not positive"
} else {
    set ratio [expr {$idle / $full}]
    puts [format "idle over full load: %.2f%%, limit %.0f%%" [expr {100.0 * $ratio}] [expr {100.0 * $idle_limit}]]
    if {$ratio > $idle_limit} {
        lappend failures [format "idle standard-cell power is %.2f%% of full load" [expr {100.0 * $ratio}]]
    }
}

# Verdict
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "IDLE POWER FAIL"
    exit 1
}
puts "IDLE POWER PASS"

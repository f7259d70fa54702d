# Power by group over the workload's full-load and idle windows, for the hand-off reports
source $::env(FLOW_DIR)/measure_load.tcl
source $::env(FLOW_DIR)/activity.tcl
read_constraints

set idle_limit 0.15
set least_annotated 95.0
set scene [sta::cmd_scene]
set design $::env(DESIGN)
set copies [expr {[info exists ::env(COPIES)] ? $::env(COPIES) : {}}]
set groups {sequential combinational clock diodes cells memories total}
set group_titles {
    sequential    "sequential"
    combinational "combinational"
    clock         "clock network"
    diodes        "antenna diodes"
    cells         "standard cells"
    memories      "memories (SRAM macros)"
    total         "total"
}
set failures {}

# Cell classes, once for each library cell
# The classes are those of OpenSTA's design_power, except that a cell without outputs (the
# antenna diode) gets its own row. OpenSTA counts such a cell in the clock group, since
# none of its outputs leaves the clock network.
set cell_class {}
proc cell_class {cell} {
    global cell_class
    set master [get_property $cell ref_name]
    if {![dict exists $cell_class $master]} {
        set class logic
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
            set class memory
        } else {
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin is_register_clock]} {
                    set class register
                }
            }
        }
        dict set cell_class $master $class
    }
    return [dict get $cell_class $master]
}

# Part of the design that a cell belongs to
proc cell_part {name} {
    global copies
    foreach copy $copies {
        if {[string first $copy/ $name] == 0} {
            return $copy
        }
    }
    return own
}

# Case and time span of a window, from its simulation log
proc window_span {window} {
    set log [format $::env(RUN_LOG_PATTERN) $window]
    set case ""
    set span {}
    set source [open $log]
    while {[gets $source line] >= 0} {
        regexp {^case (\S+):} $line -> case
        if {[regexp {^ACTIVITY WINDOW (\S+) (\S+) ns} $line -> from to]} {
            set span [list $from $to]
        }
    }
    close $source
    if {$case eq "" || ![llength $span]} {
        error "power_report.tcl: no case or window in $log"
    }
    return [list $case {*}$span]
}

# Power of one window
# Every cell's power lands in the group of its part, and the sum over the parts must come
# back to design_power, so that no cell is lost or counted twice.
proc window_power {window} {
    global scene least_annotated failures
    set activities [format $::env(ACTIVITY_PATTERN) $window]
    lassign [read_activities $activities] annotated share
    if {$share < $least_annotated} {
        lappend failures [format "%s window: %.1f%% of the pins annotated, under %.0f%%" $window $share \
            $least_annotated]
    }

    # Pins that the simulation leaves out, by kind and by the origin of OpenSTA's activity
    set listed {}
    set source [open $activities]
    while {[gets $source line] >= 0} {
        dict set listed [lindex $line 0] 1
    }
    close $source

    set power {}
    set cell_count {}
    set origins {}
    set pins 0
    foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
        set name [get_full_name $cell]
        set part [cell_part $name]
        set class [cell_class $cell]
        set outputs 0
        set clock_outputs 0
        foreach pin [get_pins -of_objects $cell] {
            incr pins
            if {![dict exists $listed [get_full_name $pin]]} {
                set kind [expr {$class eq "memory" ? "SRAM macro" : "standard-cell"}]
                dict incr origins "$kind [lindex [get_property $pin activity] 2]"
            }
            if {[get_property $pin direction] eq "output"} {
                incr outputs
                if {[sta::is_clock $pin]} {
                    incr clock_outputs
                }
            }
        }
        if {$class eq "memory"} {
            set group memories
        } elseif {$outputs == 0} {
            set group diodes
        } elseif {$clock_outputs == $outputs} {
            set group clock
        } elseif {$class eq "register"} {
            set group sequential
        } else {
            set group combinational
        }

        lassign [sta::instance_power $cell $scene] internal switching leakage
        set sums [list $group total]
        if {$group ne "memories"} {
            lappend sums cells
        }
        foreach sum $sums {
            foreach key {internal switching leakage} value [list $internal $switching $leakage] {
                dict set power $part $sum $key [expr {[dict_value $power $part $sum $key] + $value * 1e3}]
                dict set power whole $sum $key [expr {[dict_value $power whole $sum $key] + $value * 1e3}]
            }
            dict set cell_count $part $sum [expr {[dict_value $cell_count $part $sum] + 1}]
            dict set cell_count whole $sum [expr {[dict_value $cell_count whole $sum] + 1}]
        }
    }

    # Against OpenSTA's own groups
    # OpenSTA adds the cells' power in single precision, so that its sums drift from these by
    # up to about 1e-4 of the total. A lost or doubled cell shows only above that.
    set values [sta::design_power $scene]
    set tolerance [expr {5e-4 * [lindex $values 3] * 1e3}]
    set reference [list [expr {[lindex $values 3] * 1e3}] [expr {[lindex $values 19] * 1e3}]]
    foreach group {total sequential combinational clock memories} {
        set expected [expr {[lindex $values 3] * 1e3}]
        set values [lrange $values 4 end]
        set counted [group_total $power whole $group]
        if {$group eq "clock"} {
            set counted [expr {$counted + [group_total $power whole diodes]}]
        }
        if {abs($counted - $expected) > $tolerance} {
            lappend failures [format "%s window: %s sums to %.6f mW, design_power gives %.6f mW" $window $group \
                $counted $expected]
        }
    }
    return [list $power $cell_count $annotated $pins $origins $reference]
}

proc dict_value {values args} {
    if {[dict exists $values {*}$args]} {
        return [dict get $values {*}$args]
    }
    return 0.0
}

proc shown {value} {
    return [expr {abs($value) < 5e-5 ? 0.0 : $value}]
}

proc group_total {power part group} {
    set total 0.0
    foreach key {internal switching leakage} {
        set total [expr {$total + [dict_value $power $part $group $key]}]
    }
    return $total
}

# Table of one part in mW
proc power_table {output power cell_count part} {
    global groups group_titles
    set total [group_total $power $part total]
    puts $output [format "%-24s %8s %10s %10s %10s %10s %6s" group cells internal switching leakage total share]
    puts $output [format "%-24s %8s %10s %10s %10s %10s %6s" "" "" (mW) (mW) (mW) (mW) (%)]
    foreach group $groups {
        if {$group in {cells total}} {
            puts $output [string repeat - 84]
        }
        set row_total [group_total $power $part $group]
        puts $output [format "%-24s %8d %10.3f %10.3f %10.4f %10.3f %6.1f" [dict get $group_titles $group] \
            [expr {int([dict_value $cell_count $part $group])}] [shown [dict_value $power $part $group internal]] \
            [shown [dict_value $power $part $group switching]] [shown [dict_value $power $part $group leakage]] \
            [shown $row_total] \
            [expr {$total > 0.0 ? 100.0 * $row_total / $total : 0.0}]]
    }
    puts $output ""
}

# Both windows
set results {}
foreach window {full idle} {
    dict set results $window [window_power $window]
}

# Parts of the design
if {[llength $copies]} {
    set parts [list whole "$design, whole block flat (the stripe copies included)" \
        own "own logic of $design (outside [join $copies {, }])"]
    foreach copy $copies {
        lappend parts $copy "stripe copy $copy in the flat run"
    }
} else {
    set parts [list whole "$design, with the activity of copy $::env(COPY) from the flat run of the top"]
}

# Idle over full load of every part
set ratios {}
foreach {part title} $parts {
    set full_power [lindex [dict get $results full] 0]
    set idle_power [lindex [dict get $results idle] 0]
    foreach group {cells total} {
        set full [group_total $full_power $part $group]
        if {$full <= 0.0} {
            lappend failures "full-load $group power of $part is not positive"
            set full 1.0
        }
        dict set ratios $part $group [expr {[group_total $idle_power $part $group] / $full}]
    }
}

# Copies of the stripe in the flat run, for the stripe's report
if {[info exists ::env(CONTEXT)]} {
    set context {}
    set source [open $::env(CONTEXT)]
    while {[gets $source line] >= 0} {
        if {[lindex $line 0] in {full idle}} {
            dict set context [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
        }
    }
    close $source
    if {![dict exists $context full] || ![dict exists $context idle]} {
        error "power_report.tcl: no copies in $::env(CONTEXT)"
    }
}

# Busiest copy at full load
set busiest ""
foreach copy $copies {
    set full_power [lindex [dict get $results full] 0]
    if {$busiest eq "" || [group_total $full_power $copy total] > [group_total $full_power $busiest total]} {
        set busiest $copy
    }
}

# Reports
foreach window {full idle} {
    lassign [dict get $results $window] power cell_count annotated pins origins reference
    lassign [window_span $window] case from to
    set report [format $::env(REPORT_PATTERN) $window]
    set output [open $report w]
    puts $output "Power report of $design, [expr {$window eq "full" ? "full-load" : "idle"}] window"
    puts $output "Written by flow/power_report.tcl (make power-reports)"
    puts $output ""
    regexp {_(typ_[^/]+)\.lib$} [lindex $::env(LIB_FILES) 0] -> corner_name
    puts $output "Corner        typical, Liberty $corner_name, mode $::env(SIGNOFF_MODE), propagated clocks"
    puts $output "Netlists      $::env(NETLISTS)"
    puts $output "Parasitics    $::env(SPEF)[expr {[llength $copies] ? ", every stripe copy $::env(PARTITION_SPEF)" : ""}]"
    puts $output "Bench case    $case, window $window"
    puts $output [format "Time span     %.3f to %.3f ns (%.3f ns)" $from $to [expr {$to - $from}]]
    puts $output "Activity      [format $::env(ACTIVITY_PATTERN) $window]"
    puts $output [format "Pins          %d of %d cell pins annotated from the simulation (%.1f%%), %d left out" \
        $annotated $pins [expr {100.0 * $annotated / $pins}] [expr {$pins - $annotated}]]
    set left {}
    set defaulted 0
    foreach origin [lsort [dict keys $origins]] {
        lappend left "$origin [dict get $origins $origin]"
        if {[lindex $origin end] in {defaulted global input}} {
            incr defaulted [dict get $origins $origin]
        }
    }
    puts $output "              $defaulted of them at OpenSTA's default activity; by the origin of their activity:"
    puts $output "              [join $left {, }]"
    puts $output [format "OpenSTA       design_power %.3f mW, standard cells %.3f mW (single-precision sums)" \
        [lindex $reference 0] [expr {[lindex $reference 0] - [lindex $reference 1]}]]
    puts $output ""

    foreach {part title} $parts {
        puts $output $title
        power_table $output $power $cell_count $part
    }

    # Copies side by side, and the one that the stripe's own report takes
    if {[llength $copies]} {
        puts $output [format "%-10s %16s %16s %12s" copy "standard cells" memories total]
        puts $output [format "%-10s %16s %16s %12s" "" (mW) (mW) (mW)]
        foreach copy $copies {
            puts $output [string trimright [format "%-10s %16.3f %16.3f %12.3f  %s" $copy \
                [group_total $power $copy cells] [group_total $power $copy memories] [group_total $power $copy total] \
                [expr {$copy eq $busiest ? "busiest at full load, taken for the stripe's report" : ""}]]]
        }
        puts $output ""
    }

    # The copies in the flat run of the top
    if {[info exists ::env(CONTEXT)]} {
        puts $output "Stripe copies in the flat run of the top ($::env(CONTEXT))"
        puts $output [format "%-10s %16s %16s %12s %20s" copy "standard cells" memories total "idle over full load"]
        puts $output [format "%-10s %16s %16s %12s %20s" "" (mW) (mW) (mW) "(standard cells)"]
        dict for {copy values} [dict get $context $window] {
            lassign $values cells memories total
            set ratio [expr {[lindex [dict get $context idle $copy] 0] / [lindex [dict get $context full $copy] 0]}]
            puts $output [format "%-10s %16.3f %16.3f %12.3f %19.2f%%" $copy $cells $memories $total \
                [expr {100.0 * $ratio}]]
        }
        puts $output ""
    }

    # Idle over full load
    if {$window eq "idle"} {
        puts $output [format "Idle over full load (the specification's limit: standard cells, %.0f%% of full load)" \
            [expr {100.0 * $idle_limit}]]
        puts $output [format "%-52s %15s %15s" part "standard cells" "with memories"]
        foreach {part title} $parts {
            set cells_ratio [dict get $ratios $part cells]
            set verdict ""
            if {$part eq "whole"} {
                set verdict [expr {$cells_ratio <= $idle_limit ? "within the limit" : "OVER THE LIMIT"}]
            }
            puts $output [string trimright [format "%-52s %14.2f%% %14.2f%%  %s" [lindex [split $title ,(] 0] \
                [expr {100.0 * $cells_ratio}] [expr {100.0 * [dict get $ratios $part total]}] $verdict]]
        }
        puts $output ""
    }
    close $output
    puts "wrote $report"
}

# Summary of the copies for the stripe's report
if {[llength $copies]} {
    set output [open $::env(COPY_SUMMARY) w]
    foreach window {full idle} {
        set power [lindex [dict get $results $window] 0]
        foreach copy $copies {
            puts $output [format "%s %s %.6f %.6f %.6f" $window $copy [group_total $power $copy cells] \
                [group_total $power $copy memories] [group_total $power $copy total]]
        }
    }
    puts $output "busiest $busiest"
    close $output
}

# Verdict
foreach {part title} $parts {
    puts [format "%-12s idle over full load: standard cells %.2f%%, with memories %.2f%%" $part \
        [expr {100.0 * [dict get $ratios $part cells]}] [expr {100.0 * [dict get $ratios $part total]}]]
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "POWER REPORT FAIL"
    exit 1
}
puts "POWER REPORT PASS"

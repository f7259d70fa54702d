# Timing exceptions and case analysis of one level in one mode, with the endpoints that each covers
set_thread_count $::env(NUM_THREADS)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LEVEL_DIR)/final.odb
read_spef $::env(LEVEL_DIR)/final_slow.spef

set design $::env(DESIGN)
set mode $::env(SIGNOFF_MODE)
puts "exceptions of $design, mode $mode, slow corner, build $::env(BUILD_NAME)"

# Recorded SDC commands
# Each command is wrapped while the SDC is read, so that its arguments, with every object
# resolved, and its line in the SDC are kept beside the timer's own copy.
namespace eval exception_report {
    variable recorded {}
    variable kinds {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
        set_disable_timing set_clock_groups create_generated_clock}
}
# The SDC is read a top-level command at a time, and include_line is the last line of the
# command in hand. Lines inside a command's bodies count from its first line.
set stream [open $::env(SDC_FILE)]
set text ""
set number 0
set exception_report::starts {}
while {[gets $stream line] >= 0} {
    incr number
    if {$text eq ""} {
        set first $number
    }
    append text $line "\n"
    if {[string index $line end] ne "\\" && [info complete $text]} {
        dict set exception_report::starts $number $first
        set text ""
    }
}
close $stream

foreach command $exception_report::kinds {
    rename ::$command ::exception_report::original_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set line ""
        set end $::sta::include_line
        if {[dict exists $::exception_report::starts $end]} {
            set start [dict get $::exception_report::starts $end]
            set line [expr {$start + [dict get [info frame [expr {[info frame] - 1}]] line] - 1}]
        }
        lappend ::exception_report::recorded [list COMMAND $line $args]

        # OpenSTA reads every calling frame's command as a list to find the SDC's line
        set call [linsert $args 0 ::exception_report::original_COMMAND]
        uplevel 1 $call
    }]
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach command $exception_report::kinds {
    rename ::$command {}
    rename ::exception_report::original_$command ::$command
}

# Object lists in a line
proc describe {objects} {
    set names [lmap object $objects {get_full_name $object}]
    if {[llength $names] <= 3} {
        return [join $names " "]
    }
    return "[llength $names] objects, first [lindex $names 0]"
}

proc option_value {arguments option} {
    set index [lsearch -exact $arguments $option]
    if {$index < 0} {
        return ""
    }
    return [lindex $arguments [expr {$index + 1}]]
}

# Endpoints of the paths that an exception matches
# A hold false path is counted on the setup paths between the same points, a bound on the
# side that it sets, and a multicycle path on its setup paths.
proc covered_endpoints {arguments side} {
    set query [list -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach option {-from -through -to} {
        set objects [option_value $arguments $option]
        if {$objects ne ""} {
            lappend query $option $objects
        }
    }
    set found {}
    foreach end [find_timing_paths {*}$query] {
        dict set found [get_full_name [$end pin]] 1
    }
    return [dict size $found]
}

# All endpoints at once, for scale
set total {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint] {
    dict set total [get_full_name [$end pin]] 1
}
set total [dict size $total]
puts "endpoints with a setup path: $total"

set failures {}
set index 0
foreach entry $exception_report::recorded {
    lassign $entry command line arguments
    incr index
    set value ""
    set covers ""
    set blanket 0
    switch $command {
        set_max_delay - set_min_delay {
            set value [lindex [lsearch -all -inline -regexp $arguments {^-?[0-9.]+$}] end]
            set count [covered_endpoints $arguments [expr {$command eq "set_max_delay" ? "max" : "min"}]]
        }
        set_false_path - set_multicycle_path {
            if {$command eq "set_multicycle_path"} {
                set value [lindex [lsearch -all -inline -regexp $arguments {^[0-9]+$}] end]
            }
            if {$command eq "set_multicycle_path" || "-hold" in $arguments} {
                set count [covered_endpoints $arguments max]
            } elseif {"-setup" in $arguments} {
                set count [covered_endpoints $arguments min]
            } else {
                # A full false path leaves no path behind to count
                set count ""
                lappend failures "$command at line $line of the SDC removes both checks and is not counted"
            }
        }
        set_case_analysis {
            set value [lindex $arguments 0]
            set pins [lindex $arguments 1]
            set covers [describe $pins]
            set count [llength [get_fanout -from $pins -endpoints_only -flat -trace_arcs all]]
        }
        set_disable_timing {
            set covers [describe [lindex $arguments end]]
            set count [llength [get_fanout -from [lindex $arguments end] -endpoints_only -flat -trace_arcs all]]
        }
        set_clock_groups {
            # Clock groups would lift every bound between the clocks
            set count ""
            set blanket 1
        }
        create_generated_clock {
            set name [option_value $arguments -name]
            set value [option_value $arguments -edges]
            set covers [describe [lindex $arguments end]]
            set count [llength [all_registers -clock $name -clock_pins]]
        }
    }
    if {$command in {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
        set from [option_value $arguments -from]
        set to [option_value $arguments -to]
        set through [option_value $arguments -through]
        set covers "from [expr {$from eq {} ? {any} : [describe $from]}] to [expr {$to eq {} ? {any} : [describe $to]}]"
        if {$through ne ""} {
            append covers " through [describe $through]"
        }
        set flags [lsearch -all -inline -regexp $arguments {^-(setup|hold|ignore_clock_latency|rise|fall|start|end)$}]
        if {[llength $flags]} {
            set value [string trim "$value [join $flags]"]
        }
        set whole_from [expr {$from eq "" || [llength [lsearch -all -inline -glob $from *Clock*]] == [llength $from]}]
        set whole_to [expr {$to eq "" && $through eq "" || $to ne "" && [llength [lsearch -all -inline -glob $to *Clock*]] == [llength $to]}]
        set blanket [expr {$whole_from && $whole_to}]
    }
    if {$line eq ""} {
        lappend failures "$command number $index was not found in the SDC's lines"
    }
    if {$blanket} {
        lappend failures "$command at line $line of the SDC is a blanket exception"
    }
    puts [format "EXCEPTION %-10s %-5s line %-4s %-20s %-24s %6s  %s" $design $mode $line $command $value $count $covers]
    puts "COVERS $design $line $command $count"
}
if {!$index} {
    lappend failures "no exception or case analysis was read"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "EXCEPTION REPORT FAIL"
    exit 1
}
puts "EXCEPTION REPORT PASS"

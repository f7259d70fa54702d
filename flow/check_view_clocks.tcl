# Clock tree paths of a level's Liberty view at one corner, against the clock arrival at the
# level's sinks timed flat, with every placed stripe read from its netlist and parasitics
source $::env(FLOW_DIR)/clock_tree_paths.tcl
source $::env(FLOW_DIR)/measure_load.tcl
read_parasitics

# Constraints as the view reads them
# No port drivers or loads and no derates, and the divided clocks timed from clk_core
# through their gates, so that every sink behind a clock pin counts for that pin.
set ::clock_tree_built 1
set ::timing_view 1
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_load {}
proc set_load {args} {}
rename create_generated_clock {}
proc create_generated_clock {args} {}
read_sdc $::env(SDC_FILE)
unset_timing_derate

# Clock transitions at the clock pins
# The view's figures are tables of the pin's transition. They are compared at these
# transitions, some of which lie between the table's points, since the timer reads the
# table there as well.
set clock_slews {0.02 0.065 0.11 0.15 0.30}

# Tolerance
# 0.05 ns is the hold uncertainty that both levels' constraints keep for clock error: a
# tree figure off by less costs an integrator no more than the margin that the block's own
# sign-off already holds.
set tolerance 0.05

set design $::env(DESIGN)
set view $::env(VIEW_FILE)
puts "clock tree paths of $view against the final layout timed flat, corner $corner, tolerance $tolerance ns"
set failures {}

# Figures of the view
if {![file exists $view]} {
    puts "FAIL $view does not exist"
    puts "VIEW CLOCKS FAIL"
    exit 1
}
if {[catch {liberty_clock_tree_paths $view} paths]} {
    puts "FAIL $view cannot be read: $paths"
    puts "VIEW CLOCKS FAIL"
    exit 1
}
if {![dict exists $paths $design]} {
    puts "FAIL $view gives no clock tree path for cell $design"
    puts "VIEW CLOCKS FAIL"
    exit 1
}
set view_paths [dict get $paths $design]

# Measured sink arrival
# report_clock_latency takes every register, latch and SRAM port clock pin as a sink. Each
# edge pair is a block of fixed lines, and any other line stops the check.
proc measured_latency {clock} {
    sta::redirect_string_begin
    set status [catch {report_clock_latency -clock $clock -include_internal_latency -digits 5} message]
    set report [sta::redirect_string_end]
    if {$status} {
        error "check_view_clocks.tcl: report_clock_latency of [get_name $clock] failed: $message"
    }
    set number {(-?[0-9.]+)}
    set found {}
    set pair ""
    foreach line [split $report "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "Clock [get_name $clock]" || [regexp {^min\s+max$} $line]
            || [regexp {^-+$} $line]} {
            continue
        } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source sink]} {
            set pair [list $source $sink]
            dict set found $pair tree {0.0 0.0}
        } elseif {$pair eq ""} {
            error "check_view_clocks.tcl: report_clock_latency line outside an edge pair: $line"
        } elseif {[regexp "^$number\\s+$number source latency$" $line -> early late]} {
            dict set found $pair source [list $early $late]
        } elseif {[regexp "^$number\\s+network latency (\\S+)$" $line -> value pin]} {
            set bound [expr {[dict exists $found $pair min_sink] ? "max" : "min"}]
            dict set found $pair ${bound}_sink [list $pin $value]
        } elseif {[regexp "^$number\\s+$number internal clock latency$" $line -> early late]} {
            dict set found $pair tree [list $early $late]
        } elseif {[regexp "^$number\\s+$number latency$" $line -> early late]} {
            dict set found $pair latency [list $early $late]
        } elseif {[regexp "^$number skew$" $line]} {
            continue
        } else {
            error "check_view_clocks.tcl: report_clock_latency line not understood: $line"
        }
    }
    dict for {pair fields} $found {
        foreach field {source min_sink max_sink latency} {
            if {![dict exists $fields $field]} {
                error "check_view_clocks.tcl: report_clock_latency gives no $field for [join $pair { -> }]"
            }
        }
    }
    return $found
}

# One row a clock transition, clock and edge
# A sink edge like the clock's is a positive_unate figure, the other a negative_unate one.
set row_format "TREE %-10s %-6s %5s %-8s %-4s %8s %8s %9s %9s %10s %s"
set measured_clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {![get_property $source is_port]} {
            lappend failures "clock [get_name $clock] has a source inside the level"
            continue
        }
        lappend measured_clocks [get_full_name $source]
    }
}
set measured_clocks [lsort -unique $measured_clocks]
set checked {}
foreach slew $clock_slews {
    set_input_transition $slew [get_ports $measured_clocks]
    set slew_text [format %.3f $slew]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {[catch {measured_latency $clock} found]} {
            lappend failures $found
            continue
        }
        if {![dict size $found]} {
            lappend failures "no sink of $name found"
        }
        set pin [get_full_name [lindex [get_property $clock sources] 0]]
        dict for {pair fields} $found {
            lassign $pair source edge
            set sense [expr {$source eq $edge ? "positive_unate" : "negative_unate"}]
            lappend checked [list $pin $sense $edge]
            set measured [dict get $fields latency]
            set figures {}
            foreach bound {min max} {
                if {[dict exists $view_paths $pin $sense $bound $edge]} {
                    lappend figures [table_value [dict get $view_paths $pin $sense $bound $edge] $slew]
                }
            }
            if {[llength $figures] != 2} {
                lappend failures "$view lacks the $sense min and max clock tree path of $pin, edge $edge"
                puts [format $row_format $design $corner $slew_text $name $edge -- -- \
                    {*}[lmap value $measured {format %.3f $value}] -- FAIL]
                continue
            }
            set difference [expr {max(abs([lindex $figures 0] - [lindex $measured 0]),
                abs([lindex $figures 1] - [lindex $measured 1]))}]
            set verdict [expr {$difference <= $tolerance ? "pass" : "FAIL"}]
            if {$verdict ne "pass"} {
                lappend failures [format "%s %s edge %s at %s ns: view %.3f to %.3f ns, sinks %.3f to %.3f ns" \
                    $name $sense $edge $slew_text {*}$figures {*}$measured]
            }
            puts [format $row_format $design $corner $slew_text $name $edge \
                {*}[lmap value [concat $figures $measured $difference] {format %.3f $value}] $verdict]
            foreach bound {min max} index {0 1} {
                lassign [dict get $fields ${bound}_sink] sink arrival
                puts [format "SINK %s %s %s %s %s %s %s at %.3f ns" $design $corner $slew_text $name $edge \
                    [expr {$bound eq "min" ? "earliest" : "latest"}] $sink $arrival]
            }
        }
    }
}

# Figures that no sink stands behind
dict for {pin senses} $view_paths {
    if {$pin ni $measured_clocks} {
        lappend failures "$view gives clock tree paths on $pin, which carries no clock"
        continue
    }
    dict for {sense bounds} $senses {
        dict for {bound edges} $bounds {
            foreach edge [dict keys $edges] {
                if {[list $pin $sense $edge] ni $checked} {
                    lappend failures "$view gives a $sense $bound clock tree path on $pin, edge $edge,\
                        that no sink has"
                }
            }
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "VIEW CLOCKS FAIL"
    exit 1
}
puts "VIEW CLOCKS PASS"

# Setup and hold at every stripe boundary pin, through the stripes' Liberty views and flat
# with their netlists and parasitics, in one mode at one corner
source $::env(FLOW_DIR)/measure_load.tcl
read_constraints

set reading [expr {$::partition_view ? "view" : "flat"}]
set mode $::env(SIGNOFF_MODE)
set slack_file $::env(VIEW_SLACK_FILE)
puts "setup and hold at the stripes' pins, [expr {$::partition_view ? "through their views" : "flat"}],\
    mode $mode, corner $corner"

# Tolerance
# The view may read less slack than flat timing, never more. The input checks are tables
# of the clock and data transitions that the timer reads between their points, and 5 ps
# covers that.
set tolerance 0.005

proc fail {message} {
    puts "FAIL $message"
    puts "VIEW SLACK FAIL"
    exit 1
}

# Stripe copies and their pins
set copies {}
set boundary {}
foreach copy [get_cells -filter "ref_name == $::env(PARTITION)" *] {
    lappend copies "[get_full_name $copy]/"
    set boundary [concat $boundary [get_pins -of_objects $copy]]
}
if {![llength $boundary]} {
    fail "no pin of a $::env(PARTITION) copy in $::env(DESIGN)"
}

proc in_copy {name} {
    foreach copy $::copies {
        if {[string first $copy $name] == 0} {
            return 1
        }
    }
    return 0
}

# Leaf pins on the net of a boundary pin, across the hierarchy
proc connected_leaves {pin} {
    set found {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {![$other is_hierarchical]} {
            lappend found $other
        }
    }
    $pins finish
    return $found
}

# Slack of a pin in ns, or "none" where no check is behind it
proc pin_slack {pin bound} {
    set value [get_property $pin slack_$bound]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return none
    }
    return $value
}

proc pin_arrival {pin bound} {
    set found none
    foreach edge {rise fall} {
        set value [get_property $pin arrival_${bound}_$edge]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            continue
        }
        if {$found eq "none"} {
            set found $value
        } else {
            set found [expr {$bound eq "max" ? max($found, $value) : min($found, $value)}]
        }
    }
    return $found
}

# Clock arrival at each port budget's reference register, by clock and bound
# The SDC takes each port budget from the register nearest its clock's mean arrival. Flat
# timing finds it inside a stripe and the view reading in the top, so a path launched at a
# port starts up to 0.17 ns apart in the two readings for reasons outside the views. The
# arrival is that of the clock's rising edge, which the budgets refer to.
proc reference_arrivals {} {
    set found {}
    foreach {key pin} [array get ::clock_arrival::chosen] {
        set clock [lindex [split $key ,] 0]
        foreach bound {min max} {
            set arrival ""
            set paths [[lindex [$pin vertices] 0] path_iterator rise $bound]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\d+ \S+ [v^](?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> path_clock]
                        && $path_clock eq $clock} {
                    set value [expr {[$path arrival] * 1e9}]
                    if {$arrival eq "" || ($bound eq "max" ? $value > $arrival : $value < $arrival)} {
                        set arrival $value
                    }
                }
            }
            $paths finish
            if {$arrival eq ""} {
                fail "the reference register of $clock, [get_full_name $pin], has no clock arrival"
            }
            dict set found $clock $bound $arrival
        }
    }
    return $found
}

set clock_tag {^\d+ \S+ [v^](?:min|max) (\S+) ([v^])}

proc port_path_slack {end bound} {
    set start [lindex [[$end path] pins] end]
    if {![regexp $::clock_tag [[$end path] tag] -> clock]} {
        fail "path from [get_full_name $start] through the stripes has no launching clock"
    }
    if {![dict exists $::references $clock]} {
        fail "port [get_full_name $start] launches on $clock, which has no reference register"
    }
    set slack [expr {[$end slack] * 1e9}]
    set reference [dict get $::references $clock $bound]
    return [expr {$bound eq "min" ? $slack - $reference : $slack + $reference}]
}

# Worst slack of each kind at every input, from one search a kind and bound over all the
# stripes' inputs. A path is counted at the input that it passes. Flat timing can hide an
# input behind another one on the same endpoints, which leaves that input read through
# the views alone.
proc input_slacks {owners bound} {
    set found {}
    foreach kind {port register} from [list [all_inputs -no_clocks] $::register_clocks] {
        foreach end [find_timing_paths -from $from -through [dict keys $owners] -path_delay $bound \
                -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
            if {$kind eq "port"} {
                set slack [port_path_slack $end $bound]
            } else {
                set slack [expr {[$end slack] * 1e9}]
            }
            foreach path_pin [[$end path] pins] {
                set name [get_full_name $path_pin]
                if {[dict exists $owners $name]} {
                    set owner [dict get $owners $name]
                    set known none
                    if {[dict exists $found $owner $kind]} {
                        set known [dict get $found $owner $kind]
                    }
                    dict set found $owner $kind [worse $known $slack]
                }
            }
        }
    }
    return $found
}

proc worse {first second} {
    if {$first eq "none"} {
        return $second
    }
    if {$second eq "none"} {
        return $first
    }
    return [expr {min($first, $second)}]
}

# Slack at every boundary pin
# A path into a stripe ends at the view's setup or hold arc of its input, and flat at the
# stripe's registers, so each input is read at the view's pin and flat at the loads inside
# the copy. A path out of a stripe is read at every top load of the output's net, alike in
# both readings, with its arrival there. A load inside another copy is read as that copy's
# input.
# Clock pins carry no data and are left out, as are the view's supply pins, which no net
# drives.
report_worst_slack -max > /dev/null
set references [reference_arrivals]
puts "port budget references: $references"
set register_clocks [all_registers -clock_pins]
foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
    lappend register_clocks {*}[get_pins -of_objects $macro -filter "lib_pin_name =~ *CLK*"]
}

set found {}
set checked {}
set owners {}
set clock_pins {}
set undriven {}
foreach pin $boundary {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    set own_copy "[get_full_name [get_cells -of_objects $pin]]/"
    set leaves [connected_leaves $pin]
    set clocked 0
    foreach leaf $leaves {
        if {[llength [get_property $leaf clocks]]} {
            set clocked 1
        }
    }
    if {$clocked} {
        lappend clock_pins $name
        continue
    }
    if {$direction eq "input" && ![llength [lmap leaf $leaves {expr {[$leaf is_driver] ? 1 : [continue]}}]]} {
        lappend undriven $name
        continue
    }
    set loads {}
    foreach leaf $leaves {
        if {![$leaf is_load]} {
            continue
        }
        set leaf_name [get_full_name $leaf]
        if {$direction eq "input" && $reading eq "flat" && [string first $own_copy $leaf_name] == 0} {
            lappend loads $leaf
        } elseif {$direction eq "output" && ![in_copy $leaf_name]} {
            lappend loads $leaf
        }
    }
    if {$direction eq "input" && $reading eq "view"} {
        set loads [list $pin]
    }
    if {$direction ni {input output}} {
        fail "$name is neither an input nor an output"
    }
    if {![llength $loads]} {
        if {$direction eq "input"} {
            fail "$name has no load inside its copy"
        }
        continue
    }
    foreach check {setup hold} bound {max min} {
        if {$direction eq "input"} {
            set slack none
            foreach load $loads {
                set slack [worse $slack [pin_slack $load $bound]]
            }
            dict set checked "$check in $name" $slack
            foreach load $loads {
                dict set owners [get_full_name $load] $name
            }
        } else {
            foreach load $loads {
                dict set found "$check out [get_full_name $load]" \
                    [list [pin_slack $load $bound] [pin_arrival $load $bound]]
            }
        }
    }
}
# Inputs by kind of path
foreach check {setup hold} bound {max min} {
    set slacks [input_slacks $owners $bound]
    dict for {key slack} $checked {
        if {[lindex $key 0] ne $check} {
            continue
        }
        set name [lindex $key 2]
        set kinds {}
        foreach kind {port register} {
            lappend kinds [expr {[dict exists $slacks $name $kind] ? [dict get $slacks $name $kind] : "none"}]
        }
        if {$slack ne "none" && $kinds eq {none none} && $reading eq "view"} {
            fail "$key is checked, but no path from a port or a register reaches it"
        }
        dict set found $key [concat $kinds [list $slack]]
    }
}
puts "[dict size $found] pin readings at [llength $boundary] stripe pins, clock pins left out: [join $clock_pins {, }],\
    undriven inputs left out: [join $undriven {, }]"

if {$reading eq "view"} {
    set handle [open $slack_file w]
    dict for {key figures} $found {
        puts $handle "$key [join $figures { }]"
    }
    close $handle
    puts "VIEW SLACK WRITTEN $slack_file"
    exit
}

# Both readings, pin by pin
if {[catch {open $slack_file} handle]} {
    fail "the view reading cannot be read: $handle"
}
set view {}
foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
        continue
    }
    if {![regexp {^(setup|hold) (in|out) (\S+) ((?:(?:none|-?[0-9.]+(?:e[-+]?[0-9]+)?) ?){2,3})$} $line -> check direction pin figures]
            || [llength $figures] != ($direction eq "in" ? 3 : 2)} {
        close $handle
        fail "line of the view reading not understood: $line"
    }
    dict set view "$check $direction $pin" $figures
}
close $handle

# Verdict of each reading
# A check that the view has and flat timing lacks only makes the view stricter. A check
# that flat timing has and the view lacks would pass any path, so it fails.
# An input is judged by each kind of path apart, the port paths from their launch at time
# zero, and its gain is the larger of the two. Its rows show the slack at the pin as it
# is read. An output is judged by the arrival at the top's load, late for setup and early
# for hold.
set failures {}
set rows {}
set view_only {}
set unchecked 0
dict for {key flat_figures} $found {
    if {![dict exists $view $key]} {
        lappend failures "$key is read flat but not through the views"
        continue
    }
    set view_figures [dict get $view $key]
    lassign $key check direction
    if {$direction eq "in"} {
        set gain none
        foreach kind {port register} flat_slack [lrange $flat_figures 0 1] view_slack [lrange $view_figures 0 1] {
            if {$view_slack eq "none" && $flat_slack eq "none"} {
                continue
            } elseif {$flat_slack eq "none"} {
                lappend view_only $key
            } elseif {$view_slack eq "none"} {
                lappend failures "$key has $kind paths flat ($flat_slack ns) but none through the views"
            } else {
                set difference [expr {$view_slack - $flat_slack}]
                if {$gain eq "none" || $difference > $gain} {
                    set gain $difference
                }
            }
        }
        if {$gain eq "none"} {
            incr unchecked
        } else {
            lappend rows [list $gain $key [lindex $view_figures 2] [lindex $flat_figures 2]]
        }
        continue
    }
    lassign $flat_figures flat_slack flat_arrival
    lassign $view_figures view_slack view_arrival
    if {$view_slack eq "none" && $flat_slack eq "none"} {
        incr unchecked
    } elseif {$flat_slack eq "none"} {
        lappend view_only $key
    } elseif {$view_slack eq "none"} {
        lappend failures "$key has a check flat ($flat_slack ns) but none through the views"
    } elseif {$view_arrival eq "none" || $flat_arrival eq "none"} {
        lappend failures "$key has no arrival in one reading"
    } else {
        set earlier [expr {$check eq "setup" ? $flat_arrival - $view_arrival : $view_arrival - $flat_arrival}]
        lappend rows [list $earlier $key $view_slack $flat_slack]
    }
}
dict for {key figures} $view {
    if {![dict exists $found $key]} {
        lappend failures "$key is read through the views but not flat"
    }
}
if {![llength $rows]} {
    fail "no pin has a check in both readings"
}

# Rows from the view's largest gain over flat timing down: slack at an input, arrival at
# an output
set rows [lsort -real -decreasing -index 0 $rows]
foreach row $rows {
    lassign $row difference key view_slack flat_slack
    set verdict [expr {$difference <= $tolerance ? "pass" : "FAIL"}]
    puts [format "SLACK %-5s %-4s %-5s %-3s %-60s %+9.4f %+9.4f %+8.4f %s" $mode $corner {*}$key \
        $view_slack $flat_slack $difference $verdict]
    if {$verdict ne "pass"} {
        lappend failures [format "%s reads %+.4f ns through the views, %+.4f ns flat" $key $view_slack $flat_slack]
    }
}
foreach key [lsort -unique $view_only] {
    puts "VIEW ONLY $mode $corner $key [dict get $view $key]"
}
puts "$unchecked pin readings have no check in either reading, [llength $view_only] through the views alone"

# One summary a check and direction
foreach check {setup hold} {
    foreach direction {in out} {
        set group {}
        foreach row $rows {
            if {[lrange [lindex $row 1] 0 1] eq [list $check $direction]} {
                lappend group $row
            }
        }
        if {![llength $group]} {
            fail "no $check reading $direction of the stripes in both readings"
        }
        set largest [lindex $group 0]
        set worst_flat [lindex [lsort -real -index 3 $group] 0]
        set worst_view [lindex [lsort -real -index 2 $group] 0]
        set verdict [expr {[lindex $largest 0] <= $tolerance ? "pass" : "FAIL"}]
        puts [format "RESULT %s %s %s %s %d %+.4f %+.4f %+.4f %+.4f %s" $mode $corner $check $direction \
            [llength $group] [lindex $group end 0] [lindex $largest 0] [lindex $worst_flat 3] \
            [lindex $worst_view 2] $verdict]
        puts [format "SUMMARY %s %s %s %s: largest gain of the view at %s, worst flat at %s, worst view at %s" \
            $mode $corner $check $direction [lindex $largest 1] [lindex $worst_flat 1] [lindex $worst_view 1]]
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "VIEW SLACK FAIL"
    exit 1
}
puts "VIEW SLACK PASS"

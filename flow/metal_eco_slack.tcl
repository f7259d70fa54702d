# Readings of a metal-only change in one mode at one corner, on the start or on the result:
# slack through the pins that the patch moved or joined, hold of the scan hops that it made,
# and the clock arrival at the sinks that it added
source $::env(FLOW_DIR)/measure_load.tcl
read_constraints

set state $::env(ECO_STATE)
set mode $::env(SIGNOFF_MODE)
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]

# Pins of the patch
# A spare's pins hang on ties in the start, so they are read on the result only.
set moved {}
set joined {}
set file [open $::env(PATCH)]
while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words] != 3} {
        continue
    }
    lassign $words statement pin_name net_name
    if {$statement eq "move"} {
        lappend moved [list $pin_name $net_name]
    } elseif {$statement eq "connect"} {
        lappend joined [list $pin_name $net_name]
    }
}
close $file
if {![llength $moved] && ![llength $joined]} {
    error "metal_eco_slack.tcl: the patch joins no pin"
}

proc pin_of {pin_name} {
    return [lindex [split $pin_name /] end]
}

set data_pins {}
set scan_pins {}
set leaves {}
foreach entry $moved {
    set pin_name [lindex $entry 0]
    if {[pin_of $pin_name] eq "SCD"} {
        lappend scan_pins $pin_name
    } else {
        lappend data_pins $pin_name
    }
}
foreach entry $joined {
    lassign $entry pin_name net_name
    switch [pin_of $pin_name] {
        CLK {dict lappend leaves $net_name $pin_name}
        RESET_B - SCE {}
        SCD {
            if {$state eq "after"} {
                lappend scan_pins $pin_name
            }
        }
        default {
            if {$state eq "after" && [get_property [get_pins $pin_name] direction] eq "input"} {
                lappend data_pins $pin_name
            }
        }
    }
}

# A pin with a setup or hold check ends its paths
proc is_check_pin {pin} {
    set found 0
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] in {setup hold}} {
            set found 1
        }
    }
    $edges finish
    return $found
}

# Slack of one path, with its ends
proc path_line {kind pin_name path} {
    global state check corner mode
    if {$path eq ""} {
        puts [format "ECO %-5s %-6s %-5s %-4s %-5s %8s %s, no path in this mode" $kind $state $check $corner $mode \
            untimed $pin_name]
        return
    }
    puts [format "ECO %-5s %-6s %-5s %-4s %-5s %8.3f %s from %s to %s" $kind $state $check $corner $mode \
        [expr {[$path slack] * 1e9}] $pin_name [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
}

# Worst path through each data pin, in the functional mode
set reported {}
if {$mode eq "func"} {
    foreach pin_name $data_pins {
        set pin [get_pins $pin_name]
        if {[is_check_pin $pin]} {
            set paths [find_timing_paths -to $pin -path_delay $delay]
        } else {
            set paths [find_timing_paths -through $pin -path_delay $delay]
        }
        if {![llength $paths]} {
            error "metal_eco_slack.tcl: no $check path through $pin_name"
        }
        path_line SLACK $pin_name [lindex $paths 0]
        lappend reported $pin
    }
}

# Hold of the scan hops at the fast corner
# In the functional mode scan_en is held at 0, and a hop that the mode does not time says so.
if {$corner eq "fast"} {
    foreach pin_name $scan_pins {
        set paths [find_timing_paths -to [get_pins $pin_name] -path_delay min]
        path_line SCAN $pin_name [lindex $paths 0]
    }
}

# Clock arrival at a sink
# The middle of the early and late arrival of the rising edge, from the clock's source.
proc sink_latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set values {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
                continue
            }
            lappend values [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
        }
        $paths finish
    }
    if {![llength $values]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
}

proc is_repeater {cell} {
    return [regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]
}

# Sinks of a clock net, through the tree's buffers
proc tree_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[is_repeater $cell]} {
                lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

# The gate's output at the root of a leaf net
proc tree_root {net} {
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            return $net
        }
        set cell [get_cells -of_objects $driver]
        if {![is_repeater $cell]} {
            return $net
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
}

proc spread {kind name pins} {
    global state corner mode
    set values {}
    foreach pin $pins {
        set latency [sink_latency $pin]
        if {$latency ne ""} {
            lappend values $latency
        }
    }
    if {![llength $values]} {
        error "metal_eco_slack.tcl: no clock reaches the sinks of $name"
    }
    set mean [expr {[tcl::mathfunc::sum {*}$values] / [llength $values]}]
    puts [format "ECO CLOCK %-6s %-4s %-5s %-4s %4d sinks min %6.3f mean %6.3f max %6.3f %s" $state $corner $mode \
        $kind [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $name]
    return $mean
}

proc tcl::mathfunc::sum {args} {
    set total 0.0
    foreach value $args {
        set total [expr {$total + $value}]
    }
    return $total
}

# Clock of the new sinks against their leaf and the rest of the tree
sta::find_timing
dict for {net_name added} $leaves {
    set net [get_nets $net_name]
    set own [lmap pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_full_name $pin] in $added} continue
        set pin
    }]
    set leaf_mean [spread leaf $net_name $own]
    set root [tree_root $net]
    set tree [lmap pin [tree_sinks $root] {
        if {[get_full_name $pin] in $added} continue
        set pin
    }]
    set tree_mean [spread tree [get_full_name $root] $tree]
    if {$state ne "after"} {
        continue
    }
    foreach pin_name $added {
        set latency [sink_latency [get_pins $pin_name]]
        if {$latency eq ""} {
            error "metal_eco_slack.tcl: no clock reaches $pin_name"
        }
        puts [format "ECO CLOCK %-6s %-4s %-5s %-4s %6.3f against leaf %+.3f tree %+.3f %s" $state $corner $mode sink \
            $latency [expr {$latency - $leaf_mean}] [expr {$latency - $tree_mean}] $pin_name]
    }
}

if {[llength $reported]} {
    report_checks -through $reported -path_delay $delay -format full_clock_expanded -fields {capacitance slew} \
        -digits 3
}

# Hold at every top endpoint after a stripe output, through the stripes' Liberty views and
# flat with their netlists and parasitics, in one mode at one corner
source $::env(FLOW_DIR)/measure_load.tcl
read_constraints

set reading [expr {$::partition_view ? "view" : "flat"}]
set view_ends $::env(VIEW_HOLD_ENDS)
puts "hold after the stripes' outputs, [expr {$::partition_view ? "through their views" : "flat"}],\
    mode $::env(SIGNOFF_MODE), corner $corner"

# Tolerance
# The view may read less hold slack than flat timing, never more. The figures are compared
# as the timer gives them, to 0.1 ps, so the tolerance covers rounding alone.
set tolerance 0.0001

proc fail {message} {
    puts "FAIL $message"
    puts "VIEW HOLD FAIL"
    exit 1
}

# Worst hold path of each top endpoint after an output of any stripe copy
# A path from one stripe's scan output into the next stripe ends inside a stripe, at a
# register flat and at the stripe's pin through the views, and is left out.
set outputs {}
set copies {}
foreach copy [get_cells -filter "ref_name == $::env(PARTITION)" *] {
    set outputs [concat $outputs [get_pins -of_objects $copy -filter "direction == output"]]
    lappend copies "[get_full_name $copy]/"
}
if {![llength $outputs]} {
    fail "no output pin of a $::env(PARTITION) copy in $::env(DESIGN)"
}

proc in_copy {pin} {
    foreach copy $::copies {
        if {[string first $copy $pin] == 0} {
            return 1
        }
    }
    return 0
}

set found {}
foreach end [find_timing_paths -path_delay min -through $outputs -group_path_count 100000000 \
        -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    if {[in_copy $pin]} {
        continue
    }
    if {[$end target_clk] eq "NULL"} {
        fail "$pin has a hold path from a stripe with no capture clock"
    }
    set key "$pin [get_name [$end target_clk]]"
    dict set found $key [expr {[$end slack] * 1e9}]
}
if {![dict size $found]} {
    fail "no hold path after a stripe output"
}
puts "[dict size $found] endpoints after a stripe output"

if {$reading eq "view"} {
    set handle [open $view_ends w]
    dict for {key slack} $found {
        puts $handle [format "%s %.4f" $key $slack]
    }
    close $handle
    puts "VIEW HOLD WRITTEN $view_ends"
    exit
}

# Both readings, endpoint by endpoint
if {[catch {open $view_ends} handle]} {
    fail "the view reading's endpoints cannot be read: $handle"
}
set view {}
foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
        continue
    }
    if {![regexp {^(\S+) (\S+) (-?[0-9.]+)$} $line -> pin clock slack]} {
        close $handle
        fail "line of the view reading not understood: $line"
    }
    dict set view "$pin $clock" $slack
}
close $handle

set failures {}
set rows {}
dict for {key slack} $found {
    if {![dict exists $view $key]} {
        lappend failures "$key has a hold path after a stripe output flat but not through the views"
        continue
    }
    lappend rows [list [expr {[dict get $view $key] - $slack}] $key [dict get $view $key] $slack]
}
dict for {key slack} $view {
    if {![dict exists $found $key]} {
        lappend failures "$key has a hold path after a stripe output through the views but not flat"
    }
}

# Rows from the largest view minus flat down, the worst flat slack among them
set rows [lsort -real -decreasing -index 0 $rows]
set worst_flat [lindex [lsort -real -index 3 $rows] 0]
set worst_view [lindex [lsort -real -index 2 $rows] 0]
foreach row $rows {
    lassign $row difference key view_slack flat_slack
    set verdict [expr {$difference <= $tolerance ? "pass" : "FAIL"}]
    puts [format "HOLD %-8s %-6s %-50s %-9s %+8.4f %+8.4f %+8.4f %s" $::env(SIGNOFF_MODE) $corner {*}$key \
        $view_slack $flat_slack $difference $verdict]
    if {$verdict ne "pass"} {
        lappend failures [format "%s reads %+.4f ns through the views, %+.4f ns flat" $key $view_slack $flat_slack]
    }
}
if {[llength $rows]} {
    lassign [lindex $rows 0] difference key
    lassign [lindex $rows end] least least_key
    puts [format "SUMMARY %s %s endpoints %d view minus flat %+.4f (%s) to %+.4f (%s)" \
        $::env(SIGNOFF_MODE) $corner [llength $rows] $least $least_key $difference $key]
    puts [format "SUMMARY %s %s worst flat %+.4f (%s), worst through the views %+.4f (%s)" \
        $::env(SIGNOFF_MODE) $corner [lindex $worst_flat 3] [lindex $worst_flat 1] \
        [lindex $worst_view 2] [lindex $worst_view 1]]
    puts [format "RESULT %s %d %+.4f %+.4f %+.4f %+.4f" $corner [llength $rows] $least $difference \
        [lindex $worst_flat 3] [lindex $worst_view 2]]
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "VIEW HOLD FAIL"
    exit 1
}
puts "VIEW HOLD PASS"

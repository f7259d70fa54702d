# Setup and hold across the hierarchy in one mode at one corner
source $::env(FLOW_DIR)/measure_load.tcl
read_constraints

puts "flat timing of $::env(DESIGN), mode $::env(SIGNOFF_MODE), corner $corner"
set judged [dict get {slow {max min} fast {min} typ {}} $corner]

# Slack of every check
# Setup comes with recovery and gating setup, hold with removal and gating hold.
set failures {}
foreach side {max min} {
    set name [dict get {max setup min hold} $side]
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    set worst ""
    set total 0.0
    set failing {}
    foreach end $ends {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            dict set failing [get_full_name [$end pin]] 1
        }
    }
    if {$worst eq ""} {
        lappend failures "no $name check was found"
        continue
    }
    set verdict [expr {$side in $judged ? "judged" : "for information"}]
    puts [format "%-5s WNS %+.3f ns  TNS %.3f ns  %d failing of %d endpoints (%s)" $name $worst $total \
        [dict size $failing] [llength $ends] $verdict]
    if {$side in $judged && [dict size $failing]} {
        lappend failures [format "%s: WNS %+.3f ns, %d failing endpoints" $name $worst [dict size $failing]]
    }
}

# Worst paths
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

# Verdict
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "FLAT TIMING FAIL"
    exit 1
}
puts "FLAT TIMING PASS"

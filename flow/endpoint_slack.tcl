# Worst setup slack by capture clock and kind of endpoint, in one mode at one corner
# A lockup latch that borrows ends its path with zero slack, which hides the margin of
# every other endpoint in the level's worst slack, so each kind is given apart.
source $::env(FLOW_DIR)/measure_load.tcl
read_constraints

set view [expr {$::partition_view ? "the partition's timing view" : "netlists"}]
puts "endpoint slack of $::env(DESIGN) with $view, mode $::env(SIGNOFF_MODE), corner $corner"

proc endpoint_kind {end} {
    if {[$end is_output_delay]} {
        return "output port"
    }
    set pin [$end pin]
    set cells [get_cells -quiet -of_objects $pin]
    if {![llength $cells]} {
        return "other"
    }
    set ref [get_property $cells ref_name]
    set role [$end check_role]
    if {[string match RM_IHPSG13_* $ref]} {
        return "SRAM"
    }
    if {[string match jyc_* $ref]} {
        return "partition pin"
    }
    if {[regexp {lgcp} $ref]} {
        return "clock gate"
    }
    if {[regexp {^sg13g2_dl} $ref]} {
        return "latch"
    }
    if {![regexp {^sg13g2_s?df} $ref]} {
        return "other"
    }
    if {$role in {recovery removal}} {
        return "flip-flop reset"
    }
    return "flip-flop"
}

# Every setup end
set worst {}
set ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
foreach end $ends {
    set clock [$end target_clk]
    set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    set key [list $clock [endpoint_kind $end]]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack [get_full_name [$end pin]] 1]
    } else {
        dict set worst $key [lreplace [dict get $worst $key] 2 2 [expr {[lindex [dict get $worst $key] 2] + 1}]]
    }
}
if {![llength $ends]} {
    puts "ENDPOINT SLACK FAIL: no setup check was found"
    exit 1
}

puts [format "%-9s %-15s %8s %10s  %s" clock endpoint ends "slack ns" "worst endpoint"]
foreach key [lsort [dict keys $worst]] {
    lassign $key clock kind
    lassign [dict get $worst $key] slack pin count
    puts [format "%-9s %-15s %8d %+10.3f  %s" $clock $kind $count $slack $pin]
}
puts "ENDPOINT SLACK DONE, [llength $ends] endpoints"

# Clock tree paths of a Liberty file, for the view script and the view check
# The dict is keyed by cell, pin, timing sense, min or max and edge. Each value is a table
# of the pin's transition: the transitions and the delays, in ns. A scalar has no
# transitions.
proc liberty_clock_tree_paths {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\\\n} $text { } text

    set token_pattern {(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;\{\}]*);|(\w+)\s*\(([^)]*)\)\s*;}
    set found {}
    set groups {}
    set time_unit ""
    set timing {}
    foreach {token group argument close attribute value complex values} \
        [regexp -all -inline $token_pattern $text] {
        if {$group ne ""} {
            lappend groups [list $group [string trim $argument " \""]]
            if {$group eq "timing"} {
                set timing {}
            }
        } elseif {$close ne ""} {
            if {![llength $groups]} {
                error "clock_tree_paths.tcl: $file closes a group that it never opened"
            }
            lassign [lindex $groups end] group
            set groups [lrange $groups 0 end-1]
            if {$group ne "timing" || ![dict exists $timing type]} {
                continue
            }
            if {![regexp {^(min|max)_clock_tree_path$} [dict get $timing type] -> bound]} {
                continue
            }
            foreach edge {rise fall} {
                if {![dict exists $timing $edge]} {
                    continue
                }
                lassign [dict get $timing $edge] index values
                if {[llength $index] ? [llength $index] != [llength $values] : [llength $values] != 1} {
                    error "clock_tree_paths.tcl: $file gives a clock tree path whose values do not match its index"
                }
            }
            set names {}
            foreach entry $groups {
                lassign $entry name argument
                dict set names $name $argument
            }
            if {![dict exists $names cell] || ![dict exists $names pin]} {
                error "clock_tree_paths.tcl: $file has a clock tree path outside a cell's pin"
            }
            set sense [expr {[dict exists $timing sense] ? [dict get $timing sense] : "positive_unate"}]
            foreach edge {rise fall} {
                if {[dict exists $timing $edge]} {
                    dict set found [dict get $names cell] [dict get $names pin] $sense $bound $edge \
                        [dict get $timing $edge]
                }
            }
        } elseif {$attribute ne ""} {
            set value [string trim $value " \""]
            if {$attribute eq "time_unit"} {
                set time_unit $value
            } elseif {[lindex $groups end 0] eq "timing" && $attribute eq "timing_type"} {
                dict set timing type $value
            } elseif {[lindex $groups end 0] eq "timing" && $attribute eq "timing_sense"} {
                dict set timing sense $value
            }
        } elseif {$complex in {index_1 values} && [lindex $groups end-1 0] eq "timing"} {
            set table [lindex $groups end 0]
            if {$table in {cell_rise cell_fall}} {
                set edge [string range $table 5 end]
                set figures [regexp -all -inline {[-+0-9.eE]+} $values]
                if {![dict exists $timing $edge]} {
                    dict set timing $edge {{} {}}
                }
                set position [expr {$complex eq "values" ? 1 : 0}]
                dict set timing $edge [lreplace [dict get $timing $edge] $position $position $figures]
            }
        }
    }
    if {[llength $groups]} {
        error "clock_tree_paths.tcl: $file ends inside a group"
    }
    if {[dict size $found] && $time_unit ne "1ns"} {
        error "clock_tree_paths.tcl: $file is in time unit '$time_unit', not 1ns"
    }
    return $found
}

# Value of a one-dimensional table at x, linear between its points and beyond its ends, as
# the timer reads it
proc table_value {table x} {
    lassign $table index values
    if {[llength $index] < 2} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set low 0} {$low < $last && $x > [lindex $index [expr {$low + 1}]]} {incr low} {}
    set x0 [lindex $index $low]
    set x1 [lindex $index [expr {$low + 1}]]
    set y0 [lindex $values $low]
    set y1 [lindex $values [expr {$low + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

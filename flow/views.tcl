# Hand-off views of the finished level: one corner's Liberty, or one mode's SDC
# Each Liberty file comes from a session with its corner alone, since with several corners
# loaded every view gets the slow clock-to-output.
set_thread_count $::env(NUM_THREADS)
set corner $::env(VIEW_CORNER)
set libs [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) typ $::env(TYP_LIB_FILES)]
foreach lib [dict get $libs $corner] {
    read_liberty $lib
}
read_db $::env(LEVEL_DIR)/final.odb
read_spef $::env(LEVEL_DIR)/final_$corner.spef
report_parasitic_annotation

set design $::env(DESIGN)
set handoff $::env(LEVEL_DIR)/handoff
file mkdir $handoff
set ::clock_tree_built 1

# Constraints of the mode, with every object resolved
if {$::env(VIEW_KIND) eq "sdc"} {
    read_sdc $::env(SDC_FILE)
    write_sdc -no_timestamp $handoff/${design}_$::env(SIGNOFF_MODE).sdc
    exit
}

# Timing model and abstract
# The model leaves out the ports' drivers and loads and the divided clocks, as the
# partition's own constraints do under timing_view. write_timing_model counts a driving cell
# into every arc of the view. It also counts the SDC's output load into every
# clock-to-output arc, on top of the load that the integrator's net puts on the pin
# (0.019 ns on bl_out_c[4] of the stripe at the fast corner). It gives no arc at all to a
# register on a clock generated inside the block. Without the generated clocks those
# registers are timed from clk_core through their gates, whose edges are clk_core edges.
set ::timing_view 1
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_load sdc_set_load
proc set_load {args} {}
rename create_generated_clock {}
proc create_generated_clock {args} {}
set block_derates {}
rename set_timing_derate sdc_timing_derate
proc set_timing_derate {args} {
    lappend ::block_derates $args
    sdc_timing_derate {*}$args
}
read_sdc $::env(SDC_FILE)
rename set_timing_derate {}
rename sdc_timing_derate set_timing_derate
rename set_load {}
rename sdc_set_load set_load
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        error "views.tcl: generated clock [get_name $clock] left in the timing view"
    }
}

# Derates stay out of the delay arcs, which the integrator derates as cell delays. They go
# into the input checks below, which no integrator derates.
unset_timing_derate

# Clock pins, each with one clock
set clock_pins {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} {
        error "views.tcl: clock [get_name $clock] does not come from one port"
    }
    set pin [get_full_name [lindex $sources 0]]
    if {[dict exists $clock_pins $pin]} {
        error "views.tcl: port $pin carries two clocks"
    }
    dict set clock_pins $pin [get_name $clock]
}

# Clock transitions of the tables
# write_timing_model times every arc from an ideal edge at the clock pin, while the
# integrator's tree brings the pin a slewed one. On the stripe at the fast corner, the
# slewed edge of the top (0.063 ns) comes out 0.025 ns later at bl_out_c[4] than the
# ideal one. Each arc that starts at a clock edge, and each clock tree path, is therefore
# a table of the clock pin's transition, from one model a transition. The values bracket
# the slews at the stripes' clock pins in the top (0.06 to 0.16 ns), and the arrivals are
# linear in the transition to within 0.001 ns between them.
set clock_slews {0.02 0.05 0.08 0.11 0.15 0.20 0.30}

source $::env(FLOW_DIR)/clock_tree_paths.tcl
set block_trees {}
foreach lib [dict get $libs $corner] {
    set block_trees [dict merge $block_trees [liberty_clock_tree_paths $lib]]
}

# Matching brace of the group that opens at index start
proc group_end {text start} {
    set depth 0
    for {set index $start} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" {incr depth}
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return $index
                }
            }
        }
    }
    error "views.tcl: unclosed group in the view"
}

# Start and end of every timing group
proc timing_groups {text} {
    set found {}
    foreach match [regexp -all -indices -inline {timing\s*\(\s*\)\s*\{} $text] {
        lappend found [list [lindex $match 0] [group_end $text [lindex $match 1]]]
    }
    return $found
}

# Clock source of a path tag: clock and edge
set clock_tag {^\d+ \S+ [v^](?:min|max) (\S+) ([v^])}

proc edge_name {mark} {
    return [expr {$mark eq "^" ? "rise" : "fall"}]
}

# Early and late clock-to-output of every output, the way write_timing_model takes the late
# one: the arrival at the port after the clock edge, on the edge that launched it
proc output_delays {} {
    set delays {}
    foreach port [get_ports -filter "direction == output" *] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::find_pin $name] vertices] 0]
        foreach edge {rise fall} {
            foreach bound {min max} {
                set paths [$vertex path_iterator $edge $bound]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp $::clock_tag [$path tag] -> clock clock_edge]} {
                        continue
                    }
                    set clock_edge [edge_name $clock_edge]
                    set delay [expr {([$path arrival] - [[sta::find_clock $clock] time $clock_edge]) * 1e9}]
                    set key [list $name $clock $clock_edge $edge $bound]
                    if {[dict exists $delays {*}$key]} {
                        set known [dict get $delays {*}$key]
                        set delay [expr {$bound eq "min" ? min($delay, $known) : max($delay, $known)}]
                    }
                    dict set delays {*}$key $delay
                }
                $paths finish
            }
        }
    }
    return $delays
}

proc is_sink {pin} {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
        return 0
    }
    set edges [$vertex out_edge_iterator]
    set found 0
    while {[$edges has_next]} {
        if {[[$edges next] role] in {{Reg Clk to Q} {Latch En to Q}}} {
            set found 1
        }
    }
    $edges finish
    return $found
}

# Earliest and latest sink: clock, sense, sink edge and bound to the delay and the sink
# A sink is a clock pin that launches data: a register, a latch, an SRAM port, or a placed
# block with its own tree from its view added at the slew that its pin sees. A clock gate
# is no sink, since its clock runs on.
proc tree_bounds {} {
    set bounds {}
    foreach pin [get_pins -hierarchical -filter "direction == input" *] {
        if {![is_sink $pin]} {
            continue
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set port [get_property $pin lib_pin_name]
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            foreach bound {min max} {
                set tree 0.0
                if {[dict exists $::block_trees $cell $port]} {
                    if {![dict exists $::block_trees $cell $port positive_unate $bound $edge]} {
                        error "views.tcl: the view of $cell lacks the $bound clock tree path of $port, $edge"
                    }
                    set slew [expr {[get_property $pin slew_${bound}_$edge] * 1.0}]
                    set tree [table_value [dict get $::block_trees $cell $port positive_unate $bound $edge] $slew]
                }
                set paths [$vertex path_iterator $edge $bound]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {\(clock prop\)} [$path tag]]
                        || ![regexp $::clock_tag [$path tag] -> clock clock_edge]} {
                        continue
                    }
                    set clock_edge [edge_name $clock_edge]
                    set sense [expr {$clock_edge eq $edge ? "positive_unate" : "negative_unate"}]
                    set edge_time [[sta::find_clock $clock] time $clock_edge]
                    set delay [expr {([$path arrival] - $edge_time) * 1e9 + $tree}]
                    set key [list $clock $sense $edge $bound]
                    if {[dict exists $bounds $key]} {
                        set known [lindex [dict get $bounds $key] 0]
                        if {$bound eq "min" ? $delay >= $known : $delay <= $known} {
                            continue
                        }
                    }
                    dict set bounds $key [list $delay [get_full_name $pin] $tree]
                }
                $paths finish
            }
        }
    }
    return $bounds
}

proc numbers {text} {
    return [regexp -all -inline {[-+0-9.eE]+} $text]
}

# Late clock-to-output under load
# write_timing_model builds each table from the driving cell's own table and adds the
# block's wire to the port as it is at no load. The wire's resistance into the integrator's
# load is lost, and the late arcs of the scan outputs, whose small buffers sit far from
# their ports, read up to 0.029 ns early at the top's lockup latches (fast corner). The late
# tables are therefore measured with each table load, less the pin's own capacitance, on
# the port and the block's parasitics in place, and the slews at the port likewise. The
# early twin keeps the tool's tables.
proc output_load_indices {text} {
    set found {}
    foreach {match name} [regexp -all -indices -inline {pin\("([^"]*)"\)\s*\{} $text] {
        set name [string range $text {*}$name]
        set rest [string range $text [expr {[lindex $match 1] + 1}] end]
        if {![regexp {^\s*direction\s*:\s*output;\s*capacitance\s*:\s*([-0-9.eE]+);} $rest -> load]} {
            continue
        }
        if {![regexp {^[^\}]*?timing_type\s*:\s*(?:rising|falling)_edge;[^\}]*?cell_\w+\(\w+\)\s*\{\s*index_1\("([^"]*)"\)} \
                $rest -> index]} {
            continue
        }
        dict set found $name [list $load [numbers $index]]
    }
    return $found
}

proc loaded_outputs {indices} {
    if {![dict size $indices]} {
        error "views.tcl: no clock-to-output arc to measure under load"
    }
    set points [lsort -unique [lmap {name entry} $indices {llength [lindex $entry 1]}]]
    if {[llength $points] != 1} {
        error "views.tcl: the outputs' load tables differ in length"
    }
    set by_slew [lmap slew $::clock_slews {dict create}]
    for {set point 0} {$point < $points} {incr point} {
        dict for {name entry} $indices {
            lassign $entry pin_load index
            set_load -pin_load [expr {max([lindex $index $point] - $pin_load, 0.0)}] [get_ports $name]
        }
        read_spef $::env(LEVEL_DIR)/final_$::corner.spef
        set slew_index 0
        foreach slew $::clock_slews {
            set_input_transition $slew [get_ports [dict keys $::clock_pins]]
            sta::find_timing
            set found [lindex $by_slew $slew_index]
            dict for {name entry} $indices {
                set pin [sta::find_pin $name]
                dict set found $name index [lindex $entry 1]
                foreach edge {rise fall} {
                    dict set found $name slew $edge $point [expr {[get_property $pin slew_max_$edge] * 1.0}]
                }
            }
            dict for {name clocks} [output_delays] {
                dict for {clock clock_edges} $clocks {
                    dict for {clock_edge edges} $clock_edges {
                        dict for {edge bounds} $edges {
                            if {[dict exists $bounds max]} {
                                dict set found $name $clock $clock_edge $edge max $point [dict get $bounds max]
                            }
                        }
                    }
                }
            }
            lset by_slew $slew_index $found
            incr slew_index
        }
    }
    set_load -pin_load 0.0 [get_ports [dict keys $indices]]
    read_spef $::env(LEVEL_DIR)/final_$::corner.spef
    return $by_slew
}

# One model a clock transition
# The tool's own clock tree path groups are dropped, since the paths are written again from
# every sink below: the tool ranks the sinks with the own tree of a block placed in the
# level, but writes only the arrival at the block's clock pin, and it has no option to do
# otherwise.
set models {}
set delays_by_slew {}
set bounds_by_slew {}
set model_file $handoff/${design}_${corner}_model.lib
foreach slew $clock_slews {
    set_input_transition $slew [get_ports [dict keys $clock_pins]]
    write_timing_model -library_name ${design}_$corner -cell_name $design $model_file
    set handle [open $model_file]
    set text [read $handle]
    close $handle
    file delete $model_file
    foreach group [lreverse [timing_groups $text]] {
        lassign $group start end
        if {[string match *_clock_tree_path* [string range $text $start $end]]} {
            set line_start [expr {[string last "\n" $text $start] + 1}]
            set line_end [string first "\n" $text $end]
            set text [string replace $text $line_start $line_end]
        }
    }
    lappend models $text
    sta::find_timing
    lappend delays_by_slew [output_delays]
    set bounds [tree_bounds]
    lappend bounds_by_slew $bounds
    dict for {key value} $bounds {
        lassign $key clock sense edge bound
        lassign $value delay sink tree
        set own [expr {$tree != 0.0 ? [format " with its own tree of %.5f ns" $tree] : ""}]
        puts [format "clock tree path %s %s %s %s at %.2f ns: %.5f ns, %s%s" $clock $sense $bound $edge \
            $slew $delay $sink $own]
    }
}

# Input checks
# write_timing_model takes each input at an ideal data edge and without the block's derates,
# so an integrator read setup at the stripe's inputs up to 0.18 ns and hold up to 0.09 ns
# better than flat timing (fast corner). Each setup and hold arc is therefore measured again
# here, from the slack at the input port with the derates on and no uncertainty, as a table
# of the clock pin's and the input's transition. The port's input delay comes from the SDC
# with a reference pin and cannot be replaced, so the check is taken from the required time
# at the port (the arrival and the slack), against the clock edge at the clock pin.
# The data transitions reach the 0.85 ns that a band register gives u_stripe3/cfg_rate_gain[1]
# at the slow corner, since the timer extrapolates beyond the table. Between its points the
# timer interpolates, and with a point at 1.0 and the next at 1.5 ns the view read setup at
# u_stripe3/scan_in[1] (1.28 ns at the slow corner, from the top's scan_in[6] buffer)
# 0.0094 ns better than flat timing. Points at 0.05 and 1.25 ns bring that to 0.0041 ns.
set data_slews {0.0 0.05 0.10 0.20 0.40 0.70 1.00 1.25 1.50}
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {![dict exists $clock_pins $name]} {
        lappend data_inputs $name
    }
}
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]

# Check at each data input, edge and check: setup as the period less the required time,
# hold as the hold required time
proc input_checks {} {
    set found {}
    foreach name $::data_inputs {
        set pin [sta::find_pin $name]
        foreach edge {rise fall} {
            foreach check {setup hold} bound {max min} {
                set slack [get_property $pin slack_${bound}_$edge]
                set arrival [get_property $pin arrival_${bound}_$edge]
                if {![string is double -strict $slack] || abs($slack) > 1e6
                    || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
                    continue
                }
                set required [expr {$check eq "setup" ? $arrival + $slack : $arrival - $slack}]
                dict set found $name $check $edge [expr {$check eq "setup" ? $::check_period - $required : $required}]
            }
        }
    }
    return $found
}

# The period below is the one clock's. A level with several clocks (the top, with clk_mem)
# keeps the tool's input checks, as tables of the clock transition alone.
set check_clocks [lsort -unique [dict values $clock_pins]]
set measure_checks [expr {[llength $check_clocks] == 1}]
if {!$measure_checks} {
    puts "input checks from write_timing_model, since the level has clocks [join $check_clocks {, }]"
    set check_clocks [lindex $check_clocks 0]
}
set check_period [get_property [get_clocks $check_clocks] period]
set plain_checks {}
set derated_checks {}
foreach slew [expr {$measure_checks ? $clock_slews : {}}] {
    set_input_transition $slew [get_ports [dict keys $clock_pins]]
    set_input_transition 0.0 [get_ports $data_inputs]
    lappend plain_checks [input_checks]
}
foreach derate $block_derates {
    set_timing_derate {*}$derate
}
foreach slew [expr {$measure_checks ? $clock_slews : {}}] {
    set_input_transition $slew [get_ports [dict keys $clock_pins]]
    set by_data {}
    foreach data_slew $data_slews {
        set_input_transition $data_slew [get_ports $data_inputs]
        lappend by_data [input_checks]
    }
    lappend derated_checks $by_data
}
set data_axis [join [lmap slew $data_slews {format %.5f $slew}] ", "]

# Outputs under load, without derates
# A set_load on a port drops the net's parasitics in the timer, so the SPEF is read again
# after each load.
unset_timing_derate
set loaded_by_slew [loaded_outputs [output_load_indices [lindex $models 0]]]

# Input check table of one pin, check and edge, across both transitions
# The tool's own figure, without derates and at an ideal data edge, must match the timer's
# reading to 1 ps, since the new table stands in for it.
proc input_check_table {name pin check edge rows indent} {
    set lines {}
    foreach slew $::clock_slews row $rows plain $::plain_checks by_data $::derated_checks {
        if {![dict exists $plain $pin $check $edge]} {
            error "views.tcl: the timer gives no $check check of $pin, $edge, at $slew ns"
        }
        set tool [lindex [numbers $row] 0]
        set timer [dict get $plain $pin $check $edge]
        if {abs($tool - $timer) > 0.001} {
            error [format "views.tcl: write_timing_model gives a %s check of %.5f ns at %s, %s, the timer %.5f ns" \
                $check $tool $pin $edge $timer]
        }
        set values {}
        foreach measured $by_data data_slew $::data_slews {
            if {![dict exists $measured $pin $check $edge]} {
                error "views.tcl: the timer gives no derated $check check of $pin, $edge, at $slew and $data_slew ns"
            }
            lappend values [format %.5f [dict get $measured $pin $check $edge]]
        }
        lappend lines [join $values ","]
    }
    set text "$name\(clock_and_data_transition\) \{\n$indent  index_1(\"$::slew_axis\");\n"
    append text "$indent  index_2(\"$::data_axis\");\n$indent  values(\"[join $lines "\", \\\n$indent         \""]\");\n$indent\}"
    return $text
}

# Tables of the clock transition
# Every model must have the same arcs in the same form, and the same figures outside the
# tables of arcs from a clock pin.
set base [lindex $models 0]
set groups_by_model [lmap text $models {timing_groups $text}]
set groups [lindex $groups_by_model 0]
foreach model_groups [lrange $groups_by_model 1 end] {
    if {[llength $model_groups] != [llength $groups]} {
        error "views.tcl: the models of two clock transitions have different arcs"
    }
}
set table_pattern {(\w+)\((\w+)\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\);\s*\}}
set slew_axis [join [lmap slew $clock_slews {format %.5f $slew}] ", "]
set pin_starts {}
foreach {match name} [regexp -all -indices -inline {pin\("([^"]*)"\)\s*\{} $base] {
    lappend pin_starts [list [lindex $match 1] [string range $base {*}$name]]
}

proc tables_of {text} {
    set found {}
    foreach {span name template index values} [regexp -all -indices -inline $::table_pattern $text] {
        lappend found [list $span [string range $text {*}$name] [string range $text {*}$template] \
            [string range $text {*}$index] [string range $text {*}$values]]
    }
    return $found
}

proc without_tables {text} {
    regsub -all $::table_pattern $text {TABLE} text
    return $text
}

proc insert_at {text index insertion} {
    return "[string range $text 0 [expr {$index - 1}]]$insertion[string range $text $index end]"
}

# Value of one of the tool's tables at a load
proc load_value {index values load} {
    set figures [numbers $values]
    if {$index eq ""} {
        return [lindex $figures 0]
    }
    return [table_value [list [numbers $index] $figures] $load]
}

# One table across the clock transitions, each row less its shift
proc merged_table {name template index rows shifts indent} {
    set lines {}
    foreach row $rows shift $shifts {
        lappend lines [join [lmap value [numbers $row] {format %.5f [expr {$value - $shift}]}] ","]
    }
    if {$template eq "scalar"} {
        set new [expr {[string match *_constraint $name] ? "clock_transition_check" : "clock_transition"}]
        return "$name\($new\) \{\n$indent  index_1(\"$::slew_axis\");\n$indent  values(\"[join $lines {, }]\");\n$indent\}"
    }
    dict set ::load_templates $template $index
    set text "$name\(clock_transition_$template\) \{\n$indent  index_1(\"$::slew_axis\");\n"
    append text "$indent  index_2(\"$index\");\n$indent  values(\"[join $lines "\", \\\n$indent         \""]\");\n$indent\}"
    return $text
}

# Late table of a clock-to-output arc from the loaded measurements
proc loaded_rows {output clock clock_edge name index} {
    if {[regexp {^cell_(rise|fall)$} $name -> edge]} {
        set key [list $output $clock $clock_edge $edge max]
    } elseif {[regexp {^(rise|fall)_transition$} $name -> edge]} {
        set key [list $output slew $edge]
    } else {
        error "views.tcl: table $name in a clock-to-output arc of $output"
    }
    set rows {}
    foreach loaded $::loaded_by_slew slew $::clock_slews {
        if {![dict exists $loaded $output index] || [dict get $loaded $output index] ne [numbers $index]} {
            error "views.tcl: $output was measured at loads other than its table's"
        }
        if {![dict exists $loaded {*}$key]} {
            error "views.tcl: the timer gives no $edge $name at $output under load at $slew ns"
        }
        set values [dict get $loaded {*}$key]
        lappend rows [join [lmap point [lsort -integer [dict keys $values]] {dict get $values $point}] ", "]
    }
    return $rows
}

# Early copy of the clock-to-output arcs
# write_timing_model writes the latest arrival at each output, from the timer's late
# reading, which takes every pin at the top of its capacitance range. An integrator's hold
# check then read the stripe's outputs 0.032 ns late at the fast corner. Each such arc
# therefore gets an early twin: the tool's tables less the difference between the timer's
# late and early arrival at the port. The timer keeps only the first of two plain arcs
# between one pair of pins, so the twins carry opposite conditions on the clock pin, which
# is never constant. Both then stay, and the timer takes the earlier for hold and the later
# for setup.
set load_templates {}
set merged $base
for {set group_index [expr {[llength $groups] - 1}]} {$group_index >= 0} {incr group_index -1} {
    lassign [lindex $groups $group_index] start end
    set texts {}
    foreach text $models model_groups $groups_by_model {
        lappend texts [string range $text {*}[lindex $model_groups $group_index]]
    }
    set first [lindex $texts 0]
    if {![regexp {related_pin\s*:\s*"([^"]*)"} $first -> related] || ![dict exists $clock_pins $related]} {
        foreach text $texts {
            if {$text ne $first} {
                error "views.tcl: an arc that no clock pin starts changes with the clock transition"
            }
        }
        continue
    }
    foreach text $texts {
        if {[without_tables $text] ne [without_tables $first]} {
            error "views.tcl: an arc from $related changes its form with the clock transition"
        }
    }
    regexp {timing_type\s*:\s*(\w+)} $first -> type
    set tables [lmap text $texts {tables_of $text}]
    set line_start [expr {[string last "\n" $base $start] + 1}]
    set indent [string range $base $line_start [expr {$start - 1}]]
    set table_indent "$indent  "

    # Pin of the arc, and for a clock-to-output arc its capacitance
    set launching [expr {$type in {rising_edge falling_edge}}]
    set checking [regexp {^(setup|hold)_(?:rising|falling)$} $type -> check]
    set output ""
    foreach entry $pin_starts {
        if {[lindex $entry 0] > $start} {
            break
        }
        lassign $entry pin_open output
    }
    if {$output eq ""
        || ![regexp {capacitance\s*:\s*([-0-9.eE]+)} [string range $base $pin_open $start] -> pin_load]} {
        error "views.tcl: no pin and capacitance ahead of an arc from $related"
    }
    if {$checking && $measure_checks && $type ni {setup_rising hold_rising}} {
        error "views.tcl: $type arc of $output, whose check is measured from rising edges alone"
    }
    if {$launching} {
        set clock [dict get $clock_pins $related]
        set clock_edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
    }

    set late $first
    set early $first
    set first_tables [lindex $tables 0]
    for {set table_index [expr {[llength $first_tables] - 1}]} {$table_index >= 0} {incr table_index -1} {
        lassign [lindex $first_tables $table_index] span name template index
        set rows [lmap model_tables $tables {lindex $model_tables $table_index 4}]
        set zeros [lmap row $rows {expr 0.0}]
        if {$checking && $measure_checks} {
            if {![regexp {^(rise|fall)_constraint$} $name -> edge]} {
                error "views.tcl: table $name in a $check arc of $output"
            }
            set late [string replace $late {*}$span [input_check_table $name $output $check $edge $rows $table_indent]]
            continue
        }
        if {!$launching} {
            set late [string replace $late {*}$span [merged_table $name $template $index $rows $zeros $table_indent]]
            continue
        }
        set loaded [loaded_rows $output $clock $clock_edge $name $index]
        set gain 0.0
        foreach row $rows measured $loaded {
            foreach tool [numbers $row] value [numbers $measured] {
                set gain [expr {max($gain, $value - $tool)}]
            }
        }
        puts [format "late %s of %s under load: up to %.5f ns above the tool's table" $name $output $gain]
        set late [string replace $late {*}$span [merged_table $name $template $index $loaded $zeros $table_indent]]
        set shifts $zeros
        if {[regexp {^cell_(rise|fall)$} $name -> edge]} {
            set shifts {}
            foreach row $rows slew $clock_slews delays $delays_by_slew {
                set key [list $output $clock $clock_edge $edge]
                if {![dict exists $delays {*}$key min] || ![dict exists $delays {*}$key max]} {
                    error "views.tcl: the timer gives no $edge arrival at $output from $clock"
                }
                set late_delay [dict get $delays {*}$key max]
                set tool_delay [load_value $index $row $pin_load]
                if {abs($tool_delay - $late_delay) > 0.001} {
                    error [format "views.tcl: write_timing_model gives %s %s %.5f ns at %.2f ns, the timer %.5f ns" \
                        $output $edge $tool_delay $slew $late_delay]
                }
                lappend shifts [expr {$late_delay - [dict get $delays {*}$key min]}]
            }
        }
        set early [string replace $early {*}$span [merged_table $name $template $index $rows $shifts $table_indent]]
    }
    if {$launching} {
        regsub {(timing_type\s*:\s*\w+;)} $late "\\1\n${table_indent}when : \"$related\";" late
        regsub {(timing_type\s*:\s*\w+;)} $early "\\1\n${table_indent}when : \"!$related\";" early
        set late "$late\n$indent$early"
    }
    set merged [string replace $merged $start $end $late]
}

# Templates of the new tables, ahead of the first type or cell group
set templates "  lu_table_template(clock_transition) \{\n    variable_1 : input_net_transition;\n"
append templates "    index_1(\"$slew_axis\");\n  \}\n"
append templates "  lu_table_template(clock_transition_check) \{\n    variable_1 : related_pin_transition;\n"
append templates "    index_1(\"$slew_axis\");\n  \}\n"
append templates "  lu_table_template(clock_and_data_transition) \{\n    variable_1 : related_pin_transition;\n"
append templates "    variable_2 : constrained_pin_transition;\n    index_1(\"$slew_axis\");\n"
append templates "    index_2(\"$data_axis\");\n  \}\n"
dict for {template index} $load_templates {
    append templates "  lu_table_template(clock_transition_$template) \{\n    variable_1 : input_net_transition;\n"
    append templates "    variable_2 : total_output_net_capacitance;\n    index_1(\"$slew_axis\");\n"
    append templates "    index_2(\"$index\");\n  \}\n"
}
if {![regexp -indices {\n  (?:type|cell)\s*\(} $merged found]} {
    error "views.tcl: no type or cell group in the model"
}
set merged [insert_at $merged [expr {[lindex $found 0] + 1}] $templates]

# Clock tree path groups, one clock pin at a time
dict for {pin name} $clock_pins {
    if {![regexp -indices [format {\n\s*pin\("%s"\)\s*\{} $pin] $merged found]} {
        error "views.tcl: no pin $pin in the model"
    }
    set pin_start [string first "\{" $merged [lindex $found 0]]
    set pin_end [group_end $merged $pin_start]
    set closing [expr {[string last "\n" $merged $pin_end] + 1}]
    set groups_text ""
    foreach bound {min max} {
        foreach sense {positive_unate negative_unate} {
            set tables ""
            foreach edge {rise fall} {
                set key [list $name $sense $edge $bound]
                set present [lmap bounds $bounds_by_slew {dict exists $bounds $key}]
                if {0 ni $present} {
                    set values [lmap bounds $bounds_by_slew {format %.5f [lindex [dict get $bounds $key] 0]}]
                    append tables "        cell_${edge}(clock_transition) \{\n"
                    append tables "          index_1(\"$slew_axis\");\n"
                    append tables "          values(\"[join $values {, }]\");\n"
                    append tables "        \}\n"
                } elseif {1 in $present} {
                    error "views.tcl: $name has a $sense $bound $edge sink at some clock transitions only"
                }
            }
            if {$tables ne ""} {
                append groups_text "      timing() \{\n"
                append groups_text "        timing_sense : $sense;\n"
                append groups_text "        timing_type : ${bound}_clock_tree_path;\n"
                append groups_text "$tables      \}\n"
            }
        }
    }
    set merged [insert_at $merged $closing $groups_text]
}

# Pin capacitance as a range
# The tool writes each pin's load from the late reading, with every pin inside at the top
# of its capacitance range. The early reading takes the bottom, as flat timing does: 0.0194
# against 0.0230 pF on the stripe's clk_core at the fast corner.
set scene [sta::cmd_scene]
set pin_groups {}
foreach {match indent name} [regexp -all -indices -inline \
        {\n(\s*)pin\("([^"]*)"\)\s*\{[^\{\}]*?\n\s*capacitance\s*:\s*[-0-9.eE]+;} $merged] {
    set pin_groups [linsert $pin_groups 0 [list $match $indent $name]]
}
foreach group $pin_groups {
    lassign $group match indent name
    set name [string range $merged {*}$name]
    set indent [string range $merged {*}$indent]
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "views.tcl: no net on port $name"
    }
    set net [get_nets [[$term getNet] getName]]
    if {[llength $net] != 1} {
        error "views.tcl: the net of port $name is not found by its name"
    }
    set loads [lmap bound {min max} {format %.4f [expr {[$net capacitance $scene $bound] * 1e12}]}]
    set ranges ""
    foreach edge {rise fall} {
        append ranges "\n$indent  ${edge}_capacitance_range([join $loads {, }]);"
    }
    set merged [insert_at $merged [expr {[lindex $match 1] + 1}] $ranges]
}

set view $handoff/${design}_$corner.lib
set handle [open $view w]
puts -nonewline $handle $merged
close $handle

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
}

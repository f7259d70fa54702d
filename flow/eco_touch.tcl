# Hold at the fast corner on the extraction of the trim step's result
# The hold step leaves 0.05 ns on its own extraction, but the rules and trim steps
# route over a thousand nets again. On the 2.2 top flat timing then read -0.004 ns
# from u_stream_in/wr_data[43] (clk_div4) into u_mem_sched/write_words[1703]
# (clk_div2), a direct wire that the hold step had seen at 0.05 ns or more, and a
# session like this one read the same on the final extraction. Each hold endpoint
# still under 0.05 ns gets a sg13g2_dlygate4sd1_1 (about 0.1 ns here and 0.3 ns at
# the slow corner) in front of it, unless the trim step left it under 0.5 ns of
# setup, for up to three rounds.
set tight {}
set file [open $reports/eco_trim_setup_tight.txt]
foreach name [split [string trim [read $file]] "\n"] {
    dict set tight $name 1
}
close $file
set touch_count 0
set left {}
set dbu [$block getDbUnitsPerMicron]
for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -slack_max 0.05 -group_path_count 1000 \
            -endpoint_path_count 1] {
        if {[$end check_role] ne "hold" || ![llength [get_cells -quiet -of_objects [$end pin]]]} {
            continue
        }
        set name [get_full_name [$end pin]]
        if {[dict exists $tight $name]} {
            dict set left $name [format %.4f [expr {[$end slack] * 1e9}]]
            continue
        }
        lappend pins [$end pin]
    }
    if {![llength $pins]} {
        break
    }
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects $pin] -load_pins $pin \
            -location $location -buffer_name touch_hold$touch_count -net_name touch_hold_net$touch_count
        incr touch_count
    }
}
set file [open $reports/eco_touch_left.txt w]
dict for {name slack} $left {
    puts $file "$name $slack"
}
close $file
utl::info FLW 98 "$touch_count delay cells in front of hold endpoints under 0.05 ns,\
    [dict size $left] endpoints left for their setup"
report_worst_slack -min

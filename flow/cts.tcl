# Clock trees, built with the slow corner alone, and the gated branches balanced by hand
set stage_input place
source $::env(FLOW_DIR)/load_corner.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports {scan_en test_mode}]

# Clock nets
# The clock ports and the output of every root gate get a tree of their own. The builder's
# own balancing across gates is left out: it read the divided clock's latency from the
# generated clock and put 51 delay buffers, 5.4 ns, in front of the clk_div2 gate.
set clock_nets {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {clk_core clk_mem} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
        lappend clock_nets [[$bterm getNet] getName]
    }
}
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
foreach gate $gates {
    lappend clock_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]]
}

# Clock trees
# Leaves are clustered by eight, because the kit's fanout limit of 8 binds clock nets too.
clock_tree_synthesis -clk_nets $clock_nets -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 -distance_between_buffers 200 -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -repair_clock_nets -apply_ndr none
detailed_placement

# Cloned gates
# At the top the builder cloned a root gate with 72 of its registers and left the clone's
# clock pin open. The clone takes the clock of its original, and the root buffer below
# takes its registers in clusters of their own.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [[$inst findITerm CLK] getNet] ne "NULL"} {
        continue
    }
    if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name]} {
        continue
    }
    [$inst findITerm CLK] connect [[[$block findInst $original_name] findITerm CLK] getNet]
    utl::info FLW 32 "clock gate [$inst getName] clocked as $original_name"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$inst findITerm CLK] getNet] eq "NULL"} {
        utl::error FLW 31 "clock gate [$inst getName] has no clock"
    }
}
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Delay buffers of the builder
# Its own balancing still runs between the register and macro halves of a net, and at the
# top it delayed the partitions' clock pins and every root gate by 1.5 ns. The stage
# balances the branches below instead.
set builder_delays {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
        lappend builder_delays [$inst getName]
    }
}
if {[llength $builder_delays]} {
    remove_buffers {*}$builder_delays
    utl::info FLW 33 "[llength $builder_delays] delay buffers of the builder removed"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Root buffers
# Each root gate drives a strong buffer beside it, which drives the tops of its trees. The
# gate's own drive took 0.8 ns to reach the trees of the far bank macros and registers.
set root_count 0
foreach gate $gates {
    set gclk [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
    set location [lmap value [[$block findInst [get_full_name $gate]] getLocation] {expr {$value / $dbu}}]
    set loads [get_pins -of_objects $gclk -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_16 -net $gclk -load_pins $loads -location $location \
        -buffer_name clock_root_$root_count -net_name clock_root_net_$root_count
    incr root_count
}

# Registers that hang on a root buffer without a tree get a buffer for every eight of them
set cluster_count 0
foreach gate $gates {
    set gclk [[[$block findInst [get_full_name $gate]] findITerm GCLK] getNet]
    foreach root_iterm [$gclk getITerms] {
        if {[$root_iterm isOutputSignal]} {
            continue
        }
        set root_net [[[$root_iterm getInst] findITerm X] getNet]
        set sinks {}
        foreach iterm [$root_net getITerms] {
            if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                lappend sinks [list {*}[[$iterm getInst] getLocation] [pin_name $iterm]]
            }
        }
        set sinks [lsort -integer -index 0 [lsort -integer -index 1 $sinks]]
        for {set first 0} {$first < [llength $sinks]} {incr first 8} {
            set group [lrange $sinks $first [expr {$first + 7}]]
            set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group] / $dbu}]
            set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group] / $dbu}]
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$root_net getName]] \
                -load_pins [get_pins [lmap sink $group {lindex $sink 2}]] -location [list $x $y] \
                -buffer_name clock_cluster_$cluster_count -net_name clock_cluster_net_$cluster_count
            incr cluster_count
        }
    }
}
detailed_placement

# Balance of the gated branches
# Each root gate's registers should arrive with the registers on the ungated clk_core tree,
# or where there are none, with the latest gated branch. A partition's clock pin counts
# with the partition's own latency (PARTITION_LATENCY). The shortfall of each branch is
# made up with buffers in front of its gate.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

proc mean_arrival {net_name} {
    set total 0.0
    set count 0
    set net [[ord::get_db_block] findNet $net_name]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$master eq "sg13g2_slgcp_1"} {
            continue
        }
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
            set arrival [get_property [get_pins $pin_name] arrival_max_rise]
            if {$master eq "jyc_stripe"} {
                set arrival [expr {$arrival + $::env(PARTITION_LATENCY)}]
            }
            set total [expr {$total + $arrival}]
            incr count
        } elseif {[string match sg13g2_buf_* $master] && [[$inst findITerm X] getNet] ne "NULL"} {
            set below [mean_arrival [[[$inst findITerm X] getNet] getName]]
            set total [expr {$total + [lindex $below 0] * [lindex $below 1]}]
            incr count [lindex $below 1]
        }
    }
    return [list [expr {$count ? $total / $count : 0.0}] $count]
}

# A partition's latency is the middle of the clock tree paths that its slow view gives
set ::env(PARTITION_LATENCY) 0.0
if {[info exists ::env(PARTITION_VIEW)]} {
    set file [open $::env(PARTITION_VIEW)]
    set view [read $file]
    close $file
    set paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view]
    if {[llength $paths] != 4} {
        utl::error FLW 30 "no clock tree paths in $::env(PARTITION_VIEW)"
    }
    set ::env(PARTITION_LATENCY) [expr {([lindex $paths 1] + [lindex $paths 3]) / 2.0}]
    puts "clock balance: partition latency [format %.3f $::env(PARTITION_LATENCY)] ns"
}
# Branches: the children of each root buffer, and the halves into which the builder
# split the clk_core tree, found below the single-load buffers after the port
proc branch_pins {net} {
    set iterms {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || ([[$iterm getMTerm] getSigType] eq "CLOCK" && ![$iterm isOutputSignal])} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc branch_arrival {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return [mean_arrival [[[$inst findITerm X] getNet] getName]]
    }
    if {$master eq "sg13g2_slgcp_1"} {
        return {0.0 0}
    }
    set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    if {$master eq "jyc_stripe"} {
        set arrival [expr {$arrival + $::env(PARTITION_LATENCY)}]
    }
    return [list $arrival 1]
}

proc is_buffer {iterm} {
    return [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
}

set iterms [branch_pins [[$block findBTerm clk_core] getNet]]
while {[llength $iterms] == 1 && [is_buffer [lindex $iterms 0]]} {
    set iterms [branch_pins [[[[lindex $iterms 0] getInst] findITerm X] getNet]]
}
set branch_list $iterms
foreach gate $gates {
    set gclk [[[$block findInst [get_full_name $gate]] findITerm GCLK] getNet]
    foreach root_iterm [branch_pins $gclk] {
        if {[is_buffer $root_iterm]} {
            lappend branch_list {*}[branch_pins [[[$root_iterm getInst] findITerm X] getNet]]
        } else {
            lappend branch_list $root_iterm
        }
    }
}
set branches {}
foreach iterm $branch_list {
    set arrival [branch_arrival $iterm]
    if {[lindex $arrival 1] > 0} {
        dict set branches [pin_name $iterm] [lindex $arrival 0]
    }
}

# Target: the partitions' registers where there are partitions, else the latest branch
set partition_arrivals {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "jyc_stripe"} {
        lappend partition_arrivals [lindex [branch_arrival [$inst findITerm clk_core]] 0]
    }
}
if {[llength $partition_arrivals]} {
    set target [expr {[tcl::mathop::+ {*}$partition_arrivals] / [llength $partition_arrivals]}]
} else {
    set target [tcl::mathfunc::max {*}[dict values $branches]]
}
puts "clock balance: target mean arrival [format %.3f $target] ns"

set delay_count 0
foreach {pin_name arrival} $branches {
    set shortfall [expr {$target - $arrival}]
    set buffers [expr {int(round($shortfall / $::env(CLOCK_DELAY_STEP)))}]
    puts "clock balance: $pin_name mean [format %.3f $arrival] ns, short by [format %.3f $shortfall] ns, $buffers buffers"
    set clock_pin [get_pins $pin_name]
    set location [lmap value [[[sta::sta_to_db_pin $clock_pin] getInst] getLocation] {expr {$value / $dbu}}]
    for {set index 0} {$index < $buffers} {incr index} {
        set net [get_nets -of_objects $clock_pin]
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $clock_pin -location $location \
            -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count
        incr delay_count
    }
}
detailed_placement
estimate_parasitics -placement
foreach gate $gates {
    set gclk [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]]
    puts "clock balance: [get_full_name $gate] mean [format %.3f [lindex [mean_arrival $gclk] 0]] ns after $delay_count buffers"
}
write_db $::env(LEVEL_DIR)/cts_tree.odb

set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
report_clock_latency > $reports/cts_latency_slow.txt
report_cts -out_file $reports/cts_tree.txt

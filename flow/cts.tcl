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
# Root gates (u_cg_*) and the fine gates below them (u_fg_*) are told apart by name. A fine
# gate is a sink of its root gate's tree and gets a tree of its own, without a root buffer.
proc gate_kind {name} {
    set fine [string match *u_fg_* $name]
    if {$fine == [string match *u_cg_* $name]} {
        utl::error FLW 61 "clock gate $name is neither a root gate (u_cg_*) nor a fine gate (u_fg_*)"
    }
    return [expr {$fine ? "fine" : "root"}]
}

proc gates_of_kind {kind} {
    set found {}
    foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
        if {[gate_kind [get_full_name $gate]] eq $kind} {
            lappend found $gate
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set root_gates [gates_of_kind root]
set fine_gates [gates_of_kind fine]
foreach gate $gates {
    lappend clock_nets [[[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet] getName]
}

# Bank channel trees
# The builder clusters sinks by distance alone, so in the stripe one branch fed the
# capture registers of both bank channels, and its nets ran from one channel around the
# banks to the other (1,200 um routed for 300 um apart, 0.87 ns of slew, registers 1.6 ns
# late). The registers of each channel get a net and a tree of their own, driven by a
# buffer at the channel's south mouth that the root buffer feeds below. A fine gate's
# registers in a channel get such a buffer too, which the gate's own tree reaches.
set channel_buffers {}
set channel_feed {}
if {[info exists ::env(BANK_CHANNEL)]} {
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend banks [list [[$inst getBBox] xMin] $inst]
        }
    }
    set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
    set halo [expr {int($::env(MACRO_HALO) * $dbu)}]
    set channel_index 0
    foreach {west east} $banks {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set x_low [$west_box xMax]
        set x_high [$east_box xMin]
        set y_low [expr {min([$west_box yMin], [$east_box yMin]) - $halo}]
        foreach gate [concat $root_gates $fine_gates] {
            set fine [expr {[gate_kind [get_full_name $gate]] eq "fine"}]
            set gclk [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]
            set sinks {}
            foreach iterm [$gclk getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]} {
                    continue
                }
                set box [$inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                if {$x > $x_low && $x < $x_high && [$box yMin] >= $y_low} {
                    lappend sinks $iterm
                }
            }
            if {[llength $sinks] <= 8} {
                continue
            }
            if {$fine && [llength $sinks] == [llength [$gclk getITerms]] - 1} {
                utl::info FLW 69 "channel [expr {$x_low / $dbu}] to [expr {$x_high / $dbu}] um holds all\
                    [llength $sinks] registers of [$gclk getName], whose gate stands among them"
                continue
            }
            set channel_cell sg13g2_buf_16
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $channel_cell] clock_channel_$channel_index]
            set channel_net [odb::dbNet_create $block clock_channel_net_$channel_index]
            $channel_net setSigType CLOCK
            $buffer setLocation [expr {($x_low + $x_high) / 2}] [expr {$y_low - $halo}]
            $buffer setPlacementStatus PLACED
            foreach iterm $sinks {
                $iterm disconnect
                $iterm connect $channel_net
            }
            [$buffer findITerm A] connect $gclk
            [$buffer findITerm X] connect $channel_net
            lappend clock_nets clock_channel_net_$channel_index
            if {!$fine} {
                lappend channel_buffers $buffer
                dict set channel_feed [$buffer getName] $gclk
            }
            utl::info FLW 38 "channel [expr {$x_low / $dbu}] to [expr {$x_high / $dbu}] um: [llength $sinks]\
                registers of [$gclk getName] on clock_channel_net_$channel_index"
            incr channel_index
        }
    }
    detailed_placement
}

# Fine gates at the centre of their registers
# A fine gate's channel registers count at their channel's mouth.
foreach gate $fine_gates {
    set inst [sta::sta_to_db_inst $gate]
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set weight 1
        if {[string match clock_channel_* [$load getName]]} {
            set weight [llength [[[$load findITerm X] getNet] getITerms]]
            incr weight -1
        }
        set box [$load getBBox]
        set x_sum [expr {$x_sum + $weight * ([$box xMin] + [$box xMax]) / 2.0}]
        set y_sum [expr {$y_sum + $weight * ([$box yMin] + [$box yMax]) / 2.0}]
        incr count $weight
    }
    if {!$count} {
        utl::error FLW 62 "fine gate [$inst getName] drives no register"
    }
    set master [$inst getMaster]
    $inst setLocation [expr {int($x_sum / $count - [$master getWidth] / 2)}] \
        [expr {int($y_sum / $count - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach gate $fine_gates {
    set inst [sta::sta_to_db_inst $gate]
    lassign [$inst getLocation] x y
    utl::info FLW 63 "fine gate [$inst getName] at ([expr {$x / $dbu}], [expr {$y / $dbu}]) among\
        [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}] loads"
}

# Clock trees
# Leaves are clustered by eight, because the kit's fanout limit of 8 binds clock nets too.
# The net names go in as one string: as a Tcl list, a name with escaped brackets comes in
# braces, which the builder does not find (CTS-0056).
clock_tree_synthesis -clk_nets [join $clock_nets] -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 -distance_between_buffers 200 -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -repair_clock_nets -apply_ndr none
detailed_placement

# The channel buffers stay on their gates' outputs, wherever the builder hung them
foreach buffer $channel_buffers {
    set pin [$buffer findITerm A]
    set gclk [dict get $channel_feed [$buffer getName]]
    if {[$pin getNet] ne $gclk} {
        $pin disconnect
        $pin connect $gclk
    }
}

# Cloned gates
# At the top the builder cloned a root gate with 72 of its registers and left the clone's
# clock pin open. The clone takes the clock of its original, and the fanout step below
# gives its registers their clusters.
set cloned_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [[$inst findITerm CLK] getNet] ne "NULL"} {
        continue
    }
    if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name]} {
        continue
    }
    [$inst findITerm CLK] connect [[[$block findInst $original_name] findITerm CLK] getNet]
    lappend cloned_gates $inst
    utl::info FLW 32 "clock gate [$inst getName] clocked as $original_name"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$inst findITerm CLK] getNet] eq "NULL"} {
        utl::error FLW 31 "clock gate [$inst getName] has no clock"
    }
}
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set root_gates [gates_of_kind root]
set fine_gates [gates_of_kind fine]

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
foreach gate $root_gates {
    set gclk [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
    set location [lmap value [[sta::sta_to_db_inst $gate] getLocation] {expr {$value / $dbu}}]
    set loads [get_pins -of_objects $gclk -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_16 -net $gclk -load_pins $loads -location $location \
        -buffer_name clock_root_$root_count -net_name clock_root_net_$root_count
    incr root_count
}

# Fine trees
# The builder roots every tree in a sg13g2_buf_16 at the tree's centre, which is where a
# fine gate stands. A fine gate gets no sg13g2_buf_16 beside it, so one that the gate
# drives or that stands within 20 um of it becomes a sg13g2_buf_8. Deeper in the tree they
# stay: made sg13g2_buf_8 there too, they put the stripe's channel groups 0.2 ns later.
proc tree_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend found $inst
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

proc beside_fine_gate {gate} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set gclk [[$gate findITerm GCLK] getNet]
    set found {}
    foreach inst [tree_buffers $gclk] {
        set driven [expr {[[$inst findITerm A] getNet] eq $gclk}]
        if {$driven || [distance $inst $gate] < 20 * $dbu} {
            lappend found $inst
        }
    }
    set feed [driver_of [[$gate findITerm CLK] getNet]]
    if {$feed ne "NULL" && [distance $feed $gate] < 20 * $dbu} {
        lappend found $feed
    }
    return $found
}

set fine_master [[ord::get_db] findMaster sg13g2_buf_8]
set swapped 0
foreach gate $fine_gates {
    set gate_inst [sta::sta_to_db_inst $gate]
    set gclk [[$gate_inst findITerm GCLK] getNet]
    foreach inst [beside_fine_gate $gate_inst] {
        if {[[$inst getMaster] getName] eq "sg13g2_buf_16"} {
            $inst swapMaster $fine_master
            incr swapped
        }
    }
}
utl::info FLW 64 "[llength $fine_gates] fine gates, $swapped sg13g2_buf_16 beside them made sg13g2_buf_8"

# Channel feeds
# A channel buffer hangs on its gate's root buffer, which stands at the south edge about a
# millimetre below the channel's mouth, so a sg13g2_buf_16 is put in every 250 um of the way.
set feed_count 0
set feed_step [expr {250 * $dbu}]
foreach buffer $channel_buffers {
    set pin [$buffer findITerm A]
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {![string match clock_root_* [$driver getName]]} {
        utl::error FLW 39 "[$buffer getName] is driven by [$driver getName], not by a root buffer"
    }
    lassign [$driver getLocation] root_x root_y
    lassign [$buffer getLocation] mouth_x mouth_y
    set length [expr {abs($mouth_x - $root_x) + abs($mouth_y - $root_y)}]
    set repeaters [expr {int(ceil(double($length) / $feed_step)) - 1}]
    set load_pin [get_pins [$buffer getName]/A]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set fraction [expr {double($index) / ($repeaters + 1)}]
        set x [expr {($mouth_x + ($root_x - $mouth_x) * $fraction) / $dbu}]
        set y [expr {($mouth_y + ($root_y - $mouth_y) * $fraction) / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects $load_pin] -load_pins $load_pin \
            -location [list $x $y] -buffer_name clock_feed_$feed_count -net_name clock_feed_net_$feed_count
        set load_pin [get_pins clock_feed_$feed_count/A]
        incr feed_count
    }
    utl::info FLW 42 "[$buffer getName] fed from [$driver getName] through $repeaters buffers over [expr {$length / $dbu}] um"
}

# Cloned gate feeds
# The clone stands among its registers, which may lie far from its original. At the top a
# clone 1.37 mm west of the clk_core leaf buffer of its original hung on that leaf's net,
# which then carried 0.63 pF with 0.50 ns of slew and made every gate on it late, the
# memory scheduler's among them. The clone's clock is repeated like a channel feed, so
# the leaf sees one buffer.
foreach clone $cloned_gates {
    set pin [$clone findITerm CLK]
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [$driver getLocation] root_x root_y
    lassign [$clone getLocation] gate_x gate_y
    set length [expr {abs($gate_x - $root_x) + abs($gate_y - $root_y)}]
    set repeaters [expr {int(ceil(double($length) / $feed_step)) - 1}]
    set load_pin [get_pins [$clone getName]/CLK]
    set feed_cell [expr {[gate_kind [$clone getName]] eq "root" ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set fraction [expr {double($index) / ($repeaters + 1)}]
        set x [expr {($gate_x + ($root_x - $gate_x) * $fraction) / $dbu}]
        set y [expr {($gate_y + ($root_y - $gate_y) * $fraction) / $dbu}]
        insert_buffer -buffer_cell $feed_cell -net [get_nets -of_objects $load_pin] -load_pins $load_pin \
            -location [list $x $y] -buffer_name clock_feed_$feed_count -net_name clock_feed_net_$feed_count
        set load_pin [get_pins clock_feed_$feed_count/A]
        incr feed_count
    }
    utl::info FLW 53 "[$clone getName] fed from [$driver getName] through $repeaters buffers over [expr {$length / $dbu}] um"
}

# Clock nets over the fanout limit
# The kit's fanout limit of 8 holds on clock nets too. The builder left a clone's 69
# registers on one root buffer and 32 loads on the root of a small tree, so any clock net
# with more than eight loads gets a buffer for every eight of them, nearest first, and
# again one level up until the limit holds. The edits are made in the database, since
# register names with brackets do not survive a round trip through STA patterns.
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc load_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_clock_net {net} {
    global split_count
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
    set loads [clock_loads $net]
    while {[llength $loads] > 8} {
        set placed {}
        foreach iterm $loads {
            lappend placed [list {*}[load_location $iterm] $iterm]
        }
        set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
        set new_loads {}
        for {set first 0} {$first < [llength $placed]} {incr first 8} {
            set group [lrange $placed $first [expr {$first + 7}]]
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set buffer [odb::dbInst_create $block $buffer_master clock_split_$split_count]
            set group_net [odb::dbNet_create $block clock_split_net_$split_count]
            $group_net setSigType CLOCK
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $group_net
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $group_net
            lappend new_loads [$buffer findITerm A]
            incr split_count
        }
        set loads $new_loads
    }
}

# The clock network, one tree per root: the clock ports and the root gates' outputs, down
# through buffers
set split_count 0
set roots {}
foreach port {clk_core clk_mem} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
        lappend roots [$bterm getNet]
    }
}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    lappend roots [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]
}
set clock_network {}
set net_root {}
foreach root $roots {
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $clock_network [$net getName]]} {
            continue
        }
        dict set clock_network [$net getName] $net
        dict set net_root [$net getName] [$root getName]
        foreach iterm [clock_loads $net] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
}


# Lockup latches
# The builder leaves the scan lockup latches where the stitching hung them, some on the
# clk_core trunk up to 1.3 mm from its buffer, which broke the clock slew limit. A latch
# that is far from its driver or not on a leaf net moves to the leaf net of the same tree
# whose buffer is nearest and has room. A leaf net arrives with the registers on either
# side of the latch, where the partitions' clock pin nets came 2.7 ns before the
# partitions' own registers.
# Clock net and instance of the first register reached from a net, through buffers
proc capture_clock {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[$master isSequential] && [$master getName] ne "sg13g2_dllrq_1"} {
                foreach clock_iterm [$inst getITerms] {
                    if {[[$clock_iterm getMTerm] getSigType] eq "CLOCK" && [$clock_iterm getNet] ne "NULL"} {
                        return [list [$clock_iterm getNet] $inst]
                    }
                }
            }
        }
    }
    return {NULL NULL}
}

proc is_leaf_net {net} {
    foreach iterm [clock_loads $net] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && [$master getName] ne "sg13g2_dllrq_1"} {
            return 1
        }
    }
    return 0
}

set far [expr {100 * $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dllrq_1"} {
        continue
    }
    set gate_pin [$inst findITerm GATE_N]
    set net [$gate_pin getNet]
    if {$net eq "NULL" || ![dict exists $net_root [$net getName]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        continue
    }

    # Behind a partition the latch takes the clock of the register that it feeds, since the
    # partition's registers arrive with the balanced registers of the top
    set launch [driver_of [[$inst findITerm D] getNet]]
    if {$launch ne "NULL" && [[$launch getMaster] isBlock]} {
        lassign [capture_clock [[$inst findITerm Q] getNet]] capture_net capture_inst
        if {$capture_net ne "NULL" && [dict exists $clock_network [$capture_net getName]]} {
            utl::info FLW 37 "lockup latch [$inst getName] after partition [$launch getName] clocked from\
                [$capture_net getName], the net of the register that it feeds, and placed beside it"
            $gate_pin disconnect
            $gate_pin connect $capture_net
            $inst setLocation {*}[$capture_inst getLocation]
            set tie [$block findInst "[$inst getName]_tie"]
            if {$tie ne "NULL"} {
                $tie setLocation {*}[$capture_inst getLocation]
            }
            continue
        }
    }

    if {[distance $driver $inst] <= $far && [is_leaf_net $net]} {
        continue
    }
    set best ""
    set best_distance 1e12
    foreach {name candidate} $clock_network {
        if {[dict get $net_root $name] ne [dict get $net_root [$net getName]]} {
            continue
        }
        set candidate_driver [driver_of $candidate]
        if {$candidate_driver eq "NULL" || ![string match sg13g2_buf_* [[$candidate_driver getMaster] getName]]} {
            continue
        }
        if {[llength [clock_loads $candidate]] >= 8 || ![is_leaf_net $candidate]} {
            continue
        }
        if {[distance $candidate_driver $inst] < $best_distance} {
            set best $candidate
            set best_distance [distance $candidate_driver $inst]
        }
    }
    if {$best ne ""} {
        utl::info FLW 35 "lockup latch [$inst getName] moved from [$net getName] to [$best getName], [expr {$best_distance / $dbu}] um from its driver"
        $gate_pin disconnect
        $gate_pin connect $best
    }
}

# Registers far from their clock buffer
# The builder hangs a register that no cluster took straight on a tree net above the
# leaves. At the top six vector store registers sat on such a net, 600 um from its
# buffer, with 244 ps of clock slew at the typical corner (limit 150). A register on a
# net that also drives buffers, more than 100 um from the net's driver, gets a leaf
# buffer beside it, shared with the net's other such registers within 30 um. Some leaf
# clusters at the top also spread over 1 mm along the band (186 ps at a register 670 um
# from its leaf buffer), so a register more than 200 um from its leaf buffer moves to a
# leaf of the same tree whose buffer is within 100 um and has room, or else gets a leaf
# buffer of its own.
proc is_pure_leaf {net} {
    foreach iterm [clock_loads $net] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![$master isBlock]} {
            return 0
        }
    }
    return 1
}

proc nearby_leaf {net inst} {
    global clock_network net_root far
    set best ""
    set best_distance $far
    foreach {name candidate} $clock_network {
        if {$candidate eq $net || [dict get $net_root $name] ne [dict get $net_root [$net getName]]} {
            continue
        }
        set candidate_driver [driver_of $candidate]
        if {$candidate_driver eq "NULL" || ![string match sg13g2_buf_* [[$candidate_driver getMaster] getName]]} {
            continue
        }
        if {[llength [clock_loads $candidate]] >= 8 || ![is_pure_leaf $candidate]} {
            continue
        }
        if {[distance $candidate_driver $inst] <= $best_distance} {
            set best $candidate
            set best_distance [distance $candidate_driver $inst]
        }
    }
    return $best
}

set stray_count 0
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach net [dict values $clock_network] {
    set pure [is_pure_leaf $net]
    set limit [expr {$pure ? 2 * $far : $far}]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
    }
    # A leaf's far register gets its buffer beside the leaf buffer's own, on the net above
    # where that net has room and a buffer drives it. A clock gate's own output is never
    # that net: at the top seven such buffers on a cloned gate's output gave it 1.2 ns of
    # slew and put its registers 0.36 ns after the balance target.
    set feed_net $net
    if {$pure && [[$driver findITerm A] getNet] ne "NULL"} {
        set above [driver_of [[$driver findITerm A] getNet]]
        if {$above ne "NULL" && [string match sg13g2_buf_* [[$above getMaster] getName]]} {
            set feed_net [[$driver findITerm A] getNet]
        }
    }
    set leaves {}
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isSequential] || [$master getName] in {sg13g2_dllrq_1 sg13g2_slgcp_1}
                || [distance $driver $inst] <= $limit} {
            continue
        }
        if {$pure} {
            set sibling [nearby_leaf $net $inst]
            if {$sibling ne ""} {
                utl::info FLW 48 "register [$inst getName], [expr {[distance $driver $inst] / $dbu}] um from the driver of\
                    [$net getName], moved to [$sibling getName]"
                $iterm disconnect
                $iterm connect $sibling
                continue
            }
        }
        set leaf ""
        foreach candidate $leaves {
            if {[distance $candidate $inst] <= 30 * $dbu
                    && [llength [clock_loads [[$candidate findITerm X] getNet]]] < 8} {
                set leaf $candidate
                break
            }
        }
        if {$leaf eq ""} {
            set leaf [odb::dbInst_create $block $leaf_master clock_stray_$stray_count]
            set leaf_net [odb::dbNet_create $block clock_stray_net_$stray_count]
            $leaf_net setSigType CLOCK
            $leaf setLocation {*}[$inst getLocation]
            $leaf setPlacementStatus PLACED
            if {[llength [clock_loads $feed_net]] < 8} {
                [$leaf findITerm A] connect $feed_net
            } else {
                [$leaf findITerm A] connect $net
            }
            [$leaf findITerm X] connect $leaf_net
            lappend leaves $leaf
            dict set clock_network [$leaf_net getName] $leaf_net
            dict set net_root [$leaf_net getName] [dict get $net_root [$net getName]]
            if {$feed_net ne $net} {
                dict set clock_network [$feed_net getName] $feed_net
            }
            incr stray_count
        }
        utl::info FLW 44 "register [$inst getName], [expr {[distance $driver $inst] / $dbu}] um from the driver of\
            [$net getName], clocked through [$leaf getName]"
        $iterm disconnect
        $iterm connect [[$leaf findITerm X] getNet]
    }
}

foreach net [dict values $clock_network] {
    set fanout [llength [clock_loads $net]]
    if {$fanout > 8} {
        set before $split_count
        split_clock_net $net
        utl::info FLW 34 "clock net [$net getName]: $fanout loads split by [expr {$split_count - $before}] buffers"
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

# Scan lockup latches take no part: three of them beside the partitions pulled the
# partitions' branch 1.2 ns below the target, and the buffers put in front of it then
# delayed every gated branch below it as well. A fine gate's registers count in the
# branch above it, sink by sink, so that its buffers never push a group that stays late
# further past the target.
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
        if {$master eq "sg13g2_slgcp_1" && [gate_kind [$inst getName]] eq "fine"} {
            set below [mean_arrival [[[$inst findITerm GCLK] getNet] getName]]
            set total [expr {$total + [lindex $below 0] * [lindex $below 1]}]
            incr count [lindex $below 1]
            continue
        }
        if {$master in {sg13g2_slgcp_1 sg13g2_dllrq_1}} {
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

# A partition's latency is the middle of the clock tree paths that its slow view gives.
# Only a level that holds partitions reads the view: make passes the top's variables on to
# the stripe's stages when the top asks for them, and the stripe has no view yet then.
set ::env(PARTITION_LATENCY) 0.0
set partition_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "jyc_stripe"} {
        incr partition_count
    }
}
if {$partition_count > 0} {
    if {![info exists ::env(PARTITION_VIEW)]} {
        utl::error FLW 56 "$partition_count partitions and no PARTITION_VIEW"
    }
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
    if {$master eq "sg13g2_slgcp_1" && [gate_kind [$inst getName]] eq "fine"} {
        return [mean_arrival [[[$inst findITerm GCLK] getNet] getName]]
    }
    if {$master in {sg13g2_slgcp_1 sg13g2_dllrq_1}} {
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

# A branch whose tree holds a root gate or a partition is balanced through the branches
# below it, and takes no buffers of its own. Buffers in front of the clk_core tree that fed
# every gate and the partitions delayed all of them together, 0.3 ns past the target (rc1).
proc holds_roots {iterm} {
    if {![is_buffer $iterm]} {
        return 0
    }
    set net [[[$iterm getInst] findITerm X] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach load [branch_pins $net] {
        set master [[[$load getInst] getMaster] getName]
        if {$master eq "jyc_stripe" || [holds_roots $load]
                || ($master eq "sg13g2_slgcp_1" && [gate_kind [[$load getInst] getName]] eq "root")} {
            return 1
        }
    }
    return 0
}

set iterms [branch_pins [[$block findBTerm clk_core] getNet]]
while {[llength $iterms] == 1 && [is_buffer [lindex $iterms 0]]} {
    set iterms [branch_pins [[[[lindex $iterms 0] getInst] findITerm X] getNet]]
}
set branch_list $iterms
foreach gate $root_gates {
    set gclk [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]
    foreach root_iterm [branch_pins $gclk] {
        if {[is_buffer $root_iterm]} {
            lappend branch_list {*}[branch_pins [[[$root_iterm getInst] findITerm X] getNet]]
        } else {
            lappend branch_list $root_iterm
        }
    }
}
proc measure_branches {branch_list} {
    set branches {}
    foreach iterm $branch_list {
        set arrival [branch_arrival $iterm]
        if {[lindex $arrival 1] > 0} {
            dict set branches [pin_name $iterm] [lindex $arrival 0]
        }
    }
    return $branches
}

proc gate_mean {gate} {
    return [mean_arrival [[[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet] getName]]
}

proc clock_pin_arrival {gate} {
    return [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] arrival_max_rise]
}

# Target: the partitions' registers where there are partitions, else the latest branch.
# A gated tree that arrives after that target cannot be brought earlier, so the latest
# gate's mean sets the target then. At the top the memory scheduler's tree of 1,545 sinks
# came 0.21 ns after the partitions' registers, and balanced to them it left 0.81 ns of
# flat skew at its reset pins and a vector store register 0.52 ns after its clock's mean.
proc balance_target {branches gates} {
    set partition_arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "jyc_stripe"} {
            lappend partition_arrivals [lindex [branch_arrival [$inst findITerm clk_core]] 0]
        }
    }
    if {[llength $partition_arrivals]} {
        set target [expr {[tcl::mathop::+ {*}$partition_arrivals] / [llength $partition_arrivals]}]
    } else {
        set target [tcl::mathfunc::max {*}[dict values $branches]]
    }
    foreach gate $gates {
        set mean [lindex [gate_mean $gate] 0]
        if {$mean > $target} {
            puts "clock balance: [get_full_name $gate] mean [format %.3f $mean] ns sets the target"
            set target $mean
        }
    }
    return $target
}

# Branches inside fine trees
# The builder splits a fine gate's net into a register half and a half for its channel
# buffers, and the stripe's bank capture gate had registers south of the banks at 1.65 ns
# against 2.4 ns in the channels. The children of each fine gate, below any single-load
# buffers, are brought to its latest child before the gate itself is balanced.
set inner_count 0
foreach gate $fine_gates {
    set iterms [branch_pins [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]]
    while {[llength $iterms] == 1 && [is_buffer [lindex $iterms 0]]} {
        set iterms [branch_pins [[[[lindex $iterms 0] getInst] findITerm X] getNet]]
    }
    set children {}
    foreach iterm $iterms {
        set arrival [branch_arrival $iterm]
        if {[lindex $arrival 1] > 0} {
            lappend children [list [pin_name $iterm] [lindex $arrival 0]]
        }
    }
    if {[llength $children] < 2} {
        continue
    }
    set latest [tcl::mathfunc::max {*}[lmap child $children {lindex $child 1}]]
    foreach child $children {
        lassign $child pin_name arrival
        set buffers [expr {int(round(($latest - $arrival) / $::env(CLOCK_DELAY_STEP)))}]
        if {$buffers < 1} {
            continue
        }
        puts "clock balance: inside [get_full_name $gate], $pin_name mean [format %.3f $arrival] ns,\
            [format %.3f [expr {$latest - $arrival}]] ns before its latest branch, $buffers buffers"
        set clock_pin [get_pins $pin_name]
        set location [lmap value [[[sta::sta_to_db_pin $clock_pin] getInst] getLocation] {expr {$value / $dbu}}]
        for {set index 0} {$index < $buffers} {incr index} {
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
                -location $location -buffer_name clock_inner_$inner_count -net_name clock_inner_net_$inner_count
            incr inner_count
        }
    }
}
if {$inner_count} {
    detailed_placement
    estimate_parasitics -placement
}

set balanced_list {}
foreach iterm $branch_list {
    if {[holds_roots $iterm]} {
        puts "clock balance: [pin_name $iterm] holds root gates or partitions, balanced below"
    } else {
        lappend balanced_list $iterm
    }
}
set branches [measure_branches $balanced_list]
set target [balance_target $branches $root_gates]
puts "clock balance: target mean arrival before the fine gates [format %.3f $target] ns"

# Fine gates up their root trees
# The builder hangs a fine gate on a leaf of its root gate's tree like a register, so its
# own gate and tree come on top, and the stripe's fine-gated registers arrived 0.5 to 0.7 ns
# after the target once the branches above them were balanced. The target allows for the
# fine gates that stay late even on the highest net they may take, each fine gate moves up
# its root tree as far as it needs, the root branches are padded to the target, and then
# buffers in front of each gate make up its rest. The root buffer's net, or a channel
# buffer's, is the highest it may take.
proc nets_above {clock_pin} {
    set iterm [sta::sta_to_db_pin $clock_pin]
    set net [$iterm getNet]
    set chain [list [list $net [get_property $clock_pin arrival_max_rise] ""]]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]
                || [string match clock_root_* [$driver getName]] || [string match clock_channel_* [$driver getName]]} {
            break
        }
        set input [$driver findITerm A]
        set net [$input getNet]
        set pin [get_pins -quiet [pin_name $input]]
        if {$net eq "NULL" || ![llength $pin]} {
            break
        }
        lappend chain [list $net [get_property $pin arrival_max_rise] [pin_name $input]]
    }
    return $chain
}

# The expected mean of a fine gate's registers with its clock pin on each net above it
proc lift_means {gate branches target} {
    set step $::env(CLOCK_DELAY_STEP)
    set mean [lindex [gate_mean $gate] 0]
    set chain [nets_above [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]
    set pin_arrival [lindex $chain 0 1]
    set branch_delay 0.0
    set crossing [llength $chain]
    for {set level 1} {$level < [llength $chain]} {incr level} {
        set crossed [lindex $chain $level 2]
        if {[dict exists $branches $crossed]} {
            set branch_delay [expr {$step * round(($target - [dict get $branches $crossed]) / $step)}]
            set crossing $level
            break
        }
    }
    set means {}
    for {set level 0} {$level < [llength $chain]} {incr level} {
        set arrival [lindex $chain $level 1]
        lappend means [expr {$mean - ($pin_arrival - $arrival) + ($level < $crossing ? $branch_delay : 0.0)}]
    }
    return [list $chain $means]
}

# A fine gate that stays late on the highest net sets the target, so that the others
# climb no further than that target needs and take fewer buffers below. The prediction
# counts the buffers that the branch it leaves would get.
set step $::env(CLOCK_DELAY_STEP)
set reach [expr {350 * $dbu}]
set first_target $target
foreach gate $fine_gates {
    lassign [lift_means $gate $branches $first_target] chain means
    set inst [sta::sta_to_db_inst $gate]
    set best [lindex $means 0]
    for {set level 1} {$level < [llength $chain]} {incr level} {
        if {[distance [driver_of [lindex $chain $level 0]] $inst] <= $reach} {
            set best [expr {min($best, [lindex $means $level])}]
        }
    }
    if {$best > $target + $step / 2} {
        puts "clock balance: fine gate [get_full_name $gate] expected at [format %.3f $best] ns at best, which sets the target"
        set target $best
    }
}

# Root branches are padded to the target, but never so far that a fine gate below them
# passes it. At the top the memory scheduler's branch averaged 4.03 ns while three of its
# fine gates already stood at 4.35 to 4.61 ns, and the six buffers that its mean asked for
# put them 0.3 to 0.56 ns late. What such a branch still lacks is made up below it, in
# front of each buffer and of the registers on each net, and the fine gates take theirs
# afterwards like every other fine gate. A branch that holds a fine gate is always opened
# up, since its mean can hide early registers: in the stripe two clk_div2 port registers
# on a leaf beside a late fine gate stayed 0.63 ns before their clock's mean.
proc latest_fine {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" && [gate_kind [$inst getName]] eq "fine"} {
        return [lindex [mean_arrival [[[$inst findITerm GCLK] getNet] getName]] 0]
    }
    if {![string match sg13g2_buf_* $master] || [[$inst findITerm X] getNet] eq "NULL"} {
        return -1.0
    }
    set latest -1.0
    foreach load [branch_pins [[$inst findITerm X] getNet]] {
        set latest [expr {max($latest, [latest_fine $load])}]
    }
    return $latest
}

proc plan_branch {iterm target offset} {
    set step $::env(CLOCK_DELAY_STEP)
    lassign [branch_arrival $iterm] mean count
    if {!$count} {
        return {}
    }
    set shortfall [expr {$target - $mean - $offset}]
    set room $shortfall
    set latest [latest_fine $iterm]
    if {$latest >= 0} {
        set room [expr {min($shortfall, $target - $latest - $offset)}]
    }
    set buffers [expr {max(0, int(round($room / $step)))}]
    set plan {}
    if {$buffers} {
        lappend plan [list [list [pin_name $iterm]] $buffers [expr {$mean + $offset}]]
    }
    if {$latest >= 0 && [is_buffer $iterm]} {
        lappend plan {*}[plan_net [[[$iterm getInst] findITerm X] getNet] $target [expr {$offset + $buffers * $step}]]
    }
    return $plan
}

proc plan_net {net target offset} {
    set step $::env(CLOCK_DELAY_STEP)
    set plan {}
    set sinks {}
    set total 0.0
    foreach iterm [branch_pins $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] in {sg13g2_slgcp_1 sg13g2_dllrq_1}} {
            continue
        }
        if {[string match sg13g2_buf_* [$master getName]]} {
            if {[[$inst findITerm X] getNet] ne "NULL"} {
                lappend plan {*}[plan_branch $iterm $target $offset]
            }
        } elseif {[$master isSequential] || [$master isBlock]} {
            lappend sinks [pin_name $iterm]
            set total [expr {$total + [lindex [branch_arrival $iterm] 0]}]
        }
    }
    if {[llength $sinks]} {
        set mean [expr {$total / [llength $sinks] + $offset}]
        set buffers [expr {max(0, int(round(($target - $mean) / $step)))}]
        if {$buffers} {
            lappend plan [list $sinks $buffers $mean]
        }
    }
    return $plan
}

proc pad_branches {iterms target} {
    global delay_count dbu
    set plan {}
    foreach iterm $iterms {
        lappend plan {*}[plan_branch $iterm $target 0.0]
    }
    foreach entry $plan {
        lassign $entry names buffers mean
        set pins {}
        foreach name $names {
            lappend pins [get_pins $name]
        }
        set others [expr {[llength $names] > 1 ? " and [expr {[llength $names] - 1}] more" : ""}]
        puts "clock balance: [lindex $names 0]$others mean [format %.3f $mean] ns, short by\
            [format %.3f [expr {$target - $mean}]] ns, $buffers buffers"
        set location [lmap value [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getLocation] {expr {$value / $dbu}}]
        for {set index 0} {$index < $buffers} {incr index} {
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
                -location $location -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count
            incr delay_count
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

set delay_count 0

# Each fine gate that would come late climbs to the lowest net with room on which its
# registers meet the target, counting the buffers that the branch it leaves will get. Only
# a net whose driver stands within 350 um of the gate will do: gates hung on far trunk nets
# through repeaters loaded those nets so much that every gate below them came 0.4 ns late.
set moved 0
foreach gate $fine_gates {
    lassign [lift_means $gate $branches $target] chain means
    set inst [sta::sta_to_db_inst $gate]
    set chosen 0
    for {set level 1} {[lindex $means $chosen] > $target + $step / 2 && $level < [llength $chain]} {incr level} {
        set net [lindex $chain $level 0]
        set driver [driver_of $net]
        if {[llength [clock_loads $net]] < 8 && ![string match clock_delay_* [$driver getName]]
                && [distance $driver $inst] <= $reach} {
            set chosen $level
        }
    }
    if {!$chosen} {
        continue
    }
    set net [lindex $chain $chosen 0]
    set iterm [$inst findITerm CLK]
    set old_name [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
    incr moved
    utl::info FLW 66 "fine gate [get_full_name $gate] moved $chosen levels up from $old_name to [$net getName],\
        clock pin [format %.3f [lindex $chain 0 1]] to [format %.3f [lindex $chain $chosen 1]] ns, expected mean\
        [format %.3f [lindex $means $chosen]] ns against [format %.3f $target] ns"
}
if {$moved} {
    detailed_placement
    estimate_parasitics -placement
}

# Root branches, to the target that the fine gates left
set branches [measure_branches $balanced_list]
set target [balance_target $branches [concat $root_gates $fine_gates]]
puts "clock balance: target mean arrival [format %.3f $target] ns"
pad_branches $balanced_list $target

# Fine gates as branches
# Each fine gate's registers are brought to the target by buffers in front of its clock
# pin, measured once the buffers of the branch above it are in. Its clock pin then comes
# early by the gate and its own tree, and the gating check of its enable is timed there.
# Fine gates on one net share the buffers that all of them need: at first every gate took
# its own, and twenty of the stripe's gates took nine each.
set shortfalls {}
foreach gate $fine_gates {
    lassign [gate_mean $gate] mean count
    set shortfall [expr {$target - $mean}]
    set buffers [expr {max(0, int(round($shortfall / $::env(CLOCK_DELAY_STEP))))}]
    puts "clock balance: fine gate [get_full_name $gate], $count registers, mean [format %.3f $mean] ns,\
        clock pin [format %.3f [clock_pin_arrival $gate]] ns, short by [format %.3f $shortfall] ns, $buffers buffers"
    set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    dict lappend shortfalls [get_full_name [get_nets -of_objects $clock_pin]] [list $clock_pin $buffers]
}

proc insert_delays {pins count} {
    global delay_count dbu
    set location [lmap value [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getLocation] {expr {$value / $dbu}}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
            -location $location -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count
        incr delay_count
    }
}

# Only gates within 150 um of the net's first gate share, since the shared buffers stand at
# that gate: at the top two fill gates 1.7 mm from it came 0.5 and 1.0 ns late through them.
proc pin_location {pin} {
    global dbu
    return [lmap value [[[sta::sta_to_db_pin $pin] getInst] getLocation] {expr {$value / $dbu}}]
}

dict for {net entries} $shortfalls {
    lassign [pin_location [lindex $entries 0 0]] anchor_x anchor_y
    set near {}
    set far {}
    foreach entry $entries {
        lassign [pin_location [lindex $entry 0]] x y
        if {abs($x - $anchor_x) + abs($y - $anchor_y) <= 150.0
                || [tcl::mathfunc::min {*}[lmap other $entries {lindex $other 1}]] == 0} {
            lappend near $entry
        } else {
            lappend far $entry
        }
    }
    set shared [tcl::mathfunc::min {*}[lmap entry $near {lindex $entry 1}]]
    if {[llength $near] > 1 && $shared > 0} {
        puts "clock balance: $shared buffers shared by [llength $near] fine gates on $net"
        insert_delays [lmap entry $near {lindex $entry 0}] $shared
    } else {
        set shared 0
    }
    foreach entry $near {
        lassign $entry clock_pin buffers
        insert_delays [list $clock_pin] [expr {$buffers - $shared}]
    }
    foreach entry $far {
        lassign $entry clock_pin buffers
        insert_delays [list $clock_pin] $buffers
    }
}
detailed_placement
estimate_parasitics -placement

# A branch that holds gates below it delays their branches too, so each gate's registers
# are checked against the target once the buffers are in.
set missed {}
foreach gate [concat $root_gates $fine_gates] {
    set mean [lindex [gate_mean $gate] 0]
    puts "clock balance: [get_full_name $gate] mean [format %.3f $mean] ns, clock pin\
        [format %.3f [clock_pin_arrival $gate]] ns, after $delay_count buffers"
    if {abs($mean - $target) > 2.5 * $::env(CLOCK_DELAY_STEP)} {
        lappend missed [get_full_name $gate]
    }
}

# No sg13g2_buf_16 beside a fine gate, on either side of it
set strong {}
foreach gate $fine_gates {
    set inst [sta::sta_to_db_inst $gate]
    foreach buffer [beside_fine_gate $inst] {
        if {[[$buffer getMaster] getName] eq "sg13g2_buf_16"} {
            lappend strong "[$buffer getName] at [$inst getName]"
        }
    }
}
if {[llength $strong]} {
    utl::error FLW 65 "sg13g2_buf_16 beside fine gates: [lrange $strong 0 4]"
}
if {[llength $missed]} {
    utl::error FLW 36 "clock balance missed the target [format %.3f $target] ns at $missed"
}
write_db $::env(LEVEL_DIR)/cts_tree.odb

set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
report_clock_latency > $reports/cts_latency_slow.txt
report_cts -out_file $reports/cts_tree.txt

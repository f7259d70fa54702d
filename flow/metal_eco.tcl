# Metal-only change on a finished level
# A patch joins spare cells to the level's nets and moves design pins onto them. No cell
# is added, removed or moved, fillers included, and only the nets whose pins changed lose
# their wires and are routed again.
package require json
set_thread_count $::env(NUM_THREADS)
read_db $::env(ECO_START)/final.odb
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

# Spares of the level, by name
set file [open $::env(ECO_START)/spares.json]
set islands [dict get [json::json2dict [read $file]] islands]
close $file
set spares {}
foreach island $islands {
    foreach cell [dict get $island cells] {
        dict set spares [dict get $cell name] [dict get $island island]
    }
}
utl::info FLW 80 "[dict size $spares] spares in [llength $islands] islands"

# Patch
# Statements, one a line, # to the end of a line a comment:
#   net NAME               a new net
#   connect SPARE/PIN NET  a spare's pin joins a net, an input leaving its tie
#   move INST/PIN NET      a design pin leaves its net for another
set errors {}
set new_nets {}
set edits {}
set file [open $::env(PATCH)]
set number 0
while {[gets $file line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} {
        continue
    }
    set where "[file tail $::env(PATCH)] line $number"
    set statement [lindex $words 0]
    if {$statement eq "net" && [llength $words] == 2} {
        dict set new_nets [lindex $words 1] $where
    } elseif {$statement in {connect move} && [llength $words] == 3} {
        lappend edits [list {*}$words $where]
    } else {
        lappend errors "$where: not a statement: [string trim $line]"
    }
}
close $file
if {![llength $edits]} {
    lappend errors "the patch makes no connection"
}

# Each name against the database
foreach {name where} $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        lappend errors "$where: net $name exists already"
    }
}
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set named_pins {}
set used_spares {}
foreach edit $edits {
    lassign $edit statement pin_name net_name where
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set term_name [string range $pin_name [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if {[dict exists $named_pins $pin_name]} {
        lappend errors "$where: pin $pin_name is named twice, first at [dict get $named_pins $pin_name]"
        continue
    }
    dict set named_pins $pin_name $where
    if {$statement eq "connect" && ![dict exists $spares $inst_name]} {
        if {$inst ne "NULL"} {
            lappend errors "$where: $pin_name is not a spare's pin: $inst_name is no spare of spares.json"
        } else {
            lappend errors "$where: unknown spare $inst_name"
        }
        continue
    }
    if {$statement eq "move" && [dict exists $spares $inst_name]} {
        lappend errors "$where: $inst_name is a spare, which joins a net by connect"
        continue
    }
    if {$inst eq "NULL"} {
        lappend errors "$where: no instance $inst_name in the database"
        continue
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
        lappend errors "$where: $inst_name ([[$inst getMaster] getName]) has no signal pin $term_name"
        continue
    }
    if {$statement eq "move" && [$iterm getNet] eq "NULL"} {
        lappend errors "$where: $pin_name is on no net, and so cannot move"
        continue
    }
    if {[$block findNet $net_name] eq "NULL" && ![dict exists $new_nets $net_name]} {
        lappend errors "$where: net $net_name does not exist and the patch does not make it"
        continue
    }
    if {$statement eq "connect"} {
        dict set used_spares $inst_name $inst
    }
}

# A spare is free while every input hangs on a tie cell and no output drives a net
foreach {name inst} $used_spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set net [$iterm getNet]
        set term [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            lappend errors "spare $name is used already: its output $term drives [$net getName]"
        } elseif {[$iterm isInputSignal]} {
            set tied 0
            if {$net ne "NULL"} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in $tie_masters} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                set on [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                lappend errors "spare $name is used already: its input $term is on $on, not on a tie"
            }
        }
    }
}

if {[llength $errors]} {
    foreach message $errors {
        puts "PATCH ERROR $message"
    }
    utl::error FLW 81 "[llength $errors] errors in [file tail $::env(PATCH)], nothing changed"
}

# Cells and wires before the change
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

# The router may lay a neighbour's wires again with the same count and length, so a net's
# signature is its shapes, as the open-net trace below sees them.
source $::env(FLOW_DIR)/route_opens.tcl
proc wire_signature {net} {
    if {[$net getWire] eq "NULL"} {
        return none
    }
    return [net_shapes $net]
}
set signatures {}
foreach net [$block getNets] {
    dict set signatures [$net getName] [wire_signature $net]
}

# Connections
# The spares are dont_touch, which bars every change of their connections, so each cell
# and net that an edit changes is freed for it and held again after the edits.
source $::env(FLOW_DIR)/route_layers.tcl
global_route -start_incremental
foreach name [dict keys $new_nets] {
    odb::dbNet_create $block $name
}
set held {}
foreach edit $edits {
    lassign $edit statement pin_name net_name
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    foreach object [list $inst [$iterm getNet] [$block findNet $net_name]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
}
set touched {}
foreach edit $edits {
    lassign $edit statement pin_name net_name
    set slash [string last / $pin_name]
    set iterm [[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] \
        findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    $iterm connect $net
    dict set touched $net_name $net
    utl::info FLW 82 "$pin_name: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}
foreach object $held {
    $object setDoNotTouch 1
}

# One driver on each net that has loads
foreach {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$loads && $drivers != 1} {
        lappend errors "net $name would have $drivers drivers for its $loads loads"
    } elseif {!$loads} {
        utl::info FLW 83 "net $name keeps no load"
    }
}
if {[llength $errors]} {
    foreach message $errors {
        puts "PATCH ERROR $message"
    }
    utl::error FLW 84 "[llength $errors] errors in the connections of [file tail $::env(PATCH)], nothing written"
}

# Routing of the touched nets
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/metal_eco_drc.rpt -verbose 1

# Checks
# Router markers
set file [open $reports/metal_eco_drc.rpt]
set text [read $file]
close $file
set markers [regexp -all -line {^\s*violation type:} $text]
if {$markers || [string trim $text] ne ""} {
    utl::error FLW 85 "detailed route left [expr {$markers ? $markers : {unread}}] markers, see $reports/metal_eco_drc.rpt"
}

set antenna_nets [check_antennas -report_file $reports/metal_eco_antenna.rpt]
if {$antenna_nets} {
    utl::error FLW 86 "$antenna_nets nets over the antenna rules, see $reports/metal_eco_antenna.rpt"
}

# Cells, fillers included, where they stood
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $places $name] || [dict get $places $name] ne $place} {
        lappend moved $name
    }
}
if {[llength $moved] || [llength [$block getInsts]] != [dict size $places]} {
    utl::error FLW 87 "cells changed: [llength $moved] added, moved or resized (first [lindex $moved 0]),\
        [llength [$block getInsts]] cells against [dict size $places]"
}

# Opens on every net whose wires changed
# The router also lays some neighbours' wires again, so every net whose wires differ from
# the start is traced, and not only those that the patch touched.
set rerouted 0
set opens {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [wire_signature $net]
            && ![dict exists $touched $name]} {
        continue
    }
    incr rerouted
    set unreached [unreached_pins $net]
    if {[llength $unreached]} {
        lappend opens "$name ([llength $unreached] pins apart, first [lindex $unreached 0])"
    }
}
if {[llength $opens]} {
    utl::error FLW 88 "[llength $opens] open nets: [join [lrange $opens 0 9] {, }]"
}
utl::info FLW 89 "[dict size $used_spares] spares used, [dict size $touched] nets touched, $rerouted nets with new wires,\
    no open net, no router marker, no antenna violation, every cell in its place"

write_db $::env(LEVEL_DIR)/eco_final.odb

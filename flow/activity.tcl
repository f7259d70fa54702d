# Pin activities from the workload's simulation

# One pin or port a line, as flow/saif_activity.py writes them. Gives the pins annotated
# and their share of all the cells' pins in percent.
proc read_activities {file} {
    set source [open $file]
    set annotated 0
    while {[gets $source line] >= 0} {
        lassign $line name density duty
        if {[string first / $name] < 0} {
            set port [get_ports -quiet $name]
            if {[llength $port] && [get_property $port direction] eq "input"} {
                set_power_activity -input_ports $port -density $density -duty $duty
            }
        } else {
            set pin [get_pins -quiet $name]
            if {[llength $pin]} {
                set_power_activity -pins $pin -density $density -duty $duty
                incr annotated
            }
        }
    }
    close $source

    # Share of the cells' pins
    set pins 0
    foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
        incr pins [llength [get_pins -of_objects $cell]]
    }
    return [list $annotated [expr {100.0 * $annotated / max(1, $pins)}]]
}

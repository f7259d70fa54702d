# Netlists, one corner's Liberty and the parasitics, for the measurement sessions in sta
set corner $::env(CORNER)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# At the top the partition may come as its timing view in place of its netlist
set partition_view [expr {[info exists ::env(PARTITION_LIB)] && $::env(PARTITION_LIB) ne ""}]
if {$partition_view} {
    read_liberty $::env(PARTITION_LIB)
}

foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(DESIGN)

# Every copy of the partition takes the partition's own parasitics
# The partition's SPEF is read with its coupling capacitance kept. Grounded as it is read,
# the coupling of the partition's half of each boundary net was lost where sta joins it to
# the top's half (0.0045 of 0.0133 pF on u_stripe0/bl_out_c[4] at the fast corner), and the
# flat reading came out faster than the layout at every stripe pin.
proc read_parasitics {} {
    read_spef $::env(SPEF)
    if {![info exists ::env(PARTITION)] || $::env(PARTITION) eq "" || $::partition_view} {
        return
    }
    set copies [get_cells -filter "ref_name == $::env(PARTITION)" *]
    if {![llength $copies]} {
        error "measure_load.tcl: no instance of $::env(PARTITION) in $::env(DESIGN)"
    }
    foreach copy $copies {
        read_spef -keep_capacitive_coupling -path [get_full_name $copy] $::env(PARTITION_SPEF)
    }
}

# Constraints of one mode on propagated clocks
# The SDC measures the clock arrivals for its port budgets and sets the port loads, so the
# parasitics are read before it and once more after it.
proc read_constraints {} {
    read_parasitics
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_parasitics
}

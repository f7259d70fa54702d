# Power grid
set_thread_count $::env(NUM_THREADS)
read_db $::env(LEVEL_DIR)/floorplan.odb

# Supply connections, SRAM array supplies included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Metal1 rails reach TopMetal1 through stacked vias. Metal5 is left out here: it runs
# parallel to the rails, so a strap of the other net would cut rails off from TopMetal1.
# Each stack takes two cuts a layer, not the five that fit under a strap. The 1.84 um
# pads of five cuts closed five Metal2 and Metal4 tracks under every strap, and the bank
# channels need those tracks for their signals. Two cuts close two or three.
set top_layer $::env(GRID_TOP_LAYER)
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $::env(GRID_TM1_PITCH) -offset 9.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
if {$top_layer eq "TopMetal2"} {
    add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 20.0
    add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# SRAM grids
# The macros bring their supplies up as Metal4 stripes. Upright macros get Metal5
# straps across them. On the turned window banks those stripes run across the column,
# so the core grid's TopMetal1 straps take them directly through stacked vias. Their
# pitch keeps a VDD strap over the 38.8 um wide periphery supply of every bank.
set srams {}
set partitions {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[string match RM_IHPSG13_* [$cell getName]]} {
            lappend srams [$cell getName]
        } elseif {[$cell isBlock]} {
            lappend partitions [$cell getName]
        }
    }
}
if {[llength $srams]} {
    define_pdn_grid -macro -name sram_turned -cells $srams -orient {R90 R270 MXR90 MYR90} \
        -halo 2.0 -voltage_domains CORE -grid_over_boundary
    add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

    define_pdn_grid -macro -name sram_upright -cells $srams -orient {R0 R180 MX MY} \
        -halo 2.0 -voltage_domains CORE -grid_over_boundary
    add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
    add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}
}

# Hardened partitions bring their supplies up as TopMetal1 pins
if {[llength $partitions]} {
    define_pdn_grid -macro -name partitions -cells $partitions -halo 0.0 \
        -voltage_domains CORE -grid_over_boundary
    add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
}

pdngen

# Cells are checked on their rows after placement
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(LEVEL_DIR)/grid.odb

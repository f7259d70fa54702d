# Global placement with timing
set stage_input grid
source $::env(FLOW_DIR)/load.tcl

set_dont_use $::env(DONT_USE_CELLS)

# Port buffers
# The scan ports get theirs when the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1

write_db $::env(LEVEL_DIR)/place_global.odb

# Constraint checks in one mode on the placed database
set stage_input place
source $::env(FLOW_DIR)/load.tcl

if {![check_setup -verbose]} {
    utl::error FLW 10 "check_setup found problems in mode $::env(SIGNOFF_MODE)"
}

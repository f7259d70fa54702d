# Netlist and placement-estimated parasitics of a database that has no extracted ones yet
set_thread_count $::env(NUM_THREADS)
define_corners slow fast typ
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
foreach lib $::env(TYP_LIB_FILES) {
    read_liberty -corner typ $lib
}
read_db $::env(ESTIMATE_ODB)

source $::env(PLATFORM_DIR)/setRC.tcl
set output $::env(ESTIMATE_OUTPUT)
file mkdir [file dirname $output]
write_verilog $output.v
estimate_parasitics -placement -spef_file $output.spef

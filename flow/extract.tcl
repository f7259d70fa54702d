# Parasitics of a routed database for one corner, in a session of its own, since the
# extraction drops the router's patches from the database it runs on
set_thread_count $::env(NUM_THREADS)
read_db $::env(LEVEL_DIR)/$::env(ECO_INPUT).odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
if {$::env(STAGE_CORNER) eq "slow"} {
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
} else {
    adjust_rc -cc_factor 0.88 -gndc_factor 0.88
}
write_spef $::env(LEVEL_DIR)/$::env(ECO_INPUT)_$::env(STAGE_CORNER).spef

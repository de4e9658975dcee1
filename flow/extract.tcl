# extraction of a saved database in a session of its own: extract_parasitics
# drops the router's patches from the database that it reads, so a stage
# that goes on after an extraction must not extract in its own session
source flow/common.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

source flow/common.tcl
read_db $results/7_route.odb

# extraction drops the router's patches, so it runs in its own session
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $results/eco
write_spef $results/eco/7_route.spef

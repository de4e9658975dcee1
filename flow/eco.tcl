set ::clock_tree_built 1
source flow/common.tcl
source flow/pcc_top/corners.tcl
open_design $results/7_route.odb

# global routes first
# the resizer's callbacks on a database with none crash OpenROAD on the first
# change of master
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50

# extracted parasitics, each corner reading them for itself
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $results/eco
write_spef $results/eco/7_route.spef
foreach corner [split $::env(TIMING_CORNERS)] {
  read_spef -corner $corner $results/eco/7_route.spef
}
report_stage 7_eco_before

# setup in the functional mode by threshold swaps alone
# a swap keeps the cell's footprint and pins, so the routing stands; repair
# that buffers or resizes crashed on the routed database
foreach port $::env(FREE_TEST_PORTS) {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -skip_pin_swap -match_cell_footprint
foreach port $::env(FREE_TEST_PORTS) {
  unset_case_analysis [get_ports $port]
}
report_stage 7_eco
save_stage 7_eco

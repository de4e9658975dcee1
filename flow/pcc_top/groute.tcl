set ::clock_tree_built 1
source flow/common.tcl
source flow/pcc_top/corners.tcl
open_design $results/6_cts.odb

# layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $results/reports/7_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 7_1_groute_first

# repair on routed wires
proc reroute_changed {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::results/reports/7_1_congestion_repair.rpt
  estimate_parasitics -global_routing
}
free_test_ports
repair_design
read_mode func
reroute_changed
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(ROUTE_REPAIR_TNS_PCT)
repair_hold
reroute_changed

check_placement -verbose
global_connect
report_stage 7_1_groute
save_stage 7_1_groute

set ::clock_tree_built 1
source flow/common.tcl
open_design $results/6_cts.odb

# layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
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
repair_design -max_utilization $::env(REPAIR_MAX_UTILIZATION)
read_mode func
reroute_changed
# the routed estimate reads slower than extraction, so setup repair takes
# the worst endpoints only
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(REPAIR_MAX_UTILIZATION) \
  -repair_tns $::env(ROUTE_REPAIR_TNS_PCT)
repair_hold
reroute_changed

check_placement -verbose
global_connect
report_stage 7_1_groute
save_stage 7_1_groute
if {[info exists ::env(ROUTE_LAST_STEP)] && $::env(ROUTE_LAST_STEP) eq "global"} {
  exit
}

# timing gate
set wns [sta::format_time [sta::worst_slack_cmd max] 1]
if {$wns < -$::env(ROUTE_GATE_WNS_PS)} {
  error "setup slack $wns ps after global route, past the gate of -$::env(ROUTE_GATE_WNS_PS) ps"
}

# detailed route
detailed_route -output_drc $results/reports/7_route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $results/reports/7_route_antennas.rpt
if {![design_is_routed]} {
  error "nets left unrouted"
}
save_stage 7_route

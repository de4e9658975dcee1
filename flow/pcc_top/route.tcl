set ::clock_tree_built 1
source flow/common.tcl
source flow/pcc_top/corners.tcl
open_design $results/7_1_groute.odb

# timing gate
set report [open $results/reports/7_1_groute.rpt]
set wns ""
regexp -line {^wns max (\S+)} [read $report] - wns
close $report
if {$wns eq ""} {
  error "no setup slack in $results/reports/7_1_groute.rpt"
}
if {$wns < -$::env(ROUTE_GATE_WNS_PS)} {
  error "setup slack $wns ps after global route, past the gate of -$::env(ROUTE_GATE_WNS_PS) ps"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $results/reports/7_route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $results/reports/7_route_antennas.rpt
if {![design_is_routed]} {
  error "nets left unrouted"
}
save_stage 7_route

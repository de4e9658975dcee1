set ::clock_tree_built 1
source flow/common.tcl
source flow/pcc_top/corners.tcl
source flow/eco_reports.tcl
source flow/eco_retry.tcl
set eco $::env(ECO_NAME)
open_design $results/$eco.odb
set block [ord::get_db_block]

proc take_out_wire {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

# nets routed again
# The ECO route's violations stay against wires that the router does not rip
# up; a new session clears them once their nets lose their wires. At the top
# the router stopped on a pin without an access point (DRT-1231) in that case
# too, and only a route of every net from the guides met no such pin, so the
# top takes out every net (ECO_CLEAN_NETS=all).
set destroyed 0
switch $::env(ECO_CLEAN_NETS) {
  violations {
    foreach name [drc_nets $results/reports/${eco}_drc.rpt] {
      incr destroyed [take_out_wire [$block findNet $name]]
    }
    puts "eco clean: $destroyed nets rerouted"
  }
  all {
    foreach net [$block getNets] {
      incr destroyed [take_out_wire $net]
    }
    puts "eco clean: $destroyed nets routed again"
  }
  default {
    error "ECO_CLEAN_NETS is $::env(ECO_CLEAN_NETS), not violations or all"
  }
}

# detailed route
# the top's clean-up route can stop on a pin without an access point as well,
# so it retries (ECO_CLEAN_RETRY=1)
if {$::env(ECO_CLEAN_RETRY)} {
  detailed_route_retrying $results/reports/${eco}_clean_drc.rpt
} else {
  detailed_route -output_drc $results/reports/${eco}_clean_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) \
    -drc_report_iter_step 5 -verbose 1
}
set left [llength [drc_nets $results/reports/${eco}_clean_drc.rpt]]
if {$left} {
  error "$left nets still in routing violations"
}
check_antennas -report_file $results/reports/${eco}_antennas.rpt
if {![design_is_routed -verbose]} {
  error "nets left unrouted"
}
save_stage ${eco}_clean

# extracted timing after the ECO
# extraction drops the router's patches, so it follows the saved database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/eco/$eco.spef
foreach corner [split $::env(TIMING_CORNERS)] {
  read_spef -corner $corner $results/eco/$eco.spef
}
report_stage $eco
report_corners $eco

set ::clock_tree_built 1
source flow/common.tcl
source flow/pcc_top/corners.tcl
source flow/eco_reports.tcl
source flow/eco_retry.tcl
set eco $::env(ECO_NAME)
open_design $results/$eco.odb
set block [ord::get_db_block]

# violations left by the ECO's route
# in the session that routed them the router keeps them against wires that
# it does not rip up; in a new one, with the wires of every net that they
# name taken out, it clears them
set destroyed 0
foreach name [drc_nets $results/reports/${eco}_drc.rpt] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco clean: $destroyed nets rerouted"
# the top's clean-up route can stop on a pin without an access point
# (DRT-1231), as the ECO's own route does
detailed_route_retrying $results/reports/${eco}_clean_drc.rpt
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

set ::clock_tree_built 1
source flow/common.tcl
source flow/pcc_top/corners.tcl
source flow/eco_reports.tcl
source flow/eco_retry.tcl
set eco $::env(ECO_NAME)
open_design $results/$eco.odb
set block [ord::get_db_block]

# every signal net routed again from the ECO's guides
# The ECO's route at the top stops on a pin without an access point
# (DRT-1231) and, restarted in the same session, kept 409 violations for 60
# iterations on the first rebuilt top; in a new session, with only the nets
# in violations taken out, the router stopped on the same pin again, and its
# restart kept 331. The router raises that error when a pin's shape reaches
# into a worker's box but none of its access points lie inside; a route of
# every net from the guides, as the first detailed route is, met no such
# pin on that ECO's database and ended with no violations in 23 minutes on
# 8 threads.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco clean: $destroyed nets routed again"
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

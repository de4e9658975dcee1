set ::clock_tree_built 1
source flow/common.tcl
source flow/pcc_top/corners.tcl
source flow/eco_reports.tcl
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
detailed_route -output_drc $results/reports/${eco}_clean_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) \
  -drc_report_iter_step 5 -verbose 1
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

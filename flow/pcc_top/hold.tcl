# endpoint delay cells on extracted parasitics
# The second ECO round's hold repair judged the nets that it changed by
# estimates, which put the command input's skid flops 15 ps earlier than the
# extraction does: their leaf buffer's input sees a 170 ps clock slew at FF
# on a 24-load branch. Here each endpoint under the hold margin is judged on
# the extracted database, and gets a delay cell at its pin where its setup
# slack allows it. A round that adds cells is routed and extracted again,
# since the new wires moved another endpoint by 5 ps; at most three rounds.
# Each extraction runs on the saved database in a session of its own.
set ::clock_tree_built 1
source flow/common.tcl
source flow/pcc_top/corners.tcl
source flow/eco_reports.tcl
source flow/eco_retry.tcl
source flow/pcc_top/eco_stage.tcl
set stage 7_hold
open_design $results/$::env(HOLD_INPUT).odb
set block [ord::get_db_block]
foreach corner [split $::env(TIMING_CORNERS)] {
  read_spef -corner $corner $results/$::env(HOLD_SPEF)
}
report_stage ${stage}_before
report_corners ${stage}_before

for {set round 1} {$round <= 3} {incr round} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] 1
  }

  # delay cells, named by round; a Verilog name cannot begin with a digit
  set eco hold_$round
  global_route -start_incremental
  hold_endpoint_cells $::env(HOLD_ENDPOINT_CELL) $::env(HOLD_ENDPOINT_MARGIN_PS) $::env(HOLD_ENDPOINT_SETUP_ROOM_PS)
  set new {}
  foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]]} {
      lappend new $inst
    }
  }
  puts "eco hold round $round: [llength $new] delay cells"
  if {![llength $new]} {
    global_route -end_incremental
    break
  }

  legalize_new_cells $places

  # the nets at the new cells lose their wires and are routed again
  foreach inst $new {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  detailed_route_retrying $results/reports/${eco}_drc.rpt
  set left [llength [drc_nets $results/reports/${eco}_drc.rpt]]
  if {$left} {
    error "$left nets still in routing violations"
  }
  if {![design_is_routed -verbose]} {
    error "nets left unrouted"
  }

  extract_saved $stage
  report_corners ${stage}_$round
}

set eco $stage
check_antennas -report_file $results/reports/${stage}_antennas.rpt
extract_saved $stage
report_stage $stage
report_corners $stage

set ::clock_tree_built 1
source flow/common.tcl
source flow/pcc_top/corners.tcl
open_design $results/7_route.odb
set block [ord::get_db_block]

# extracted parasitics, each corner reading them for itself
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $results/eco
write_spef $results/eco/7_route.spef
foreach corner [split $::env(TIMING_CORNERS)] {
  read_spef -corner $corner $results/eco/7_route.spef
}
report_stage 7_eco_before

# every instance's place and master before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# setup in the functional mode, then hold with the test ports free, so that
# the shift paths are repaired too
global_route -start_incremental
foreach port $::env(FREE_TEST_PORTS) {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(REPAIR_MAX_UTILIZATION)
foreach port $::env(FREE_TEST_PORTS) {
  unset_case_analysis [get_ports $port]
}
repair_hold
detailed_placement

# the wires of every net whose pins were added, moved or resized go, and
# the router takes those nets again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: [dict size $touched] nets touched, $rewired of them had wires"
global_route -end_incremental -congestion_report_file $results/reports/7_eco_congestion.rpt

detailed_route -output_drc $results/reports/7_eco_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $results/reports/7_eco_antennas.rpt
if {![design_is_routed]} {
  error "nets left unrouted"
}
global_connect
save_stage 7_eco

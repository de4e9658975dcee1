set ::clock_tree_built 1
source flow/common.tcl
source flow/pcc_top/corners.tcl
source flow/eco_reports.tcl
set eco $::env(ECO_NAME)
open_design $results/$::env(ECO_INPUT).odb

# pins of each net
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [cell_place $inst]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc cell_place {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} cell
  return "$cell [$inst getLocation] [$inst getOrient]"
}

# global routes first
# the resizer's callbacks crash OpenROAD on the first master change on a
# database without global routes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50

# extracted parasitics
foreach corner [split $::env(TIMING_CORNERS)] {
  read_spef -corner $corner $results/$::env(ECO_SPEF)
}
report_stage ${eco}_before
report_corners ${eco}_before

set block [ord::get_db_block]
set pins_before [net_pins]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [cell_place $inst]
}

# setup by threshold swaps
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -skip_pin_swap -match_cell_footprint

# slew and hold
# repair_timing rebuilds each changed net from global routes, which fail on
# a routed database (RSZ-0074), so rsz::repair_hold is called directly with
# Steiner estimates for the changed nets
est::set_parasitics_src placement
global_route -start_incremental
free_test_ports
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -max_utilization $::env(REPAIR_MAX_UTILIZATION)
foreach pattern $::env(HOLD_CELLS) {
  unset_dont_use [get_lib_cells */$pattern]
}
rsz::set_max_utilization [expr {$::env(REPAIR_MAX_UTILIZATION) / 100.0}]
foreach mode {func shift} {
  read_mode $mode
  rsz::repair_hold [sta::time_ui_sta $::env(SETUP_MARGIN_PS)] [sta::time_ui_sta $::env(ECO_HOLD_MARGIN_PS)] 0 \
    [expr {$::env(HOLD_MAX_BUFFER_PCT) / 100.0}] 10000 -1 0 0
}
read_mode func
foreach pattern $::env(HOLD_CELLS) {
  set_dont_use [get_lib_cells */$pattern]
}

# hold endpoint cells
if {$::env(ECO_ENDPOINT_CELL) ne ""} {
  hold_endpoint_cells $::env(ECO_ENDPOINT_CELL) $::env(ECO_HOLD_MARGIN_PS) $::env(ECO_ENDPOINT_SETUP_ROOM_PS)
}

# legalize new cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
      && [dict get $places $name] eq [cell_place $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute changed nets
set rerouted 0
dict for {name list} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $list} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: [llength $locked] cells held in place, $rerouted nets rerouted"
global_route -end_incremental

# detailed route
# the router can stop on an untouched net's pin with no access point
# (DRT-1231); that net loses its wires and the route runs again
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $results/reports/${eco}_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) \
      -drc_report_iter_step 5 -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
    error "detailed route: $message after $attempt attempts"
  }
  foreach {line pin} $pins {
    regexp {^(.*)/([^/]+)$} $pin whole inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: no access point on $pin, net [$net getName] rerouted"
  }
}
check_antennas -report_file $results/reports/${eco}_antennas.rpt
if {![design_is_routed -verbose]} {
  error "nets left unrouted"
}
save_stage $eco

# long wire split
# The clean-up route can put a long wire on a resistive layer beside more
# neighbours than the ECO saw: on one rebuilt top the 136 um rst_n wire ran
# on M3 and seven groups of rst_n paths, all in LVT, missed setup by up to
# 36.8 ps. Such a wire is split halfway by a buffer.
set ::clock_tree_built 1
source flow/common.tcl
source flow/pcc_top/corners.tcl
source flow/eco_reports.tcl
source flow/eco_retry.tcl
set stage 7_split
open_design $results/$::env(SPLIT_INPUT).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global routes first
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50

foreach corner [split $::env(TIMING_CORNERS)] {
  read_spef -corner $corner $results/$::env(SPLIT_SPEF)
}
report_stage ${stage}_before
report_corners ${stage}_before

proc pin_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc pin_point {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# violating paths
# a path end goes stale at the next timing query, so each is read at once
proc violating_paths {margin_ps} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin_ps] {
    set names [lmap pin [lreverse [[$path_end path] pins]] { get_full_name $pin }]
    lappend paths [list [sta::time_sta_ui [$path_end slack]] $names]
  }
  return $paths
}

# slowest wire of a path
proc slowest_wire {names} {
  set worst {}
  set worst_ps 0
  for {set i 0} {$i + 1 < [llength $names]} {incr i} {
    set from [get_pins -quiet [lindex $names $i]]
    set to [get_pins -quiet [lindex $names [expr {$i + 1}]]]
    if {$from eq "" || $to eq ""
        || [get_property $from direction] ne "output" || [get_property $to direction] ne "input"} {
      continue
    }
    set wire_ps [expr {[pin_arrival $to] - [pin_arrival $from]}]
    if {$wire_ps > $worst_ps} {
      set worst [lrange $names $i [expr {$i + 1}]]
      set worst_ps $wire_ps
    }
  }
  return [list {*}$worst $worst_ps]
}

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
est::set_parasitics_src placement
global_route -start_incremental
set split_nets {}
set buffers {}
while {[llength $buffers] < $::env(SPLIT_MAX_BUFFERS)} {
  set split 0
  foreach path [violating_paths $::env(SPLIT_SETUP_MARGIN_PS)] {
    lassign $path slack names
    lassign [slowest_wire $names] driver load wire_ps
    if {$driver eq "" || $wire_ps < $::env(SPLIT_WIRE_PS)} {
      continue
    }
    set net [get_nets -of_objects [get_pins $driver]]
    set name [get_full_name $net]
    if {$name in $split_nets} {
      continue
    }
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    # buffer halfway to the load
    set from [pin_point [get_pins $driver]]
    set to [pin_point [get_pins $load]]
    set half [expr {[distance $from $to] / 2}]
    set pins {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[distance $from [pin_point $pin]] >= $half} {
        lappend pins $pin
      }
    }
    set x [expr {([lindex $from 0] + [lindex $to 0]) / 2.0 / $dbu}]
    set y [expr {([lindex $from 1] + [lindex $to 1]) / 2.0 / $dbu}]
    set buffer split_[llength $buffers]
    insert_buffer -buffer_cell $::env(SPLIT_BUFFER) -net $name -load_pins $pins \
      -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
    puts [format "split: %s, %.1f ps from %s to %s, %d of %d loads behind %s at (%.1f, %.1f), path slack %.1f ps" \
      $name $wire_ps $driver $load [llength $pins] $fanout \
      $buffer $x $y $slack]
    lappend split_nets $name
    lappend buffers $buffer
    set split 1
    break
  }
  if {!$split} {
    break
  }
}
puts "split: [llength $buffers] wires split"

if {[llength $buffers]} {
  # legalize the new buffers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $existing [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name $split_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental

if {[llength $buffers]} {
  detailed_route_retrying $results/reports/${stage}_drc.rpt
  set left [llength [drc_nets $results/reports/${stage}_drc.rpt]]
  if {$left} {
    error "$left nets still in routing violations"
  }
}
check_antennas -report_file $results/reports/${stage}_antennas.rpt
if {![design_is_routed -verbose]} {
  error "nets left unrouted"
}
save_stage $stage

# extracted timing after the split
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/eco/$stage.spef
foreach corner [split $::env(TIMING_CORNERS)] {
  read_spef -corner $corner $results/eco/$stage.spef
}
report_stage $stage
report_corners $stage

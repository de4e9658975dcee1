# targets
set target_utilization 0.53
set utilization_tolerance 0.03
set target_aspect {1.4 1.5}
set target_orientations {MY R0 MY R0}
set target_channel_um 20.0
set channel_tolerance_um 1.0
set minimum_keepout_um 2.0
set target_top_layer M6
set target_supply_layer M6
set target_chains 4
set pin_groups {
  clk clk
  reset_test {rst_n scan_ test_mode partition_id status_idle}
  command command_
  stream0 stream0_
  stream1 stream1_
  writeback writeback_
  export export_
  import import_
  config config_
}

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

foreach name {CHECK_DB CHECK_LEGAL SDC_FILE SHIFT_SDC_FILE CORE_UTILIZATION SRAM_MASTER SRAM_ORIENTATIONS
    SRAM_CHANNEL_UM SRAM_HALO_UM PIN_LAYER PIN_FIELD_WEST_UM CORE_MARGIN_UM MAX_ROUTING_LAYER SUPPLY_PIN_LAYER SCAN_CHAINS} {
  if {![info exists ::env($name)]} {
    error "setting $name is missing"
  }
}
if {![file exists $::env(CHECK_DB)]} {
  error "database $::env(CHECK_DB) is missing"
}

# flow settings
puts "settings"
check {$::env(CORE_UTILIZATION) == $target_utilization} \
  "utilization setting $::env(CORE_UTILIZATION) is the target $target_utilization"
check {$::env(SRAM_ORIENTATIONS) eq $target_orientations} \
  "sram orientations $::env(SRAM_ORIENTATIONS) from west to east"
check {abs($::env(SRAM_CHANNEL_UM) - $target_channel_um) <= $channel_tolerance_um} \
  "sram channel setting $::env(SRAM_CHANNEL_UM) um"
check {$::env(SRAM_HALO_UM) >= $minimum_keepout_um} "sram keep-out setting $::env(SRAM_HALO_UM) um"
check {$::env(MAX_ROUTING_LAYER) eq $target_top_layer} "top routing layer $::env(MAX_ROUTING_LAYER)"
check {$::env(SUPPLY_PIN_LAYER) eq $target_supply_layer} "supply pin layer $::env(SUPPLY_PIN_LAYER)"
check {$::env(SCAN_CHAINS) == $target_chains} "scan chains $::env(SCAN_CHAINS)"

# design and constraints
source flow/common.tcl
read_libraries
read_db $::env(CHECK_DB)
utl::teeStringBegin
read_timing_setup
set sdc_log [utl::teeStringEnd]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set die [$block getDieArea]
set core [$block getCoreArea]
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]

check {[$block getMaxRoutingLayer] == $top_level} \
  "signal routing up to $target_top_layer (level [$block getMaxRoutingLayer])"

puts "constraints"
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $sdc_log]
check {$unmatched == 0} "every name in $::env(SDC_FILE) matches ($unmatched do not)"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
  -multiple_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_log -> unconstrained
check {$unconstrained == 0} "no unconstrained endpoint ($unconstrained)"
check {[string trim $setup_log] eq ""} "check_setup is clean"
if {[string trim $setup_log] ne ""} {
  puts [join [lrange [split $setup_log "\n"] 0 20] "\n"]
}
utl::teeStringBegin
read_sdc $::env(SHIFT_SDC_FILE)
set shift_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $shift_log]
check {$unmatched == 0} "every name in $::env(SHIFT_SDC_FILE) matches ($unmatched do not)"

# outline and utilization
puts "outline"
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # fill does not count
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $::env(SRAM_MASTER)} {
    lappend srams $inst
  } elseif {![$master isBlock]} {
    lappend cells $inst
  }
}
set utilization [expr {$used / $core_area}]
check {abs($utilization - $target_utilization) <= $utilization_tolerance} \
  [format "utilization %.3f within %.2f of %.2f" $utilization $utilization_tolerance $target_utilization]
set aspect [expr {double([$core dx]) / [$core dy]}]
check {$aspect >= [lindex $target_aspect 0] && $aspect <= [lindex $target_aspect 1]} \
  [format "core %.2f x %.2f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]

# srams
puts "srams"
check {[llength $srams] == [llength $target_orientations]} "[llength $srams] $::env(SRAM_MASTER) instances"
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
set orientations [lmap inst $srams {$inst getOrient}]
check {$orientations eq $target_orientations} "orientations from west to east: $orientations"
foreach inst $srams {
  set box [$inst getBBox]
  set name [$inst getName]
  check {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} "$name fixed ([$inst getPlacementStatus])"
  check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax]
    && [$box yMax] <= [$core yMax]} "$name inside the core"
  check {[$core yMax] - [$box yMax] <= 0.1 * $dbu} "$name against the north edge"
  set grid [$tech getManufacturingGrid]
  check {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name on the manufacturing grid"
}
for {set i 0} {$i < [llength $srams]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $srams]} {incr j} {
    set a [[lindex $srams $i] getBBox]
    set b [[lindex $srams $j] getBBox]
    check {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]} \
      "[[lindex $srams $i] getName] and [[lindex $srams $j] getName] apart"
  }
}
foreach {west east} $srams {
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  check {abs($channel - $target_channel_um) <= $channel_tolerance_um} \
    [format "pin channel %.2f um between [$west getName] and [$east getName]" $channel]
}

# keep-outs
puts "keep-outs"
set halo [expr {round($::env(SRAM_HALO_UM) * $dbu)}]
foreach inst $srams {
  set box [$inst getBBox]
  set x1 [expr {max([$core xMin], [$box xMin] - $halo)}]
  set y1 [expr {max([$core yMin], [$box yMin] - $halo)}]
  set x2 [expr {min([$core xMax], [$box xMax] + $halo)}]
  set y2 [expr {min([$core yMax], [$box yMax] + $halo)}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {![$blockage isSoft] && [$keepout xMin] <= $x1 && [$keepout yMin] <= $y1
        && [$keepout xMax] >= $x2 && [$keepout yMax] >= $y2} {
      set covered 1
    }
  }
  check {$covered} "[$inst getName] keep-out of $::env(SRAM_HALO_UM) um"
  set rows 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] > $x1 && [$rbox xMin] < $x2 && [$rbox yMax] > $y1 && [$rbox yMin] < $y2} {
      incr rows
    }
  }
  check {$rows == 0} "no row inside [$inst getName]'s keep-out ($rows)"
  # global placement may still overlap cells that legalization moves
  if {$::env(CHECK_LEGAL)} {
    set inside 0
    foreach cell $cells {
      set cbox [$cell getBBox]
      incr inside [expr {[$cbox xMax] > $x1 && [$cbox xMin] < $x2 && [$cbox yMax] > $y1 && [$cbox yMin] < $y2}]
    }
    check {$inside == 0} "no cell inside [$inst getName]'s keep-out ($inside)"
  }
}

# pins
puts "pins"
set pins {}
set off_edge {}
set high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    check {[llength $layers] > 0 && [lsort -unique $layers] eq $target_supply_layer} \
      "supply pins of $name on $target_supply_layer ([lsort -unique $layers])"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend off_edge $name
    continue
  }
  set box [lindex $boxes 0]
  if {[$box yMin] != [$die yMin]} {
    lappend off_edge $name
  }
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    lappend high $name
  }
  lappend pins [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
}
check {[llength $off_edge] == 0} "every signal pin on the spine edge ([llength $off_edge] elsewhere: [lrange $off_edge 0 4])"
check {[llength $high] == 0} "no signal pin above $target_top_layer ([llength $high])"
proc group_of {name} {
  foreach {group prefixes} $::pin_groups {
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} {
        return $group
      }
    }
  }
  return none
}
set runs {}
set previous ""
foreach pin [lsort -integer -index 1 $pins] {
  set group [group_of [lindex $pin 0]]
  if {$group ne $previous} {
    lappend runs $group
    set previous $group
  }
  if {[lindex $pin 0] eq "clk"} {
    set clk_x [lindex $pin 1]
  }
}
check {[llength $runs] == [llength [lsort -unique $runs]] && "none" ni $runs} "pins grouped by interface: $runs"
# the west part of the edge lies over the top's halo SRAM column
set free_west [expr {[$die xMin] + round(($::env(CORE_MARGIN_UM) + $::env(PIN_FIELD_WEST_UM)) * $dbu)}]
set west_pins {}
foreach pin $pins {
  if {[lindex $pin 1] < $free_west} {
    lappend west_pins [lindex $pin 0]
  }
}
check {[llength $west_pins] == 0} "no signal pin within $::env(PIN_FIELD_WEST_UM) um of the west end ([llength $west_pins]: [lrange $west_pins 0 4])"

# supply connections
puts "supply"
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
check {[llength $unconnected] == 0} "every supply pin on its net ([llength $unconnected] open: [lrange $unconnected 0 4])"
foreach net {VDD VSS} {
  if {$::env(CHECK_LEGAL)} {
    set grid_error [catch {check_power_grid -net $net}]
  } else {
    set grid_error [catch {check_power_grid -net $net -floorplanning}]
  }
  check {!$grid_error} "$net grid connected"
}

# scan chains
puts "scan"
proc is_scan {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}
proc passes_through {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
# sinks through buffers and inverters
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes_through $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks [$output getNet]]
        }
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port $bterm]
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  incr scan_flops [is_scan $inst]
}
set lengths {}
set chained 0
set enable_sinks [sinks [[$block findBTerm scan_en] getNet]]
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set in [$block findBTerm "scan_in\[$chain\]"]
  set out "scan_out\[$chain\]"
  set length 0
  set ends ""
  set net [expr {$in eq "NULL" ? "NULL" : [$in getNet]}]
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next ""
    foreach sink [sinks $net] {
      lassign $sink kind term
      if {$kind eq "port"} {
        if {[$term getName] eq $out} {
          set ends $out
        }
      } elseif {[[$term getMTerm] getName] eq "SI" && [is_scan [$term getInst]]} {
        set next [$term getInst]
      }
    }
    if {$ends ne "" || $next eq ""} {
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  check {$ends eq $out} "chain $chain runs from scan_in\[$chain\] to $out ($length flops)"
  lappend lengths $length
  incr chained $length
}
check {$chained == $scan_flops} "every scan flop on a chain ($chained of $scan_flops)"
check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains balanced: $lengths"
set enabled 0
foreach sink $enable_sinks {
  lassign $sink kind term
  if {$kind eq "pin" && [[$term getMTerm] getName] eq "SE"} {
    incr enabled
  }
}
check {$enabled == $scan_flops} "scan_en reaches every scan enable ($enabled of $scan_flops)"

if {$failures} {
  error "floorplan check: $failures failed"
}
puts "floorplan check: all passed"

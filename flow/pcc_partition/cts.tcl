source flow/common.tcl
open_design $results/5_3_place.odb
set block [ord::get_db_block]

# clock wires estimated on M5
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# srams off the tree
# the tree builder would give the banks a macro tree of their own, clocked
# apart from the flops; they rejoin the register tree once it is built
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
    lappend srams [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# clock tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -apply_ndr none -repair_clock_nets

# srams onto the register tree
# each bank gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer of flops on the ungated tree, so that
# it sits at the flops' depth
proc flop_leaves {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set flops 0
    set others 0
    foreach sink [$output getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      if {[string match {SDF*} [[[$sink getInst] getMaster] getName]]} {
        incr flops
      } else {
        incr others
      }
    }
    if {$flops > 0 && $others == 0} {
      lappend found [list $inst $net]
    } else {
      lappend found {*}[flop_leaves $output]
    }
  }
  return $found
}

# the buffer's feed is the leaf's parent net or one above it, whichever
# brings the bank nearest the flops' mean arrival at the slow corner; a
# bank's walk up stops once a feed arrives early
proc tree_ancestors {net} {
  set nets {}
  while {$net ne "NULL"} {
    lappend nets $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $nets
}

proc mean_flop_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match {SDF*} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [mean_flop_arrival]
puts [format "sram clock: flops' mean arrival %.1f ps" $target]

set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFERS)]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
set banks {}
set leaves [flop_leaves [lindex $srams 0 1]]
foreach sram $srams {
  lassign $sram iterm root
  lassign [$iterm getAvgXY] ok x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf inst parent
    lassign [$inst getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer for [[$iterm getInst] getName]"
  }
  lassign $best leaf parent
  set sram_inst [$iterm getInst]
  set box [$sram_inst getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set bx [expr {$x + $side * int(($::env(SRAM_HALO_UM) + 1.0) * $dbu) - ($side < 0 ? [$buffer_master getWidth] : 0)}]
  set by [expr {min($y, [[$block getCoreArea] yMax] - [$buffer_master getHeight])}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend banks [dict create buffer $buffer pin [get_pins [$sram_inst getName]/$::env(SRAM_CLOCK_PIN)] \
    feeds [tree_ancestors $parent] best "" gap 1e30 walking 1]
  puts [format "sram clock: %s beside leaf %s, %.1f um away" [$sram_inst getName] [$leaf getName] \
    [expr {double($best_distance) / $dbu}]]
  incr index
}

# all banks step up together, one estimate a step
for {set level 0} {[llength [lsearch -all -exact [lmap bank $banks {dict get $bank walking}] 1]]} {incr level} {
  foreach bank $banks {
    if {[dict get $bank walking]} {
      [[dict get $bank buffer] findITerm A] connect [lindex [dict get $bank feeds] $level]
    }
  }
  estimate_parasitics -placement
  set stepped {}
  foreach bank $banks {
    if {[dict get $bank walking]} {
      set feed [lindex [dict get $bank feeds] $level]
      set arrival [get_property [dict get $bank pin] arrival_max_rise]
      puts [format "sram clock: %s from %s arrives at %.1f ps" [get_full_name [dict get $bank pin]] [$feed getName] $arrival]
      if {abs($arrival - $target) < [dict get $bank gap]} {
        dict set bank best $feed
        dict set bank gap [expr {abs($arrival - $target)}]
      }
      [[dict get $bank buffer] findITerm A] disconnect
      if {$arrival <= $target || $level + 1 >= [llength [dict get $bank feeds]]} {
        dict set bank walking 0
      }
    }
    lappend stepped $bank
  }
  set banks $stepped
}
foreach bank $banks {
  [[dict get $bank buffer] findITerm A] connect [dict get $bank best]
}

# clock arrival at every register and bank clock pin, late at the slow
# corner and early at the fast one, with the spread of each kind
proc report_clock_arrivals {name} {
  set pins [all_registers -clock_pins]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
      lappend pins {*}[get_pins [$inst getName]/$::env(SRAM_CLOCK_PIN)]
    }
  }
  set pins [lsort -unique $pins]
  set out [open $::env(RESULTS)/reports/${name}_clock.txt w]
  array set late {}
  array set early {}
  foreach pin $pins {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    switch -glob $master {
      ICG*    { set kind gate }
      fakeram* { set kind sram }
      default { set kind flop }
    }
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    lappend late($kind) $max
    lappend early($kind) $min
    puts $out [format "%-6s %8.1f %8.1f  %s" $kind $max $min [get_full_name $pin]]
  }
  set all_late {}
  foreach kind [lsort [array names late]] {
    set values [lsort -real $late($kind)]
    set sum [tcl::mathop::+ {*}$values]
    set line [format "clock %s %s: %d pins, slow late %.1f..%.1f mean %.1f, fast early %.1f..%.1f" \
      $name $kind [llength $values] [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}] \
      [tcl::mathfunc::min {*}$early($kind)] [tcl::mathfunc::max {*}$early($kind)]]
    puts $line
    puts $out $line
    if {$kind ne "gate"} {
      lappend all_late {*}$values
    }
  }
  set all_late [lsort -real $all_late]
  set line [format "clock %s sinks: slow insertion %.1f..%.1f, skew %.1f ps" $name \
    [lindex $all_late 0] [lindex $all_late end] [expr {[lindex $all_late end] - [lindex $all_late 0]}]]
  puts $line
  puts $out $line
  close $out
  report_clock_latency -include_internal_latency -digits 1 >> $::env(RESULTS)/reports/${name}_clock.txt
}

# constraints with the built tree
# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_timing_setup
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
report_clock_arrivals 6_cts_tree
report_stage 6_cts_tree

# timing repair at both corners
repair_design -max_utilization $::env(REPAIR_MAX_UTILIZATION)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(REPAIR_MAX_UTILIZATION)
repair_hold

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_arrivals 6_cts
report_stage 6_cts
save_stage 6_cts

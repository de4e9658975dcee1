# clock net split on the routed tree
# On the first routed build of the release 1.1 top, one branch net of the
# register tree (24 leaf buffers over 62 by 39 um) gave its loads a 205 ps
# slew at SS and reached its far leaves 67 ps after its driver's output, where
# the other branches take 2 to 28 ps: its 271 flops came 40 ps later than the
# rest of the tree, and held the port register skew (63.9 ps) and the flat
# skew over their limits. A branch net whose loads see more than
# CLOCK_SPLIT_SLEW_PS at the slow corner gets a second driver of the same
# cell, from the same input net: its loads are cut in two at the median of
# the longer side of their box, and each driver moves to the middle of its
# half. The clean-up stage (7_clock_clean) routes every net again, and a
# third ECO round (7_swap, with its own clean-up) repairs setup and hold on
# that stage's extraction. The same stage takes out delay buffers that hold
# whole groups of registers late (CLOCK_BYPASS_LATE_PS, below).
set ::clock_tree_built 1
source flow/common.tcl
source flow/pcc_top/corners.tcl
source flow/eco_reports.tcl
source flow/eco_retry.tcl
source flow/pcc_top/eco_stage.tcl
set stage 7_clock
open_design $results/$::env(CLOCK_SPLIT_INPUT).odb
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
  read_spef -corner $corner $results/$::env(CLOCK_SPLIT_SPEF)
}
report_stage ${stage}_before
report_corners ${stage}_before

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# branch nets of the tree: a CLOCK_SPLIT_CELLS buffer that drives only such
# buffers
proc branch_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2} {
      continue
    }
    set buffers 1
    foreach iterm [concat [list $driver] $loads] {
      set master [[$iterm getInst] getMaster]
      if {![string match $::env(CLOCK_SPLIT_CELLS) [$master getName]]} {
        set buffers 0
        break
      }
    }
    if {$buffers} {
      lappend nets [list $net $driver $loads]
    }
  }
  return $nets
}

proc load_slew {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin slew_max_rise]
}

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set split {}
foreach item [branch_nets] {
  lassign $item net driver loads
  set worst 0
  foreach iterm $loads {
    set worst [expr {max($worst, [load_slew $iterm])}]
  }
  if {$worst <= $::env(CLOCK_SPLIT_SLEW_PS)} {
    continue
  }
  lappend split [list $net $driver $loads $worst]
}

# late delay buffers: a delay buffer that the tree builder added for
# balance (CLOCK_BYPASS_CELLS by name) is taken out when every register
# under it arrives more than CLOCK_BYPASS_LATE_PS after the mean of the top's
# registers at SS. In the release run two of them held the gated entries of
# one stream merge buffer 27 ps late: those 675 flops were the latest sinks
# of the flat tree (532.9 to 548.4 ps, against 531.8 ps for the next), and the
# next delay buffer's registers came at most 9 ps after the mean. The loads
# move to the buffer's input net.
proc clock_sinks_under {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output ""
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
          set output [$out getNet]
        }
      }
      if {$output ne ""} {
        lappend nets $output
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}
proc sink_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]
}
set bypass {}
if {[info exists ::env(CLOCK_BYPASS_LATE_PS)]} {
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL" || [[$clk getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set gate 0
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
        set gate 1
      }
    }
    if {!$gate} {
      set total [expr {$total + [sink_arrival $clk]}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  puts [format "clock bypass: mean register arrival %.1f ps at SS over %d registers" $mean $count]
  foreach inst [$block getInsts] {
    if {![string match $::env(CLOCK_BYPASS_CELLS) [$inst getName]] ||
        ![string match $::env(CLOCK_SPLIT_CELLS) [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [clock_sinks_under [[$inst findITerm Y] getNet]]
    if {![llength $sinks]} {
      continue
    }
    set first [tcl::mathfunc::min {*}[lmap iterm $sinks { sink_arrival $iterm }]]
    set late [expr {$first - $mean}]
    puts [format "clock bypass: %s, %d registers, earliest %.1f ps, %+.1f ps from the mean" \
      [$inst getName] [llength $sinks] $first $late]
    if {$late > $::env(CLOCK_BYPASS_LATE_PS)} {
      lappend bypass $inst
    }
  }
}

global_route -start_incremental
set changed {}
foreach item $split {
  lassign $item net driver loads worst
  set inst [$driver getInst]
  set name [$inst getName]
  set input [[$inst findITerm A] getNet]

  # the longer side of the loads' box
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [inst_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -integer -index 1 [lmap iterm $loads {
    list $iterm [lindex [inst_center [$iterm getInst]] $axis]
  }]]
  set half [expr {[llength $order] / 2}]
  set moved [lmap pair [lrange $order $half end] { lindex $pair 0 }]
  set kept [lmap pair [lrange $order 0 [expr {$half - 1}]] { lindex $pair 0 }]

  # second driver, the same cell, on the same input net
  set twin [odb::dbInst_create $block [$inst getMaster] ${name}_split]
  set twin_net [odb::dbNet_create $block [$net getName]_split]
  $twin_net setSigType CLOCK
  if {[set rule [$net getNonDefaultRule]] ne "NULL"} {
    $twin_net setNonDefaultRule $rule
  }
  [$twin findITerm A] connect $input
  [$twin findITerm Y] connect $twin_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $twin_net
  }

  # each driver in the middle of its loads
  foreach {cell group} [list $inst $kept $twin $moved] {
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [inst_center [$iterm getInst]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $group]
    dict unset existing [$cell getName]
    $cell setPlacementStatus PLACED
    $cell setLocation [expr {$sx / $n}] [expr {$sy / $n}]
  }
  puts [format "clock split: %s, %d loads, worst load slew %.1f ps at SS; %d loads moved to %s" \
    [$net getName] [llength $loads] $worst [llength $moved] [$twin getName]]
  lappend changed $net $twin_net $input
}
puts "clock split: [llength $split] nets split"

foreach inst $bypass {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  puts [format "clock bypass: %s taken out, %d loads moved to %s" \
    [$inst getName] [llength $loads] [$input getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[lsearch -exact $changed $input] < 0} {
    lappend changed $input
  }
}
puts "clock bypass: [llength $bypass] delay buffers taken out"

# the changed nets lose their wires and get global routes; the clean-up
# stage routes every net again from the guides, since in the release run a
# route of the split nets alone left 29 shorts of the split clock nets with
# their neighbours through 64 iterations and every retry
if {[llength $split] || [llength $bypass]} {
  legalize_new_cells $existing
  global_connect
  foreach net $changed {
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
save_stage $stage

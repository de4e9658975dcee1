source flow/common.tcl
source flow/pcc_top/corners.tcl
source flow/clock_feed.tcl
source flow/scan_order.tcl
source flow/pcc_top/clock_groups.tcl
open_design $results/5_3_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# macros off the clock net
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set partition_pins {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {$master eq $::env(PARTITION_MASTER)} {
    lappend partition_pins $iterm
  } elseif {$master eq $::env(SRAM_MASTER)} {
    lappend sram_pins $iterm
  }
}
if {[llength $partition_pins] != 4 || [llength $sram_pins] != 2} {
  error "clock net has [llength $partition_pins] partition and [llength $sram_pins] SRAM clock pins, expected 4 and 2"
}
foreach iterm [concat $partition_pins $sram_pins] {
  $iterm disconnect
}

# gates in the tree's flavour
# the network interface's output gate missed its enable setup at SS by
# 4.5 ps in the RTL's RVT, and the LVT gate's setup time is 14 to 17 ps
# shorter
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICG.*_75t_)([A-Z]+)$} $name - stem tag] && $tag ne $::env(CLOCK_GATE_TAG)} {
    $inst swapMaster [[ord::get_db] findMaster $stem$::env(CLOCK_GATE_TAG)]
    incr gates
  }
}
puts "clock gates: $gates swapped to $::env(CLOCK_GATE_TAG)"

# register tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -apply_ndr none -repair_clock_nets {*}$::env(CTS_OPTIONS)

set ::clock_tree_built 1
read_timing_setup
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# flops far from their leaf
# A flop apart from its gate's other flops, or hung on a branch net, gets a
# slow clock edge (up to 101.8 ps of slew at TT). It gets a buffer beside it,
# fed from the net above its leaf or from the branch net, which puts it at
# the leaves' depth.
proc split_far_sinks {max_um group_um buffer_master} {
  set block [ord::get_db_block]
  set limit [expr {$max_um * $::dbu}]
  set moves {}
  foreach net [$block getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set feed [[$driver findITerm A] getNet]
    lassign [$driver getLocation] x0 y0
    set branch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
        set branch 1
      }
    }
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match {SDF*} [[$sink getMaster] getName]]} {
        continue
      }
      lassign [$sink getLocation] x y
      if {$branch} {
        lappend moves [list $iterm $net $x $y]
      } elseif {abs($x - $x0) + abs($y - $y0) > $limit} {
        lappend moves [list $iterm $feed $x $y]
      }
    }
  }

  # far flops of one net within group_um of the first share a buffer at
  # their centre: sixteen output flops of the patched top, each with its
  # own buffer on one net 85 um from its driver, came 50 ps after the others
  set group_limit [expr {$group_um * $::dbu}]
  set groups {}
  foreach move $moves {
    lassign $move iterm feed x y
    set index -1
    for {set i 0} {$i < [llength $groups] && $group_limit > 0} {incr i} {
      lassign [lindex $groups $i] group_feed group_x group_y
      if {$group_feed eq $feed && abs($x - $group_x) + abs($y - $group_y) <= $group_limit} {
        set index $i
        break
      }
    }
    if {$index < 0} {
      lappend groups [list $feed $x $y {}]
      set index [expr {[llength $groups] - 1}]
    }
    set group [lindex $groups $index]
    lset groups $index 3 [concat [lindex $group 3] [list [list $iterm $x $y]]]
  }

  set count 0
  set flops 0
  foreach group $groups {
    lassign $group feed - - members
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set size [llength $members]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_near_$count]
    $buffer setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_near_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
      if {$size == 1} {
        puts [format "clock leaves: %s fed beside it" [[$iterm getInst] getName]]
      } else {
        puts [format "clock leaves: %s fed with %d others" [[$iterm getInst] getName] [expr {$size - 1}]]
      }
      incr flops
    }
    [$buffer findITerm Y] connect $net
    incr count
  }
  puts "clock leaves: $flops flops over $max_um um from their leaf buffer or on a branch net, $count buffers"
}
split_far_sinks $::env(CLOCK_SINK_REACH_UM) $::env(CLOCK_SINK_GROUP_UM) [[ord::get_db] findMaster $::env(CTS_BUFFERS)]
balance_ungated_flops
estimate_parasitics -placement
set register_loads [$clock_net getITerms]

# partition trunk
# the register tree's root gets its own buffer beside the port: on the
# port's net it made the trunk 40 ps later, and hung from the middle of the
# trunk it was 74 ps later than the partitions' flops
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFERS)]
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
proc new_buffer {master name x y} {
  set buffer [odb::dbInst_create $::block $master $name]
  set core [$::block getCoreArea]
  set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}
set trunk_count 0
proc trunk_to {net from to first} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
  set count [expr {max(1, int(ceil($length / $::env(TRUNK_STEP_UM))))}]
  for {set step $first} {$step <= $count} {incr step} {
    set buffer [new_buffer $::trunk_master clkbuf_trunk_$::trunk_count \
      [expr {$x0 + ($x1 - $x0) * $step / $count}] [expr {$y0 + ($y1 - $y0) * $step / $count}]]
    [$buffer findITerm A] connect $net
    set net [new_clock_net clknet_trunk_$::trunk_count]
    [$buffer findITerm Y] connect $net
    incr ::trunk_count
  }
  return $net
}

set spine_low 0
set spine_high 1e12
set channel_low 0
set channel_high 1e12
set pin_spots {}
foreach iterm $partition_pins {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] ok x y
  if {$y < ([$box yMin] + [$box yMax]) / 2} {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  }
  if {$x < [[$block getDieArea] xMax] / 2} {
    set channel_low [expr {max($channel_low, [$box xMax])}]
    set side west
  } else {
    set channel_high [expr {min($channel_high, [$box xMin])}]
    set side east
  }
  dict lappend pin_spots $side [list $iterm $x]
}
set spine_y [expr {($spine_low + $spine_high) / 2}]
set channel_x [expr {($channel_low + $channel_high) / 2}]
set port_box [[[$block findBTerm $::env(CLOCK_PORT)] getBPins] getBBox]
set middle [trunk_to $clock_net [list [$port_box xMin] [$port_box yMin]] [list $channel_x $spine_y] 0]
set register_head [new_buffer $trunk_master clkbuf_register_head [$port_box xMin] [$port_box yMin]]
set register_net [new_clock_net clknet_register_head]
foreach iterm $register_loads {
  $iterm disconnect
  $iterm connect $register_net
}
[$register_head findITerm A] connect $clock_net
[$register_head findITerm Y] connect $register_net
set branch_heads {}
dict for {side spots} $pin_spots {
  set pin_x [expr {([lindex $spots 0 1] + [lindex $spots 1 1]) / 2}]
  set first $trunk_count
  set branch [trunk_to $middle [list $channel_x $spine_y] [list $pin_x $spine_y] 1]
  foreach spot $spots {
    [lindex $spot 0] connect $branch
  }
  dict set branch_heads $side [list [[$block findInst clkbuf_trunk_$first] findITerm A] [lindex $spots 0 0]]
}

# branch balance
proc branch_arrival {side} {
  set iterm [lindex [dict get $::branch_heads $side] 1]
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
for {set step 0} {$step < $::env(CLOCK_BALANCE_STEPS)} {incr step} {
  estimate_parasitics -placement
  set west [branch_arrival west]
  set east [branch_arrival east]
  puts [format "clock balance: west partitions' pins %.1f ps, east %.1f" $west $east]
  if {abs($west - $east) <= $::env(BRANCH_BALANCE_PS)} {
    break
  }
  set side [expr {$west < $east ? "west" : "east"}]
  lassign [dict get $branch_heads $side] head pin
  set buffer [new_buffer $buffer_master clkbuf_branch_${side}_$step {*}[lrange [$head getAvgXY] 1 2]]
  set net [new_clock_net clknet_branch_${side}_$step]
  [$buffer findITerm A] connect [$head getNet]
  $head disconnect
  $head connect $net
  [$buffer findITerm Y] connect $net
  dict set branch_heads $side [list [$buffer findITerm A] $pin]
}

# balance against the partitions
set latency_line [exec grep {^final clock flop:} $::env(PARTITION_CLOCK_REPORT)]
set root_line [exec grep {^final clock root:} $::env(PARTITION_CLOCK_REPORT)]
if {![regexp {mean ([0-9.]+)} $latency_line - flop_mean] || ![regexp {mean ([0-9.]+)} $root_line - root_mean]} {
  error "no mean arrival at the flops or at the clock root in $::env(PARTITION_CLOCK_REPORT)"
}
set partition_latency [expr {$flop_mean - $root_mean}]
set partition_clock_pins [lmap iterm $partition_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
proc partition_flops_arrival {} {
  set sum 0.0
  foreach pin $::partition_clock_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $::partition_clock_pins] + $::partition_latency}]
}
proc delay_loads {loads name} {
  set first [lindex $loads 0]
  set source [$first getNet]
  lassign [$first getAvgXY] ok x y
  set buffer [new_buffer $::buffer_master $name $x $y]
  set net [new_clock_net ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  return [list [$buffer findITerm A]]
}
estimate_parasitics -placement
set partitions_at [partition_flops_arrival]
set registers_at [mean_flop_arrival]
puts [format "clock balance: partition insertion %.1f ps, partitions' flops %.1f, top flops %.1f" \
  $partition_latency $partitions_at $registers_at]

# both branches alike
set partition_loads [lmap side {west east} { list [lindex [dict get $branch_heads $side] 0] }]
set step 0
while {abs($partitions_at - $registers_at) > $::env(CLOCK_BALANCE_PS) && $step < $::env(CLOCK_BALANCE_STEPS)} {
  if {$registers_at < $partitions_at} {
    set register_loads [delay_loads $register_loads clkbuf_register_delay_$step]
  } else {
    set partition_loads [lmap loads $partition_loads side {west east} {
      delay_loads $loads clkbuf_partition_delay_${side}_$step
    }]
  }
  estimate_parasitics -placement
  set partitions_at [partition_flops_arrival]
  set registers_at [mean_flop_arrival]
  puts [format "clock balance: step %d, partitions' flops %.1f, top flops %.1f" $step $partitions_at $registers_at]
  incr step
}

# gate and leaf groups
balance_clock_groups_judged $partitions_at $::env(CLOCK_GROUP_TOLERANCE_PS) $::env(CLOCK_GROUP_PASSES) \
  $::env(CLOCK_DELAY_BUFFERS)
delay_failing_gates $partitions_at $::env(CLOCK_GROUP_TOLERANCE_PS) $::env(GATE_ENABLE_MARGIN_PS)
set registers_at [mean_flop_arrival]
puts [format "clock balance: partitions' flops %.1f, top flops %.1f" [partition_flops_arrival] $registers_at]

# halo SRAMs
# a feed from the register tree reached their far clock pins 100 ps after
# the top's flops, so they get their own branch from the tree's head buffer
set clearance [expr {round($::env(SRAM_HALO_UM) * $dbu)}]
set feed_spots {}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] ok x y
  lappend feed_spots [list $iterm [expr {$x + $clearance}] $y]
}
set split_x [expr {([lindex $feed_spots 0 1] + [lindex $feed_spots 1 1]) / 2}]
set first $trunk_count
set split [trunk_to $register_net [list [$port_box xMin] [$port_box yMin]] [list $split_x $spine_y] 0]
set sram_loads [list [[$block findInst clkbuf_trunk_$first] findITerm A]]
foreach spot $feed_spots {
  lassign $spot iterm x y
  $iterm connect [trunk_to $split [list $split_x $spine_y] [list $x $y] 1]
}
set sram_clock_pins [lmap iterm $sram_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
estimate_parasitics -placement
set srams_at [mean_of $sram_clock_pins]
set step 0
while {$registers_at - $srams_at > $::env(CLOCK_BALANCE_PS) && $step < $::env(CLOCK_BALANCE_STEPS)} {
  set sram_loads [delay_loads $sram_loads clkbuf_sram_delay_$step]
  estimate_parasitics -placement
  set srams_at [mean_of $sram_clock_pins]
  incr step
}
puts [format "clock balance: halo SRAMs %.1f ps after %d delay buffers, top flops %.1f" $srams_at $step $registers_at]

# scan links within clock leaves
reorder_scan_chains
estimate_parasitics -placement

# clock arrival report
proc report_top_clock {name} {
  set out [open $::env(RESULTS)/reports/${name}_clock.txt w]
  array set late {}
  set pins [all_registers -clock_pins]
  foreach iterm $::sram_pins {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  foreach pin [lsort -unique $pins] {
    switch -glob [get_property [get_cells -of_objects $pin] ref_name] {
      ICG*          { set kind gate }
      fakeram*      { set kind sram }
      pcc_partition { continue }
      default       { set kind flop }
    }
    set max [get_property $pin arrival_max_rise]
    lappend late($kind) $max
    puts $out [format "%-9s %8.1f %8.1f  %s" $kind $max [get_property $pin arrival_min_rise] [get_full_name $pin]]
  }
  foreach pin $::partition_clock_pins {
    set max [get_property $pin arrival_max_rise]
    lappend late(partition) [expr {$max + $::partition_latency}]
    puts $out [format "%-9s %8.1f %8.1f  %s (pin; its flops %.1f later)" partition $max \
      [get_property $pin arrival_min_rise] [get_full_name $pin] $::partition_latency]
  }
  set sinks {}
  foreach kind [lsort [array names late]] {
    set values [lsort -real $late($kind)]
    set line [format "clock %s %s: %d pins, slow late %.1f..%.1f mean %.1f" $name $kind [llength $values] \
      [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    puts $line
    puts $out $line
    if {$kind ne "gate"} {
      lappend sinks {*}$values
    }
  }
  set sinks [lsort -real $sinks]
  set line [format "clock %s sinks: slow insertion %.1f..%.1f, skew %.1f ps (partitions by their mean)" $name \
    [lindex $sinks 0] [lindex $sinks end] [expr {[lindex $sinks end] - [lindex $sinks 0]}]]
  puts $line
  puts $out $line
  close $out
}
report_top_clock 6_cts_tree
report_stage 6_cts_tree

# timing repair at both corners
free_test_ports
repair_design
read_mode func
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
repair_hold

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_top_clock 6_cts
report_stage 6_cts
remove_scan_repeaters
remove_clock_group_spares
save_stage 6_cts

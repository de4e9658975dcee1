set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set twins [lmap pair $::env(SCAN_TWINS) { lindex [split $pair :] 1 }]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chain ends
set ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm $::env(SCAN_OUT_PORT)\[$chain\]]
  if {$bterm eq "NULL"} {
    error "scan port $::env(SCAN_OUT_PORT)\[$chain\] not found"
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set input [$buffer findITerm A]

  # back to the partition pin
  set net [$input getNet]
  set source ""
  while {$source eq "" && $net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      set source $driver
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {$source eq ""} {
    error "scan_out\[$chain\] is not fed by a partition chain"
  }
  lappend ends [list $chain $input [lindex [center [$source getBBox]] 0] [lindex [center [$buffer getBBox]] 0]]
}

# flop groups by x
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach twin $twins {
    if {[string match ${twin}_* $master]} {
      lappend flops [list $inst {*}[center [$inst getBBox]]]
      break
    }
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chains} {
  error "only $total scan flops for $chains chains"
}
set ends [lsort -integer -index 2 $ends]

# columns walked up and down
set column [expr {round($::env(SCAN_COLUMN_UM) * $dbu)}]
set group 0
foreach end $ends {
  lassign $end chain input - port_x
  set members [lrange $flops [expr {$group * $total / $chains}] [expr {($group + 1) * $total / $chains - 1}]]
  incr group
  set west [lindex $members 0 1]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set index [expr {($x - $west) / $column}]
    lappend keyed [list $inst $index [expr {$index % 2 ? -$y : $y}]]
  }
  set order [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  if {$port_x < ([lindex $members 0 1] + [lindex $members end 1]) / 2} {
    set order [lreverse $order]
  }

  set previous [$input getNet]
  $input disconnect
  foreach item $order {
    set si [[lindex $item 0] findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[[lindex $item 0] findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "scan flop [[lindex $item 0] getName] has no output net"
    }
  }
  $input connect $previous
  puts "scan: chain $chain takes [llength $order] top flops"
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)]
set twins {}
foreach pair $::env(SCAN_TWINS) {
  lappend twins [lindex [split $pair :] 1]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name not found"
  }
  return [$bterm getNet]
}

# chains of equal length
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach twin $twins {
    if {[string match ${twin}_* $master]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chains} {
  error "only $total scan flops for $chains chains"
}

# columns walked up and down
set column [expr {round($::env(SCAN_COLUMN_UM) * $dbu)}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set members [lrange $flops $first $last]
  set west [lindex $members 0 1]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set index [expr {($x - $west) / $column}]
    set height [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $inst $index $height]
  }
  set order [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

  # scan in
  set previous [port_net $::env(SCAN_IN_PORT)\[$chain\]]
  foreach iterm [$previous getITerms] {
    if {[is_buffer [$iterm getInst]] && [$iterm isInputSignal]} {
      set previous [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach item $order {
    set inst [lindex $item 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "scan flop [$inst getName] has no output net"
    }
  }

  # scan out, replacing the tie
  set out_name $::env(SCAN_OUT_PORT)\[$chain\]
  set out_net [port_net $out_name]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[is_tie $tie]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  } else {
    if {$driver ne ""} {
      set tie [$driver getInst]
      $driver disconnect
      if {[is_tie $tie]} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master ${out_name}_buffer]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin [[$block findBTerm $out_name] getBBox]
    $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
  }
  puts "scan: chain $chain has [llength $order] flops"
}

# macro clock feeds
# A macro clock pin is kept off the tree, or the builder gives it a tree of
# its own, and is fed here through a buffer beside it and a tap buffer at the
# tree net's driver. Wired straight to a net near the root, the long feed
# wires slowed every flop below it by about 40 ps.

# leaves of flops only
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

# nets up to the port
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
  if {$count == 0} {
    error "no scan flops to measure the clock's arrival at"
  }
  return [expr {$sum / $count}]
}

proc feed_macro_clocks {pins root target buffer_master clearance prefix} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set leaves [flop_leaves $root]
  if {![llength $leaves]} {
    error "no leaf buffer of flops below [$root getName]"
  }
  set core [$block getCoreArea]
  set feeds {}
  set index 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] ok x y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
      lassign [[lindex $leaf 0] getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    lassign $best leaf parent
    # buffer at the nearest edge
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set gap [expr {int($clearance * $dbu)}]
    set edges [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - [$buffer_master getWidth]}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - [$buffer_master getHeight]}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] - bx by
    set bx [expr {min(max($bx, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set by [expr {min(max($by, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    set buffer [odb::dbInst_create $block $buffer_master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    set tap [odb::dbInst_create $block $buffer_master ${prefix}_tap_$index]
    set tap_net [odb::dbNet_create $block ${prefix}_tap_net_$index]
    $tap_net setSigType CLOCK
    $tap setPlacementStatus PLACED
    [$tap findITerm Y] connect $tap_net
    [$buffer findITerm A] connect $tap_net
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend feeds [dict create tap $tap pin [get_pins $name] name $name \
      nets [tree_ancestors $parent] best "" gap 1e30 walking 1]
    puts [format "clock feed: %s beside leaf %s, %.1f um away" $name [$leaf getName] \
      [expr {double($best_distance) / $dbu}]]
    incr index
  }

  # step all pins up together
  for {set level 0} {[llength [lsearch -all -exact [lmap feed $feeds {dict get $feed walking}] 1]]} {incr level} {
    foreach feed $feeds {
      if {[dict get $feed walking]} {
        tap_tree_net [dict get $feed tap] [lindex [dict get $feed nets] $level]
      }
    }
    estimate_parasitics -placement
    set stepped {}
    foreach feed $feeds {
      if {[dict get $feed walking]} {
        set net [lindex [dict get $feed nets] $level]
        set arrival [get_property [dict get $feed pin] arrival_max_rise]
        puts [format "clock feed: %s from %s arrives at %.1f ps" [dict get $feed name] [$net getName] $arrival]
        if {abs($arrival - $target) < [dict get $feed gap]} {
          dict set feed best $net
          dict set feed gap [expr {abs($arrival - $target)}]
        }
        [[dict get $feed tap] findITerm A] disconnect
        if {$arrival <= $target || $level + 1 >= [llength [dict get $feed nets]]} {
          dict set feed walking 0
        }
      }
      lappend stepped $feed
    }
    set feeds $stepped
  }
  foreach feed $feeds {
    tap_tree_net [dict get $feed tap] [dict get $feed best]
  }
  estimate_parasitics -placement
}

# tap at the net's driver
proc tap_tree_net {tap net} {
  [$tap findITerm A] connect $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $tap setLocation {*}[[$iterm getInst] getLocation]
      return
    }
  }
  set pin [lindex [$net getBTerms] 0]
  if {$pin ne ""} {
    lassign [$pin getFirstPinLocation] ok x y
    set core [[ord::get_db_block] getCoreArea]
    set master [$tap getMaster]
    $tap setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
      [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  }
}

# clock source of a pin
proc clock_source {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return [list port $buffers]
    }
    if {![string match {BUF*} [[$driver getMaster] getName]]} {
      return [list [$driver getName] $buffers]
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list open $buffers]
}

proc mean_of {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc drives_gate {buffer} {
  # builder dummy loads drive no net
  set net [[$buffer findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set master [[[$load getInst] getMaster] getName]
    if {[string match {ICG*} $master]} {
      return 1
    }
    if {[string match {BUF*} $master] && [drives_gate [$load getInst]]} {
      return 1
    }
  }
  return 0
}

# ungated against gated flops
# the builder overshoots the delay chain above the ungated flops by a buffer
# or two, so its lowest buffers are taken out while that brings the groups
# closer
proc balance_ungated_flops {} {
  set block [ord::get_db_block]
  set ungated {}
  set gated {}
  set chain {}
  foreach inst [$block getInsts] {
    if {![string match {SDF*} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    lassign [clock_source $iterm] source buffers
    set pin [get_pins [$inst getName]/CLK]
    if {$source eq "port"} {
      lappend ungated $pin
      if {![llength $chain]} {
        foreach buffer $buffers {
          if {[string match delaybuf_* [$buffer getName]] && ![drives_gate $buffer]} {
            lappend chain $buffer
          }
        }
      }
    } else {
      lappend gated $pin
    }
  }
  if {![llength $ungated] || ![llength $gated]} {
    puts "clock balance: [llength $ungated] ungated and [llength $gated] gated flops, nothing to balance"
    return
  }
  estimate_parasitics -placement
  set gap [expr {[mean_of $ungated] - [mean_of $gated]}]
  puts [format "clock balance: %d ungated flops %.1f ps after %d gated ones, %d delay buffers above them" \
    [llength $ungated] $gap [llength $gated] [llength $chain]]
  foreach buffer $chain {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set step [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] - \
      [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    if {$step >= 2 * $gap} {
      break
    }
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $input
      }
    }
    set name [$buffer getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    set gap [expr {[mean_of $ungated] - [mean_of $gated]}]
    puts [format "clock balance: %s taken out, ungated flops now %.1f ps after gated ones" $name $gap]
  }
}

# clock groups
proc clock_groups {} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match {SDF*} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    lassign [clock_source $iterm] source buffers
    if {$source eq "port"} {
      set handle [[lindex $buffers 0] findITerm A]
    } else {
      set handle [[$block findInst $source] findITerm CLK]
    }
    dict lappend groups $handle [get_pins [$inst getName]/CLK]
  }
  return $groups
}

# group balance
proc balance_clock_groups {target tolerance passes buffer_master} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set groups [clock_groups]
    set moved 0
    set delayed 0
    set worst 0.0
    dict for {handle pins} $groups {
      set mean [mean_of $pins]
      set error [expr {$mean - $target}]
      set worst [expr {max($worst, abs($error))}]
      if {abs($error) <= $tolerance} {
        continue
      }
      set inst [$handle getInst]
      set pin [get_pins [$inst getName]/[[$handle getMTerm] getName]]
      set arrival [get_property $pin arrival_max_rise]
      if {$error > 0} {
        set best ""
        set best_error [expr {abs($error)}]
        foreach net [lrange [tree_ancestors [$handle getNet]] 1 end] {
          set driver ""
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              set driver $iterm
            }
          }
          if {$driver eq ""} {
            break
          }
          set earlier [expr {$arrival - [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]}]
          if {abs($error - $earlier) < $best_error} {
            set best $net
            set best_error [expr {abs($error - $earlier)}]
          }
        }
        if {$best ne ""} {
          $handle disconnect
          $handle connect $best
          incr moved
        }
      } else {
        lassign [$inst getLocation] x y
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_balance_$added]
        set net [odb::dbNet_create $block clknet_balance_$added]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [$handle getNet]
        $handle disconnect
        $handle connect $net
        [$buffer findITerm Y] connect $net
        incr added
        incr delayed
      }
    }
    puts [format "clock groups: pass %d, %d groups, worst %.1f ps from %.1f, %d moved up, %d delayed" \
      $pass [dict size $groups] $worst $target $moved $delayed]
    if {$moved + $delayed == 0} {
      break
    }
  }
  estimate_parasitics -placement
}

# clock nets across the banks
# The builder places branch points over the banks as if they were not there,
# and detailed placement then moves them to either side, so a branch could
# cross a bank twice. Such buffers move to their loads, and a leaf with flops
# on both sides gets a twin beside the far ones.
proc crosses_bank {x0 y0 x1 y1 banks} {
  foreach box $banks {
    lassign $box xmin ymin xmax ymax
    if {$y0 < $ymin || $y0 > $ymax || $y1 < $ymin || $y1 > $ymax} {
      continue
    }
    if {($x0 < $xmin && $x1 > $xmax) || ($x1 < $xmin && $x0 > $xmax)} {
      return 1
    }
  }
  return 0
}

# loads by bank side
proc bank_sides {loads banks} {
  set groups {}
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] gx gy
      if {![crosses_bank $x $y $gx $gy $banks]} {
        lset groups $index 1 [concat [lindex $groups $index 1] [list $load]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $x $y] [list $load]]
    }
  }
  return [lmap group $groups {lindex $group 1}]
}

proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {int($sx / [llength $iterms])}] [expr {int($sy / [llength $iterms])}]]
}

proc untangle_bank_crossings {halo_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {int($halo_um * $dbu)}]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend banks [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved 0
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads] || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set parent ""
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [$iterm getInst]
      }
    }
    lassign [$driver getLocation] dx dy
    set sides [bank_sides $loads $banks]
    set home {}
    set away {}
    foreach side $sides {
      lassign [[[lindex $side 0] getInst] getLocation] x y
      if {![llength $home] && ![crosses_bank $dx $dy $x $y $banks]} {
        set home $side
      } else {
        lappend away $side
      }
    }
    if {![llength $away]} {
      continue
    }
    # builder dummy loads left out
    set leaf 1
    foreach load $loads {
      set inst [$load getInst]
      if {![string match SDF* [[$inst getMaster] getName]] && [[$inst getFirstOutput] getNet] ne "NULL"} {
        set leaf 0
      }
    }
    # back to the parent's side
    if {!$leaf && [llength $home] && $parent ne ""} {
      lassign [$parent getLocation] px py
      if {[crosses_bank $px $py $dx $dy $banks]} {
        foreach side $away {
          lassign [[[lindex $side 0] getInst] getLocation] x y
          if {![crosses_bank $px $py $x $y $banks]} {
            $driver setLocation {*}[centroid $side]
            incr moved
            break
          }
        }
        continue
      }
    }
    if {![llength $home]} {
      set away [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $away]
      set home [lindex $away 0]
      set away [lrange $away 1 end]
      $driver setLocation {*}[centroid $home]
      incr moved
    }
    if {[llength $away] && $leaf} {
      set input [[$driver findITerm A] getNet]
      foreach side $away {
        set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_side$split]
        set twin_net [odb::dbNet_create $block [$net getName]_side$split]
        $twin_net setSigType CLOCK
        $twin setLocation {*}[centroid $side]
        $twin setPlacementStatus PLACED
        [$twin findITerm A] connect $input
        [$twin findITerm Y] connect $twin_net
        foreach load $side {
          $load disconnect
          $load connect $twin_net
        }
        incr split
      }
    }
  }
  puts "clock nets across the banks: $moved buffers moved to their loads, $split leaves split"
  return [expr {$moved + $split}]
}

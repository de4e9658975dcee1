set report_file $::env(SPINE_REPORT)
file delete $report_file
file mkdir [file dirname $report_file]
set lines {}

# verdict last
proc finish {verdict} {
  lappend ::lines $verdict
  set report [open $::report_file w]
  puts $report [join $::lines \n]
  close $report
  # one line a puts and a flush before exit, since the report written at once
  # came out twice or garbled in a log file
  foreach line $::lines {
    puts $line
  }
  flush stdout
  exit [string match FAIL* $verdict]
}

proc fail {reason} {
  finish "FAIL spine_cuts $reason"
}

set budget $::env(SPINE_TRACK_BUDGET)
if {![string is double -strict $budget] || $budget <= 0 || $budget > 1} {
  fail "track budget '$budget' is not a share between 0 and 1"
}
if {![file exists $::env(ROUTED_DB)]} {
  fail "no database $::env(ROUTED_DB)"
}
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# spine
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcc_partition"} continue
  set box [$inst getBBox]
  if {[$box yMax] < $die_middle} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
  incr count
}
if {$count != 4} {
  fail "expected four partitions, found $count"
}
set core [$block getCoreArea]

# tracks across the spine
set layers $::env(SPINE_LAYERS)
if {![llength $layers]} {
  fail "no spine layers given"
}
foreach name $layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} {
    fail "$name is not a horizontal routing layer"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "no $name tracks in the block"
  }
  set track_y($name) [lsort -integer [lmap y [$grid getGridY] {
    expr {$y >= $spine_bottom && $y <= $spine_top ? $y : [continue]}
  }]]
  if {![llength $track_y($name)]} {
    fail "no $name tracks across the spine"
  }
  set half_width($name) [expr {[$layer getWidth] / 2.0}]
  set blockages($name) {}
  set power_shapes($name) 0
}

# macros in the spine
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $spine_bottom || [$box yMin] >= $spine_top} continue
  foreach obstruction [$master getObstructions] {
    set name [[$obstruction getTechLayer] getName]
    if {$name ni $layers} continue
    lappend blockages($name) [list macro [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
foreach name $layers {
  set blockages($name) [lsort -unique $blockages($name)]
}

# supply shapes in the spine
# a strap blocks every track whose minimum-width wire would break the
# spacing at the strap's width, which is 0.072 um beside M6 straps against
# 0.032 um between signals
proc add_power_shape {name x0 y0 x1 y1} {
  global spine_bottom spine_top tech half_width blockages power_shapes
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set spacing [[$tech findLayer $name] getSpacing $width [expr {$x1 - $x0}]]
  set reach [expr {$spacing + $half_width($name)}]
  if {$y1 + $reach <= $spine_bottom || $y0 - $reach >= $spine_top} return
  lappend blockages($name) [list power [expr {$x0 - $spacing}] [expr {$x1 + $spacing}] \
    [expr {$y0 - $reach}] [expr {$y1 + $reach}]]
  incr power_shapes($name)
}

foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        set name [[$shape getTechLayer] getName]
        if {$name in $layers} {
          add_power_shape $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      lassign [$shape getViaXY] via_x via_y
      foreach pad [$via getBoxes] {
        set layer [$pad getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $layers} continue
        add_power_shape [$layer getName] [expr {$via_x + [$pad xMin]}] [expr {$via_y + [$pad yMin]}] \
          [expr {$via_x + [$pad xMax]}] [expr {$via_y + [$pad yMax]}]
      }
    }
  }
}
foreach name $::env(SPINE_STRAP_LAYERS) {
  if {$name in $layers && $power_shapes($name) == 0} {
    fail "no supply shapes across the spine on $name"
  }
}

# cuts at gcell centres
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
  fail "no global routing grid in $::env(ROUTED_DB)"
}
set gcells [$grid getGridX]
set step [expr {round($::env(SPINE_CUT_STEP_UM) * $dbu)}]
set cuts {}
set last -1
foreach left [lrange $gcells 0 end-1] right [lrange $gcells 1 end] {
  set x [expr {($left + $right) / 2}]
  if {$x <= [$core xMin] || $x >= [$core xMax]} continue
  if {$last < 0 || $x - $last >= $step} {
    lappend cuts $x
    set last $x
  }
}
if {![llength $cuts]} {
  fail "no gcell centre inside the core"
}

# blocked tracks at each cut
foreach x $cuts {
  foreach name $layers {
    set tracks $track_y($name)
    array unset taken
    foreach blockage $blockages($name) {
      lassign $blockage source x0 x1 y0 y1
      if {$x <= $x0 || $x >= $x1} continue
      set first [expr {[lsearch -bisect -real $tracks $y0] + 1}]
      for {set i $first} {$i < [llength $tracks] && [lindex $tracks $i] < $y1} {incr i} {
        if {[lindex $tracks $i] > $y0 && ![info exists taken($i)]} {
          set taken($i) $source
        }
      }
    }
    set blocked($x,$name,macro) 0
    set blocked($x,$name,power) 0
    foreach {i source} [array get taken] {
      incr blocked($x,$name,$source)
    }
    set free($x,$name) [expr {[llength $tracks] - $blocked($x,$name,macro) - $blocked($x,$name,power)}]
    set used($x,$name) 0
  }
}

# global-route use
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    incr guides
    set name [[$guide getLayer] getName]
    if {$name ni $layers} continue
    set box [$guide getBox]
    if {[$box yMax] <= $spine_bottom || [$box yMin] >= $spine_top} continue
    foreach x $cuts {
      if {[$box xMin] < $x && [$box xMax] > $x} {
        incr used($x,$name)
      }
    }
  }
}

# report
# a cut with no free track shows no share, and fails if anything crosses it
proc percent {share} {
  expr {$share == Inf ? "--" : [format %.1f%% [expr {100 * $share}]]}
}

lappend lines [format "spine %.3f to %.3f um, budget %.0f%% of the free tracks of each layer at each cut" \
  [expr {double($spine_bottom) / $dbu}] [expr {double($spine_top) / $dbu}] [expr {100 * $budget}]]
lappend lines [join [lmap name $layers {
  format "%s %d supply shapes" $name $power_shapes($name)
}] ", "]
lappend lines [format "%9s %5s %6s %6s %6s %6s %6s %7s" x_um layer tracks macro power free used share]
foreach name $layers {
  set worst($name) -1.0
  set over($name) {}
}
foreach x $cuts {
  foreach name $layers {
    set line [format "%9.2f %5s %6d %6d %6d %6d" [expr {double($x) / $dbu}] $name [llength $track_y($name)] \
      $blocked($x,$name,macro) $blocked($x,$name,power) $free($x,$name)]
    if {!$guides} {
      lappend lines [append line [format " %6s %7s" -- --]]
      continue
    }
    if {$free($x,$name) == 0} {
      set share [expr {$used($x,$name) ? Inf : 0.0}]
    } else {
      set share [expr {double($used($x,$name)) / $free($x,$name)}]
    }
    append line [format " %6d %7s" $used($x,$name) [percent $share]]
    if {$share > $budget} {
      append line " over"
      lappend over($name) [format %.2f [expr {double($x) / $dbu}]]
    }
    if {$share > $worst($name)} {
      set worst($name) $share
      set worst_x($name) $x
    }
    lappend lines $line
  }
}
foreach name $layers {
  set power_counts [lsort -integer [lmap x $cuts {set blocked($x,$name,power)}]]
  lappend lines [format "%s supply shapes block %d to %d tracks a cut" \
    $name [lindex $power_counts 0] [lindex $power_counts end]]
}
if {!$guides} {
  fail "no global routing guides in $::env(ROUTED_DB)"
}
foreach name $layers {
  set x $worst_x($name)
  lappend lines [format "%s worst cut at x = %.2f um, %d of %d free tracks (%s)" $name \
    [expr {double($x) / $dbu}] $used($x,$name) $free($x,$name) [percent $worst($name)]]
}
set figures [join [lmap name $layers {format "%s %s" $name [percent $worst($name)]}] ", "]
set failed [lmap name $layers {
  expr {[llength $over($name)] ? "$name over the budget at x = [join $over($name) {, }] um" : [continue]}
}]
if {[llength $failed]} {
  fail "worst $figures, [join $failed {, }]"
}
finish [format "PASS spine_cuts worst %s of the free tracks, budget %.0f%%" $figures [expr {100 * $budget}]]

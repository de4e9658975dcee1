# clock groups one at a time
# Changing every group of a pass at once did not converge at the top, since
# a late group moved onto an ancestor net makes every group below it later.
# A change is kept only if it lowers the worst error, or keeps it and lowers
# the sum of squared errors.

# group errors
# a group's mean is read from eight of its flops, which keeps a judgement at
# about 4.5 s against 8 s for all flops
proc group_samples {groups} {
  set samples [dict create]
  dict for {handle pins} $groups {
    set step [expr {max(1, [llength $pins] / 8)}]
    set picked {}
    for {set i 0} {$i < [llength $pins] && [llength $picked] < 8} {incr i $step} {
      lappend picked [lindex $pins $i]
    }
    dict set samples $handle [list [llength $pins] $picked]
  }
  return $samples
}

proc group_score {samples target} {
  estimate_parasitics -placement
  set worst 0.0
  set squares 0.0
  dict for {handle sample} $samples {
    lassign $sample count pins
    set error [expr {[mean_of $pins] - $target}]
    set worst [expr {max($worst, abs($error))}]
    set squares [expr {$squares + $count * $error * $error}]
  }
  return [list $worst $squares]
}

proc score_better {new old} {
  lassign $new new_worst new_squares
  lassign $old old_worst old_squares
  if {$new_worst < $old_worst - 0.05} {
    return 1
  }
  return [expr {$new_worst <= $old_worst + 0.05 && $new_squares < $old_squares}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc move_handle {handle net} {
  $handle disconnect
  $handle connect $net
}

proc delay_handle {handle master name} {
  set block [ord::get_db_block]
  lassign [[$handle getInst] getLocation] x y
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$handle getNet]
  move_handle $handle $net
  [$buffer findITerm Y] connect $net
  return $buffer
}

# an undone delay buffer is only disconnected here and removed at the end of
# the stage, since a removal in mid-stage made repair_design crash
set ::clock_group_spares {}
proc undelay_handle {handle buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  move_handle $handle $input
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  lappend ::clock_group_spares [list $buffer $output]
}

proc remove_clock_group_spares {} {
  foreach pair $::clock_group_spares {
    lassign $pair buffer net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  puts "clock groups: [llength $::clock_group_spares] undone delay buffers removed"
  set ::clock_group_spares {}
}

proc balance_clock_groups_judged {target tolerance passes delay_masters} {
  set block [ord::get_db_block]
  set samples [group_samples [clock_groups]]
  set score [group_score $samples $target]
  set added 0
  set serial 0
  # delay of each buffer kind
  set delays [dict create]
  set ::clock_delays $delays
  puts [format "clock groups: %d groups, worst %.1f ps from %.1f at the start" \
    [dict size $samples] [lindex $score 0] $target]
  for {set pass 0} {$pass < $passes} {incr pass} {
    # worst groups first
    set order {}
    dict for {handle sample} $samples {
      set error [expr {[mean_of [lindex $sample 1]] - $target}]
      if {abs($error) > $tolerance} {
        lappend order [list $handle [expr {abs($error)}]]
      }
    }
    set order [lsort -real -decreasing -index 1 $order]
    set kept 0
    set undone 0
    foreach item $order {
      set handle [lindex $item 0]
      set pins [lindex [dict get $samples $handle] 1]
      set error [expr {[mean_of $pins] - $target}]
      if {abs($error) <= $tolerance} {
        continue
      }
      set inst [$handle getInst]
      set handle_pin [get_pins [$inst getName]/[[$handle getMTerm] getName]]
      if {$error > 0} {
        # late group
        set arrival [get_property $handle_pin arrival_max_rise]
        set from [$handle getNet]
        set best ""
        set best_error [expr {abs($error)}]
        foreach net [lrange [tree_ancestors $from] 1 end] {
          set driver [net_driver $net]
          if {$driver eq ""} {
            break
          }
          set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
          set earlier [expr {$arrival - [get_property $driver_pin arrival_max_rise]}]
          if {abs($error - $earlier) < $best_error} {
            set best $net
            set best_error [expr {abs($error - $earlier)}]
          }
        }
        if {$best eq ""} {
          continue
        }
        move_handle $handle $best
        set new [group_score $samples $target]
        if {[score_better $new $score]} {
          set score $new
          incr kept
        } else {
          move_handle $handle $from
          incr undone
        }
      } else {
        # early group
        # no delay where the handle is a buffer driving more than the group's
        # flops; one there made nine leaves of ungated flops 25 to 35 ps late
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [llength [[$output getNet] getITerms]] > [lindex [dict get $samples $handle] 0] + 1} {
          continue
        }
        incr serial
        set buffer [delay_handle $handle [[ord::get_db] findMaster [lindex $delay_masters 0]] clkbuf_group_$serial]
        if {![dict size $delays]} {
          foreach name $delay_masters {
            $buffer swapMaster [[ord::get_db] findMaster $name]
            estimate_parasitics -placement
            dict set delays $name [expr {[mean_of $pins] - $target - $error}]
          }
          puts "clock groups: delay buffers [dict map {name delay} $delays {format %.1f $delay}]"
          set ::clock_delays $delays
        }
        set best ""
        set best_error [expr {abs($error)}]
        dict for {name delay} $delays {
          if {abs($error + $delay) < $best_error} {
            set best $name
            set best_error [expr {abs($error + $delay)}]
          }
        }
        if {$best eq ""} {
          undelay_handle $handle $buffer
          continue
        }
        $buffer swapMaster [[ord::get_db] findMaster $best]
        set new [group_score $samples $target]
        if {[score_better $new $score]} {
          set score $new
          incr added
          incr kept
        } else {
          undelay_handle $handle $buffer
          incr undone
        }
      }
    }
    puts [format "clock groups: pass %d, %d outside %.0f ps, %d changes kept, %d undone, worst now %.1f ps" \
      $pass [llength $order] $tolerance $kept $undone [lindex $score 0]]
    if {$kept == 0} {
      break
    }
  }
  puts "clock groups: $added delay buffers added"
  estimate_parasitics -placement
}

# gate enable misses
# a gate's enable is timed to the gate's own clock, a subtree's delay ahead of
# its flops, so a gate inside the tolerance can still miss; such a gate gets
# the longest delay buffer that keeps its flops within the tolerance
proc delay_failing_gates {target tolerance margin} {
  if {![info exists ::clock_delays] || ![dict size $::clock_delays]} {
    error "no measured delay buffers for the clock gates"
  }
  estimate_parasitics -placement
  set samples [group_samples [clock_groups]]
  set count 0
  dict for {handle sample} $samples {
    set inst [$handle getInst]
    if {![string match {ICG*} [[$inst getMaster] getName]]} {
      continue
    }
    set enable [get_pins [$inst getName]/ENA]
    set slack [get_property $enable slack_max]
    if {$slack >= $margin} {
      continue
    }
    set error [expr {[mean_of [lindex $sample 1]] - $target}]
    set best ""
    dict for {name delay} $::clock_delays {
      if {$error + $delay <= $tolerance && ($best eq "" || $delay > [dict get $::clock_delays $best])} {
        set best $name
      }
    }
    if {$best eq ""} {
      puts [format "clock gates: %s enable slack %.1f ps, its flops %.1f ps from the target, no delay fits" \
        [$inst getName] $slack $error]
      continue
    }
    delay_handle $handle [[ord::get_db] findMaster $best] clkbuf_gate_$count
    incr count
    estimate_parasitics -placement
    puts [format "clock gates: %s enable slack %.1f ps, its flops %.1f ps from the target; %s ahead of it: %.1f ps, flops %.1f" \
      [$inst getName] $slack $error $best [get_property $enable slack_max] [expr {[mean_of [lindex $sample 1]] - $target}]]
  }
  puts "clock gates: $count delayed for their enables"
}

# threshold swaps on the routed top
# LVT and RVT cells share footprints, so a swap changes no wire and the
# extraction stays valid. In the delay buffer trial the re-route after the
# third ECO round took the stream output paths from +11.2 ps to -3.8 ps, and
# a delay cell at stream1_data[48] kept 7 shorts with the flop's scan input
# wire through every route attempt, so the last repairs of both are made
# here, where nothing is routed again.
set ::clock_tree_built 1
source flow/common.tcl
source flow/pcc_top/corners.tcl
source flow/eco_reports.tcl
open_design $results/$::env(SWAP_INPUT).odb
foreach corner [split $::env(TIMING_CORNERS)] {
  read_spef -corner $corner $results/$::env(SWAP_SPEF)
}
report_stage 7_vt_before
report_corners 7_vt_before
set block [ord::get_db_block]
set db [ord::get_db]

proc swap_flavour {inst from to} {
  set name [[$inst getMaster] getName]
  if {![regexp "^(.*_75t_)$from\$" $name - stem]} {
    return 0
  }
  set master [$::db findMaster $stem$to]
  if {$master eq "NULL"} {
    error "no $stem$to for [$inst getName]"
  }
  $inst swapMaster $master
  return 1
}

proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# a flop's data output, where a timing path leaves the clock tree
proc launch_pin {pin} {
  if {[get_property $pin direction] ne "output"} {
    return 0
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  return [expr {$net ne "NULL" && [$net getSigType] ne "CLOCK"}]
}

# worst hold over every corner and both modes, in ps
proc worst_hold {} {
  set worst 1e9
  foreach mode {func shift} {
    read_mode $mode
    foreach corner [split $::env(TIMING_CORNERS)] {
      set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
      set worst [expr {min($worst, $slack)}]
    }
  }
  read_mode func
  return $worst
}

proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
}

# hold below the margin at FF
# the launch flop and the data cells of the path go from LVT to RVT at once,
# and keep it only where every swapped output keeps SWAP_SETUP_ROOM_PS of
# setup slack; an endpoint left under the margin gets a delay cell in the
# hold stage that follows
set hold_refused {}
set hold_swapped 0
for {set round 1} {$round <= $::env(SWAP_MAX_ROUNDS)} {incr round} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay min -corner ff -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $::env(SWAP_HOLD_MARGIN_PS)] {
    set endpoint_pin [$path_end pin]
    set endpoint [get_full_name $endpoint_pin]
    if {$endpoint in $hold_refused} {
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    set cells {}
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $cells [$inst getName]] || [get_full_name $pin] eq $endpoint} {
        continue
      }
      if {[on_clock $inst] && !([[$inst getMaster] isSequential] && [launch_pin $pin])} {
        continue
      }
      if {[swap_flavour $inst $::env(FAST_TAG) $::env(SLOW_TAG)]} {
        dict set cells [$inst getName] $cell
      }
    }
    if {![dict size $cells]} {
      lappend hold_refused $endpoint
      puts [format "hold swap: %s at %.1f ps has no %s cell left" $endpoint $slack $::env(FAST_TAG)]
      continue
    }
    set room 1e9
    dict for {name cell} $cells {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set room [expr {min($room, [get_property $output slack_max])}]
      }
    }
    if {$room < $::env(SWAP_SETUP_ROOM_PS)} {
      dict for {name cell} $cells {
        swap_flavour [$block findInst $name] $::env(SLOW_TAG) $::env(FAST_TAG)
      }
      lappend hold_refused $endpoint
      puts [format "hold swap: %s at %.1f ps refused, setup %.1f ps after %d swaps" \
        $endpoint $slack $room [dict size $cells]]
      set changed 1
      break
    }
    set after [get_property $endpoint_pin slack_min]
    puts [format "hold swap: %s from %.1f to %.1f ps, %d cells to %s (%s), setup %.1f ps" \
      $endpoint $slack $after [dict size $cells] $::env(SLOW_TAG) [join [dict keys $cells]] $room]
    incr hold_swapped [dict size $cells]
    set changed 1
    break
  }
  if {!$changed} {
    break
  }
}
puts "hold swap: $hold_swapped cells swapped"

# setup below the margin
# every RVT cell of a path's data part goes to LVT at once; a path whose
# swaps would take hold under the floor anywhere keeps its cells
set hold_start [worst_hold]
puts [format "setup swap: setup %.1f ps at SS, hold %.1f ps" [worst_setup] $hold_start]
set refused {}
set swapped 0
for {set round 1} {$round <= $::env(SWAP_MAX_ROUNDS)} {incr round} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $::env(SWAP_SETUP_MARGIN_PS)] {
    set endpoint_pin [$path_end pin]
    set endpoint [get_full_name $endpoint_pin]
    if {$endpoint in $refused} {
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    set cells {}
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst in $cells || [on_clock $inst]} {
        continue
      }
      if {[swap_flavour $inst $::env(SLOW_TAG) $::env(FAST_TAG)]} {
        lappend cells $inst
      }
    }
    if {![llength $cells]} {
      lappend refused $endpoint
      puts [format "setup swap: %s at %.1f ps has no %s cell left" $endpoint $slack $::env(SLOW_TAG)]
      continue
    }
    set hold [worst_hold]
    if {$hold < $::env(SWAP_HOLD_FLOOR_PS) && $hold < $hold_start} {
      foreach inst $cells {
        swap_flavour $inst $::env(FAST_TAG) $::env(SLOW_TAG)
      }
      lappend refused $endpoint
      puts [format "setup swap: %s at %.1f ps refused, %d swaps would leave hold at %.1f ps" \
        $endpoint $slack [llength $cells] $hold]
      set changed 1
      break
    }
    set after [get_property $endpoint_pin slack_max]
    puts [format "setup swap: %s from %.1f to %.1f ps, %d cells to %s, hold %.1f ps" \
      $endpoint $slack $after [llength $cells] $::env(FAST_TAG) $hold]
    incr swapped [llength $cells]
    set changed 1
    break
  }
  if {!$changed} {
    break
  }
}
set setup [worst_setup]
puts [format "setup swap: %d cells swapped, setup %.1f ps at SS, hold %.1f ps" $swapped $setup [worst_hold]]
if {$setup < 0} {
  error [format "setup still %.1f ps at SS after the swaps" $setup]
}

save_stage 7_vt
report_stage 7_vt
report_corners 7_vt

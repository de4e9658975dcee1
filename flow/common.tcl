set_thread_count $::env(THREADS)
set results $::env(RESULTS)
set design $::env(DESIGN)
file mkdir $results/reports

proc read_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  set corners [split $::env(TIMING_CORNERS)]
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# stage input
proc open_design {input} {
  read_libraries
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_physical_libraries
    read_verilog $input
    link_design $::env(DESIGN)
  }
  read_timing_setup
}

proc read_timing_setup {} {
  read_mode func
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use [concat $::env(DONT_USE_CELLS) $::env(MACRO_NAMES)]
  # flow-only fanout limit
  if {[info exists ::env(MAX_FANOUT)]} {
    set_max_fanout $::env(MAX_FANOUT) [current_design]
  }
}

# modes
# a mode's SDC is read over the other one and replaces its clock and case
# values; hold slacks matched a session that read shift alone
proc read_mode {mode} {
  switch $mode {
    func  { read_sdc $::env(SDC_FILE) }
    shift { read_sdc $::env(SHIFT_SDC_FILE) }
    default { error "unknown mode $mode" }
  }
  set ::timing_mode $mode
}

# case analysis off the test controls, so that repair buffers their trees
proc free_test_ports {} {
  foreach port $::env(FREE_TEST_PORTS) {
    unset_case_analysis [get_ports $port]
  }
}

proc save_stage {name} {
  write_db $::env(RESULTS)/$name.odb
}

# stage reports
proc report_stage {name} {
  set file $::env(RESULTS)/reports/$name.rpt
  set paths [expr {[info exists ::env(REPORT_PATHS)] ? $::env(REPORT_PATHS) : 10}]
  report_checks -path_delay max -group_path_count $paths -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set summary [open $file a]
  foreach {label count} [cell_mix] {
    puts $summary "$label $count"
  }
  close $summary
  summarize_paths $::env(RESULTS)/reports/${name}_paths.txt 25
  puts "stage $name: wns [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps, [cell_mix]"
}

# threshold mix and utilization
proc cell_mix {} {
  array set count {LVT 0 RVT 0 SLVT 0 other 0}
  set total 0
  set area 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    set master [$master getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [[$inst getMaster] isBlock]} {
      continue
    }
    incr total
    switch -glob $master {
      *_ASAP7_75t_L  { incr count(LVT) }
      *_ASAP7_75t_R  { incr count(RVT) }
      *_ASAP7_75t_SL { incr count(SLVT) }
      default        { incr count(other) }
    }
  }
  set slvt_pct [expr {$total ? 100.0 * $count(SLVT) / $total : 0.0}]
  set core [$block getCoreArea]
  set utilization [expr {[$core dx] > 0 ? $area / ([$core dx] * double([$core dy])) : 0.0}]
  return [list cells $total lvt $count(LVT) rvt $count(RVT) slvt $count(SLVT) \
    other $count(other) slvt_pct [format %.1f $slvt_pct] utilization [format %.3f $utilization]]
}

# worst paths by register group
proc summarize_paths {file count} {
  set out [open $file w]
  puts $out [format "%8s %6s %8s %8s %8s  %s" slack levels cell_ps wire_ps buffer_ps "start -> end"]
  set seen {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -unique_paths_to_endpoint] {
    set ends {}
    foreach side {startpoint endpoint} {
      set name [get_full_name [get_property $path $side]]
      regsub {/[A-Z]+$} $name {} name
      regsub {\$_[A-Z0-9_]+_$} $name {} name
      lappend ends [regsub -all {\[[0-9]+\]} $name {[*]}]
    }
    if {[dict exists $seen $ends]} {
      continue
    }
    dict set seen $ends 1
    set levels 0
    set cell 0.0
    set wire 0.0
    set buffer 0.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        set step [expr {$arrival - $previous}]
        if {[get_property $pin direction] eq "output"} {
          incr levels
          set cell [expr {$cell + $step}]
          if {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set buffer [expr {$buffer + $step}]
          }
        } else {
          set wire [expr {$wire + $step}]
        }
      }
      set previous $arrival
    }
    puts $out [format "%8.1f %6d %8.1f %8.1f %8.1f  %s -> %s" [get_property $path slack] $levels \
      $cell $wire $buffer {*}$ends]
    if {[dict size $seen] >= $count} {
      break
    }
  }
  close $out
}

# hold repair
# the kit's delay cells are dont-use with the other fractional drives and
# are freed for hold repair only, where one replaces several buffers
proc repair_hold {} {
  if {[info exists ::env(HOLD_CELLS)]} {
    foreach pattern $::env(HOLD_CELLS) {
      unset_dont_use [get_lib_cells */$pattern]
    }
  }
  foreach mode {func shift} {
    read_mode $mode
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
      -max_utilization $::env(REPAIR_MAX_UTILIZATION) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
  }
  read_mode func
  if {[info exists ::env(HOLD_CELLS)]} {
    foreach pattern $::env(HOLD_CELLS) {
      set_dont_use [get_lib_cells */$pattern]
    }
  }
}

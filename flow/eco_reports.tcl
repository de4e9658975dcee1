# corner summary
proc report_corners {name} {
  set file $::results/reports/${name}_corners.txt
  set out [open $file w]
  foreach corner [split $::env(TIMING_CORNERS)] {
    set setup($corner) [sta::worst_slack_scene [sta::find_scene $corner] max]
  }
  foreach corner [split $::env(TIMING_CORNERS)] {
    set slews $::results/reports/${name}_slew_$corner.rpt
    report_check_types -scenes $corner -max_slew -violators > $slews
    set handle [open $slews]
    set violations [regexp -all {VIOLATED} [read $handle]]
    close $handle
    set line [format "stage %s %s: setup %s ps, hold %s ps, slew violations %d" $name $corner \
      [sta::format_time $setup($corner) 1] \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] min] 1] \
      $violations]
    puts $line
    puts $out $line
  }
  close $out
}

# nets in a violation report
proc drc_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {whole name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets $name
      }
    }
  }
  close $handle
  return [lsort -unique $nets]
}

# hold endpoint cells
proc hold_endpoint_cells {cell margin_ps room_ps} {
  set added 0
  set refused {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set names {}
    foreach mode {func shift} {
      read_mode $mode
      foreach path_end [find_timing_paths -path_delay min -slack_max $margin_ps \
                          -group_path_count 1000 -endpoint_path_count 1] {
        lappend names [get_full_name [$path_end pin]]
      }
    }
    read_mode func
    set names [lsort -unique $names]
    set inserted 0
    foreach name $names {
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if {$setup < $room_ps} {
        lappend refused $name
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name ${::eco}_hold_$added -net_name ${::eco}_hold_${added}_net
      incr added
      incr inserted
    }
    puts [format "eco hold pass %d: %d endpoints under %s ps, %d delay cells" $pass [llength $names] $margin_ps $inserted]
    if {!$inserted} {
      break
    }
  }
  foreach name [lsort -unique $refused] {
    puts "eco hold: $name has no setup room for a delay cell"
  }
}

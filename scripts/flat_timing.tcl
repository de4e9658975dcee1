proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is missing"
  }
  return $::env($name)
}

proc limit_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set lines {}
set failures {}
proc say {line} {
  lappend ::lines $line
}

proc judge {condition label line} {
  if {[uplevel 1 [list expr $condition]]} {
    say "$line: PASS"
  } else {
    say "$line: FAIL"
    lappend ::failures $label
  }
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# settings
set corner [setting CORNER]
set mode [setting MODE]
if {$corner ni {SS FF}} {
  error "CORNER is $corner, not SS or FF"
}
if {$mode ni {func shift}} {
  error "MODE is $mode, not func or shift"
}
set report_file [setting REPORT]
file delete -force $report_file
set port_file ""
if {$mode eq "func"} {
  set port_file [setting PORT_REPORT]
  file delete -force $port_file
}
set insertion_limit [limit_setting CLOCK_INSERTION_LIMIT_PS 600]
set skew_limit [limit_setting CLOCK_SKEW_LIMIT_PS 100]
set top_design pcc_top
set partition_design pcc_partition

# inputs
foreach name {MODE_SDC TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF} {
  set path [setting $name]
  if {![file isfile $path] || ![file readable $path]} {
    error "$name file $path is missing"
  }
}
set cell_libraries [setting LIBS]
set macro_libraries [setting MACRO_LIBS]
foreach path [concat $cell_libraries $macro_libraries] {
  if {![file isfile $path] || ![file readable $path]} {
    error "Liberty file $path is missing"
  }
}

# libraries
# the kit's cells have timing groups on output pins, which warn at every read
suppress_msg 1212
foreach path [concat $cell_libraries $macro_libraries] {
  read_liberty $path
}
# units in ps and fF before the SRAM library, in ns and pF, can set them
set_cmd_units -time ps -capacitance fF
set macro_cells {}
foreach library [get_libs *] {
  if {[file normalize [get_property $library filename]] in [lmap path $macro_libraries {file normalize $path}]} {
    foreach cell [get_lib_cells [get_name $library]/*] {
      lappend macro_cells [get_name $cell]
    }
  }
}
if {![llength $macro_cells]} {
  error "no macro cell read from $macro_libraries"
}

# netlists
# physical-only cells have no Liberty view and link as empty boxes; any
# other warning means the levels do not fit
sta::redirect_string_begin
set read_ok [catch {
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  set linked [link_design $top_design]
} read_error]
set link_log [sta::redirect_string_end]
if {$read_ok != 0} {
  error "link of $top_design failed: $read_error"
}
set link_problems {}
foreach line [split $link_log \n] {
  if {![regexp {^(Warning|Error)} $line]} continue
  if {[regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $line]} continue
  lappend link_problems $line
}
if {!$linked || [llength $link_problems]} {
  error "link of $top_design failed:\n[join [lrange $link_problems 0 9] \n]"
}
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition_design" *] {get_full_name $cell}]]
if {![llength $partitions]} {
  error "link of $top_design failed: no instance of $partition_design"
}
foreach partition $partitions {
  if {[llength [get_cells $partition/*]] == 0} {
    error "link of $top_design failed: $partition is empty"
  }
}

# parasitics
# a reading that names a net or pin missing from the netlist only warns, so
# every warning fails the reading
proc read_parasitics {path args} {
  sta::redirect_string_begin
  set status [catch {read_spef {*}$args $path} result]
  set log [sta::redirect_string_end]
  set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
  if {$status != 0 || !$result || [llength $problems]} {
    set scope [expr {[llength $args] ? [lindex $args end] : "the top"}]
    error "SPEF $path was not read fully for $scope ([llength $problems] warnings):\n[join [lrange $problems 0 9] \n]\n$result"
  }
}
read_parasitics $::env(TOP_SPEF)
foreach partition $partitions {
  read_parasitics $::env(PARTITION_SPEF) -path $partition
}

# drivers without parasitics
# a driver without loads has no wire
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
  } elseif {[regexp {^Found (\d+) partially unannotated} $line -> partial]} {
    set section partial
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    if {[regexp {/} $name]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net in {"" NULL}} continue
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_leaf] && [$other is_load]} {
        lappend unannotated $name
        break
      }
    }
    $iterator finish
  }
}
if {[llength $unannotated] || $partial} {
  error "SPEF reading left [llength $unannotated] drivers with loads unannotated and $partial partially\
    unannotated: [lrange $unannotated 0 9]"
}

# constraints
# the tree is built, so the mean-arrival procedures propagate the clocks
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set clocks [all_clocks]
if {![llength $clocks]} {
  error "$::env(MODE_SDC) defines no clock"
}
set clock_lines {}
foreach clock $clocks {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    error "clock [get_name $clock] is not propagated"
  }
  lappend clock_lines [format "clock %s: period %.1f ps, %s" [get_name $clock] [get_property $clock period] \
    [expr {[$clock is_virtual] ? "virtual" : "propagated"}]]
}

# clock gates held open
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# which leaves every register behind it untimed, so those pins are set to X
# and the gate is timed as open
set held_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {![sta::is_clock $pin] && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held_pins $pin
    }
  }
}
if {[llength $held_pins]} {
  suppress_msg 1521
  set_logic_dc $held_pins
}
set held_names [dict create]
foreach pin $held_pins {
  dict set held_names [get_full_name $pin] 1
}

# scan inputs under held SE
# The kit's scan flops check SI only when SE is 1, which OpenSTA ignores under
# case analysis: in the functional mode it timed the scan input port into a
# partition's first chain flop, 84.7 ps short, on a pin that the held SE keeps
# from the flop. The SI checks are disabled on flops whose SE propagates to 0.
set scan_held {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*" *] {
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  if {[llength $enable] != 1} {
    error "scan flop [get_full_name $cell] has no single SE pin"
  }
  if {[sta::pin_sim_logic_value $enable] eq "0"} {
    lappend scan_held $cell
  }
}
if {[llength $scan_held]} {
  set_disable_timing -from CLK -to SI $scan_held
}
# held SI pins left out
foreach cell $scan_held {
  dict set held_names [get_full_name $cell]/SI 1
}
set scan_line [format "scan inputs: %d scan flops with SE held at 0, their SI checks off" [llength $scan_held]]

# slack
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
if {![timed [sta::time_sta_ui $setup_worst]] || ![timed [sta::time_sta_ui $hold_worst]]} {
  error "no constrained path in $::env(MODE_SDC)"
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_log [sta::redirect_string_end]
set unconstrained_pins {}
foreach line [lrange [split [string trim $unconstrained_log] \n] 1 end] {
  set name [string trim $line]
  if {$name ne "" && ![dict exists $held_names $name]} {
    lappend unconstrained_pins $name
  }
}
set unconstrained [llength $unconstrained_pins]

say [format "flat %s %s: setup WNS %s ps TNS %s ps, hold WNS %s ps TNS %s ps, unconstrained endpoints %d" \
  $mode $corner [ps $setup_worst] [ps [sta::total_negative_slack_cmd max]] \
  [ps $hold_worst] [ps [sta::total_negative_slack_cmd min]] $unconstrained]
judge {$setup_worst >= 0} setup \
  "flat setup: WNS [ps $setup_worst] ps, [sta::endpoint_violation_count max] endpoints failing"
judge {$hold_worst >= 0} hold \
  "flat hold: WNS [ps $hold_worst] ps, [sta::endpoint_violation_count min] endpoints failing"
foreach line $clock_lines {
  say $line
}
say "clock gates: [llength $held_pins] inputs held at 1 set to X"
say $scan_line
judge {$unconstrained == 0} unconstrained "flat unconstrained endpoints: $unconstrained"
foreach name [lrange $unconstrained_pins 0 9] {
  say "  unconstrained $name"
}

# worst paths
foreach {side label} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack]
  if {![llength $ends]} {
    error "no $label path found"
  }
  say ""
  say "worst $label paths (slack ps, start, end)"
  foreach path_end [lrange $ends 0 4] {
    say [format "  %8.1f  %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# clock insertion and skew
if {$mode eq "func" && $corner eq "SS"} {
  set sinks {}
  set unclocked {}
  set counts [dict create flop 0 sram 0 unclocked 0]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set kind [expr {[get_name [[$pin instance] cell]] in $macro_cells ? "sram" : "flop"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![sta::is_clock $pin] || ![timed $arrival]} {
      dict incr counts unclocked
      lappend unclocked "$kind [get_full_name $pin]"
      continue
    }
    dict incr counts $kind
    lappend sinks [list $arrival [get_full_name $pin] $kind]
  }
  set sinks [lsort -real -index 0 $sinks]
  set arrivals [lmap sink $sinks {lindex $sink 0}]
  say ""
  judge {[dict get $counts flop] > 0 && [dict get $counts sram] > 0 && [dict get $counts unclocked] == 0} \
    "clock sinks" [format "flat clock sinks: %d flops, %d SRAM clock pins, %d without clock arrival" \
      [dict get $counts flop] [dict get $counts sram] [dict get $counts unclocked]]
  foreach sink [lrange $unclocked 0 9] {
    say "  no clock at $sink"
  }
  if {[llength $sinks]} {
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    set skew [expr {$latest - $earliest}]
    say [format "clock insertion: min %.1f ps, max %.1f ps, mean %.1f ps, skew %.1f ps" \
      $earliest $latest [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $skew]
    set by_scope [dict create]
    foreach sink $sinks {
      set scope [lindex [split [lindex $sink 1] /] 0]
      if {$scope ni $partitions} {
        set scope $top_design
      }
      dict lappend by_scope $scope [lindex $sink 0]
    }
    foreach scope [lsort [dict keys $by_scope]] {
      set own [dict get $by_scope $scope]
      say [format "  %-16s %6d sinks, insertion %.1f to %.1f ps" $scope [llength $own] \
        [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]
    }
    say "earliest sinks (ps)"
    foreach sink [lrange $sinks 0 9] {
      say [format "  %8.1f  %-4s  %s" [lindex $sink 0] [lindex $sink 2] [lindex $sink 1]]
    }
    say "latest sinks (ps)"
    foreach sink [lreverse [lrange $sinks end-9 end]] {
      say [format "  %8.1f  %-4s  %s" [lindex $sink 0] [lindex $sink 2] [lindex $sink 1]]
    }
    judge {$latest <= $insertion_limit && $skew <= $skew_limit} clock \
      [format "flat clock: insertion max %.1f ps (limit %s), skew %.1f ps (limit %s)" \
        $latest $insertion_limit $skew $skew_limit]
  } else {
    judge 0 clock "flat clock: no clocked sink"
  }
}

# path reports, before the port table changes the analysis
set path_reports ""
foreach {side label} {max setup min hold} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1
  append path_reports "\n$label paths\n" [sta::redirect_string_end]
}

# partition port slack
# A hierarchical pin has no timing vertex, so a port's slack is taken at the
# leaf loads on its far side, where every path through it ends. The clock
# port is left out, since its slack is that of every path its clock launches.
# Clock reconvergence credit is turned off first: a required time carries the
# credit of its endpoint's worst path back to every fanin, so a path across
# the boundary would read too well; without it a port's slack is low by at
# most its own path's credit.
if {$mode eq "func"} {
  set started [clock milliseconds]
  sta::set_crpr_enabled 0
  set side [expr {$corner eq "SS" ? "max" : "min"}]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set ports [dict create]
  foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
      set port [$pin port_name]
      set input [expr {[get_property $pin direction] eq "input"}]
      set slack ""
      set reason none
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {![$other is_leaf]} continue
        set inside [expr {[string first "$partition/" [get_full_name $other]] == 0}]
        if {[sta::pin_sim_logic_value $other] in {0 1}} {
          set reason constant
        }
        if {[$other is_load] && $inside == $input} {
          if {[sta::is_clock $other]} {
            set reason clock
            continue
          }
          set value [get_property $other slack_$side]
          if {[timed $value] && ($slack eq "" || $value < $slack)} {
            set slack $value
          }
        }
      }
      $iterator finish
      if {$reason eq "none" && [regexp {^scan_(in|out)\[} $port]} {
        set reason scan
      }
      if {![dict exists $ports $port]} {
        dict set ports $port [list "" "" $reason]
      }
      lassign [dict get $ports $port] worst instance
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        dict set ports $port [list $slack $partition $reason]
      }
    }
  }
  puts [format "port slack: %d pins queried in %.1f s" [expr {[dict size $ports] * [llength $partitions]}] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]

  set timed_rows {}
  set free_rows {}
  set free_counts [dict create constant 0 clock 0 scan 0 none 0]
  dict for {port entry} $ports {
    lassign $entry slack instance reason
    if {$slack eq ""} {
      lappend free_rows [list $port $reason]
      dict incr free_counts $reason
    } else {
      lappend timed_rows [list $port $slack $instance]
    }
  }
  set timed_rows [lsort -real -index 1 $timed_rows]
  set free_rows [lsort -index 0 [lsort -index 1 $free_rows]]

  set out [open $port_file w]
  puts $out [format "%-28s %14s  %s" port worst_slack_ps instance]
  foreach row $timed_rows {
    puts $out [format "%-28s %14.1f  %s" {*}$row]
  }
  foreach row $free_rows {
    lassign $row port reason
    puts $out [format "%-28s %14s  %s" $port unconstrained [expr {$reason eq "none" ? "no path" : $reason}]]
  }
  set summary [list "port slack: $check at $corner over [llength $partitions] instances, without clock reconvergence credit"]
  if {[llength $timed_rows]} {
    lassign [lindex $timed_rows 0] port slack instance
    lappend summary [format "port slack: %d ports, worst %.1f ps at %s of %s" [dict size $ports] $slack $port $instance]
  } else {
    lappend summary "port slack: [dict size $ports] ports, none timed"
  }
  lappend summary [format "port slack: %d timed, unconstrained %d constant, %d clock, %d scan, %d without a reason" \
    [llength $timed_rows] [dict get $free_counts constant] [dict get $free_counts clock] \
    [dict get $free_counts scan] [dict get $free_counts none]]
  foreach line $summary {
    puts $out $line
  }
  close $out
  say ""
  foreach line $summary {
    say $line
  }
  judge {[llength $timed_rows] && [lindex $timed_rows 0 1] >= 0} "port slack" \
    "flat port slack: worst [expr {[llength $timed_rows] ? [format %.1f [lindex $timed_rows 0 1]] : "none"}] ps"
  judge {[dict get $free_counts none] == 0} "unconstrained ports" \
    "flat unconstrained ports without a reason: [dict get $free_counts none]"
}

# report completeness
set expected {{^flat \S+ \S+: setup WNS} {^worst setup paths} {^worst hold paths}}
if {$mode eq "func"} {
  lappend expected {^port slack: \d+ ports}
}
if {$mode eq "func" && $corner eq "SS"} {
  lappend expected {^flat clock sinks:} {^flat clock: }
}
set missing {}
foreach pattern $expected {
  if {![regexp -line $pattern [join $lines \n]]} {
    lappend missing $pattern
  }
}
if {$mode eq "func" && (![file exists $port_file] || [file size $port_file] == 0)} {
  lappend missing $port_file
}
if {[llength $missing]} {
  lappend failures "missing sections"
}

# report
set out [open $report_file w]
puts $out [join $lines \n]
puts $out $path_reports
if {[llength $failures]} {
  puts $out "flat check: FAIL ([join $failures {, }])"
} else {
  puts $out "flat check: PASS"
}
close $out
puts [join $lines \n]
puts [expr {[llength $failures] ? "flat check: FAIL ([join $failures {, }])" : "flat check: PASS"}]
if {[llength $missing]} {
  error "report sections missing: $missing"
}

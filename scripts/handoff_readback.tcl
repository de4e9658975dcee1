proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is missing"
  }
  return $::env($name)
}

set failures {}
proc verdict {passed check line} {
  if {$passed} {
    puts "PASS $check: $line"
  } else {
    puts "FAIL $check: $line"
    lappend ::failures $check
  }
}

proc finish {} {
  set name "handoff_readback $::level $::mode"
  if {[llength $::failures]} {
    puts "FAIL $name ([join [lsort -unique $::failures] {, }])"
    exit 1
  }
  puts "PASS $name"
  exit 0
}

# fatal check
proc stop {check line} {
  verdict 0 $check $line
  finish
}

# captured tool messages
proc captured {script} {
  utl::redirectStringBegin
  set status [catch {uplevel 1 $script} result]
  set log [utl::redirectStringEnd]
  return [list $status $result $log]
}

proc problems {log} {
  return [regexp -all -inline -line {^.*(?:\[(?:WARNING|ERROR)|Warning:|Error:).*$} $log]
}

proc first {items} {
  return [expr {[llength $items] ? ": [join [lrange $items 0 4] {; }]" : ""}]
}

# settings
set level [setting LEVEL]
set mode [setting MODE]
if {$mode ni {func shift}} {
  error "MODE is $mode, not func or shift"
}
set_thread_count [setting THREADS]
set inputs [dict create]
foreach name {TECH_LEF NETLIST SPEF SDC REFERENCE CELL_LEFS LIBS} {
  dict set inputs $name [setting $name]
}
# the tiny case level has no macros
dict set inputs MACRO_LEFS [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]
if {$mode eq "func"} {
  dict set inputs LEVEL_LEF [setting LEVEL_LEF]
  dict set inputs LEVEL_LIBS [setting LEVEL_LIBS]
  set supply_layer [setting SUPPLY_LAYER]
}
set missing {}
dict for {name paths} $inputs {
  foreach path $paths {
    if {![file isfile $path] || ![file readable $path]} {
      lappend missing "$name $path"
    }
  }
}
if {[llength $missing]} {
  stop inputs "missing [join $missing {, }]"
}
verdict 1 inputs "every view of $level for $mode is present"

# cell views and netlist
# the kit's cells have timing groups on output pins, which warn at every read
suppress_msg 1212
read_lef [dict get $inputs TECH_LEF]
if {$mode eq "func" && [[[ord::get_db] getTech] findLayer $supply_layer] eq "NULL"} {
  stop inputs "SUPPLY_LAYER $supply_layer is no layer of the technology"
}
foreach lef [concat [dict get $inputs CELL_LEFS] [dict get $inputs MACRO_LEFS]] {
  read_lef $lef
}
foreach lib [dict get $inputs LIBS] {
  read_liberty $lib
}
lassign [captured {
  read_verilog [dict get $inputs NETLIST]
  link_design $level
}] status result log
set link_problems {}
foreach line [problems $log] {
  # physical-only cells have no timing view
  if {[regexp {ORD-2011.*(TAPCELL|FILLER|DECAP)} $line]} continue
  lappend link_problems $line
}
if {$status || [llength $link_problems]} {
  stop netlist "$level does not link[first [concat [expr {$status ? [list $result] : {}}] $link_problems]]"
}
verdict 1 netlist "$level links with [llength [[ord::get_db_block] getInsts]] instances, every cell but taps and fillers with a timing view"

set ports [dict create]
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}

# timing
proc check_timing {} {
  global inputs mode
  set sdc [dict get $inputs SDC]

  # only plain SDC commands on literal objects, since the file is read without
  # the scripts that wrote it
  set sdc_commands {current_design set_units create_clock create_generated_clock set_clock_groups
    set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock set_clock_gating_check
    set_input_delay set_output_delay set_case_analysis set_logic_zero set_logic_one set_logic_dc
    set_timing_derate set_driving_cell set_input_transition set_load set_max_transition set_max_capacitance
    set_max_fanout set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
    group_path set_clock_sense set_sense set_ideal_network set_min_pulse_width set_max_time_borrow}
  set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs
    all_outputs all_clocks all_registers}
  set source [open $sdc]
  set text [read $source]
  close $source
  regsub -all {\\\n} $text { } text
  set number 0
  set commands 0
  set refused {}
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    incr commands
    regsub -all {\{[^{}]*\}} $line {{}} bare
    set command [lindex [split $bare] 0]
    set reason ""
    if {$command ni $sdc_commands} {
      set reason "runs $command"
    } elseif {[string first "\$" $bare] >= 0} {
      set reason "reads a variable"
    } elseif {[string first ";" $bare] >= 0} {
      set reason "holds two commands"
    } else {
      foreach {- query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
        if {$query ni $sdc_queries} {
          set reason "runs $query"
        }
      }
    }
    if {$reason ne ""} {
      lappend refused "line $number $reason"
    }
  }
  verdict [expr {![llength $refused] && $commands}] "sdc stands alone" \
    "[file tail $sdc]: $commands commands, [llength $refused] refused[first $refused]"
  if {[llength $refused] || !$commands} {
    return
  }

  # parasitics
  set spef [dict get $inputs SPEF]
  lassign [captured {read_spef $spef}] status result log
  if {$status || [llength [problems $log]]} {
    verdict 0 parasitics "[file tail $spef] not read fully[first [concat [expr {$status ? [list $result] : {}}] [problems $log]]]"
    return
  }
  # a driver without a leaf load has no wire, so only nets that reach a load
  # must be annotated
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set unannotated {}
  set loadless 0
  set partial 0
  set parsed 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section whole
      incr parsed
    } elseif {[regexp {^Found (\d+) partially unannotated} $line -> partial]} {
      set section partial
      incr parsed
    } elseif {$section eq "whole" && [regexp {^\s+(\S+)$} $line -> name]} {
      if {[string first / $name] >= 0} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      } else {
        set net [get_nets -quiet $name]
      }
      set loads {}
      if {$net ne ""} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
          [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {[llength $loads]} {
        lappend unannotated $name
      } else {
        incr loadless
      }
    }
  }
  if {$parsed != 2} {
    verdict 0 parasitics "the annotation report was not understood"
    return
  }
  verdict [expr {![llength $unannotated] && !$partial}] parasitics \
    "[file tail $spef]: [llength $unannotated] loaded nets unannotated, $partial partially,\
    $loadless without a load[first $unannotated]"

  # constraints
  lassign [captured {read_sdc $sdc}] status result log
  if {$status || [llength [problems $log]]} {
    verdict 0 constraints "[file tail $sdc] not read cleanly[first [concat [expr {$status ? [list $result] : {}}] [problems $log]]]"
    return
  }
  if {![llength [all_clocks]]} {
    verdict 0 constraints "[file tail $sdc] defines no clock"
    return
  }
  verdict 1 constraints "[file tail $sdc] read, clocks [lmap clock [all_clocks] {get_name $clock}]"

  # reference figures
  set reference_file [dict get $inputs REFERENCE]
  set reference [dict create unconstrained {}]
  set source [open $reference_file]
  set lines [split [read $source] \n]
  close $source
  foreach line $lines {
    if {$line eq ""} continue
    if {[regexp {^(corner|setup_ps|hold_ps) (\S+)$} $line -> key value]} {
      dict set reference $key $value
    } elseif {[regexp {^unconstrained (\S+)$} $line -> name]} {
      dict lappend reference unconstrained $name
    } else {
      verdict 0 reference "[file tail $reference_file] has a line not understood: $line"
      return
    }
  }
  foreach key {corner setup_ps hold_ps} {
    if {![dict exists $reference $key] || ($key ne "corner" && ![string is double -strict [dict get $reference $key]])} {
      verdict 0 reference "[file tail $reference_file] gives no $key"
      return
    }
  }

  # worst slack
  set tolerance_ps 0.5
  foreach {label side key} {setup max setup_ps hold min hold_ps} {
    set value [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set expected [dict get $reference $key]
    verdict [expr {abs($value - $expected) <= $tolerance_ps}] "$label slack" \
      [format "%s %s WNS %.1f ps, %.1f ps with the source constraints at %s" $mode $label $value $expected \
        [dict get $reference corner]]
  }

  # lost endpoints
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set unconstrained_log [sta::redirect_string_end]
  set known [dict create]
  foreach name [dict get $reference unconstrained] {
    dict set known $name 1
  }
  set lost {}
  set count 0
  foreach line [lrange [split [string trim $unconstrained_log] \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    incr count
    if {![dict exists $known $name]} {
      lappend lost $name
    }
  }
  verdict [expr {![llength $lost]}] unconstrained \
    "$count endpoints unconstrained ([llength [dict get $reference unconstrained]] with the source constraints),\
    [llength $lost] of them timed there[first $lost]"
}

# pins against ports
proc bus_widths {directions} {
  set widths [dict create]
  dict for {name direction} $directions {
    if {![regexp {^(.*)\[(\d+)\]$} $name -> stem bit]} {
      set stem $name
      set bit -
    }
    dict lappend widths $stem $bit
  }
  return $widths
}

proc compare_pins {view pins ports} {
  set differences {}
  set view_widths [bus_widths $pins]
  set port_widths [bus_widths $ports]
  foreach stem [lsort -unique [concat [dict keys $view_widths] [dict keys $port_widths]]] {
    set in_view [expr {[dict exists $view_widths $stem] ? [lsort [dict get $view_widths $stem]] : {}}]
    set in_netlist [expr {[dict exists $port_widths $stem] ? [lsort [dict get $port_widths $stem]] : {}}]
    if {$in_view ne $in_netlist} {
      lappend differences "$stem has [llength $in_netlist] bits in the netlist and [llength $in_view] in the $view"
    }
  }
  dict for {name direction} $ports {
    if {[dict exists $pins $name] && [dict get $pins $name] ne $direction} {
      lappend differences "$name is $direction in the netlist and [dict get $pins $name] in the $view"
    }
  }
  return $differences
}

# the level's own views
proc check_views {} {
  global inputs level ports supply_layer
  set tech [[ord::get_db] getTech]

  # abstract
  set lef [dict get $inputs LEVEL_LEF]
  set supplies [dict create]
  lassign [captured {read_lef $lef}] status result log
  set master [[ord::get_db] findMaster $level]
  if {$status || [llength [problems $log]] || $master eq "NULL"} {
    verdict 0 "lef pins" "[file tail $lef] gives no macro $level[first [concat [expr {$status ? [list $result] : {}}] [problems $log]]]"
  } else {
    set pins [dict create]
    set shapeless {}
    foreach mterm [$master getMTerms] {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
      if {![llength $layers]} {
        lappend shapeless [$mterm getName]
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies [$mterm getName] [list [$mterm getSigType] [lsort -unique $layers]]
      } else {
        dict set pins [$mterm getName] [dict get {INPUT input OUTPUT output INOUT bidirect} [$mterm getIoType]]
      }
    }
    set differences [compare_pins "LEF abstract" $pins $ports]
    verdict [expr {![llength $differences] && ![llength $shapeless]}] "lef pins" \
      "[dict size $pins] signal pins against [dict size $ports] ports, [llength $differences] differences,\
      [llength $shapeless] pins without a shape[first [concat $differences $shapeless]]"

    # supply pin layer
    set kinds [lsort -unique [lmap {name entry} $supplies {lindex $entry 0}]]
    set off_layer {}
    dict for {name entry} $supplies {
      if {[lindex $entry 1] ne [list $supply_layer]} {
        lappend off_layer "$name on [join [lindex $entry 1] {, }]"
      }
    }
    verdict [expr {$kinds eq {GROUND POWER} && ![llength $off_layer]}] "lef supply" \
      "supply pins [join [dict keys $supplies] {, }] ([join $kinds {, }]) on $supply_layer[first $off_layer]"

    # obstructions
    set covered {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend covered [[$box getTechLayer] getName]
      }
    }
    set open_layers {}
    set highest [[$tech findLayer $supply_layer] getRoutingLevel]
    foreach layer [$tech getLayers] {
      set routing [$layer getRoutingLevel]
      if {$routing >= 1 && $routing <= $highest && [$layer getName] ni $covered} {
        lappend open_layers [$layer getName]
      }
    }
    verdict [expr {![llength $open_layers]}] "lef obstructions" \
      "[llength $open_layers] routing layers up to $supply_layer without an obstruction[first $open_layers]"
  }

  # timing models, one a corner
  foreach path [dict get $inputs LEVEL_LIBS] {
    set label [file tail $path]
    lassign [captured {read_liberty $path}] status result log
    set library ""
    foreach candidate [get_libs -quiet *] {
      if {[file normalize [get_property $candidate filename]] eq [file normalize $path]} {
        set library $candidate
      }
    }
    if {$status || [llength [problems $log]] || $library eq ""} {
      verdict 0 "liberty $label" "not read[first [concat [expr {$status ? [list $result] : {}}] [problems $log]]]"
      continue
    }
    if {[get_lib_cells -quiet [get_name $library]/$level] eq ""} {
      verdict 0 "liberty $label" "no cell $level"
      continue
    }
    # supply pins listed as inputs without arcs
    set pins [dict create]
    foreach pin [get_lib_pins [get_name $library]/$level/*] {
      if {[$pin is_bus] || [$pin is_pwr_gnd] || [dict exists $supplies [get_name $pin]]} continue
      dict set pins [get_name $pin] [get_property $pin direction]
    }
    set differences [compare_pins "Liberty model" $pins $ports]
    verdict [expr {![llength $differences]}] "liberty $label" \
      "[dict size $pins] pins against [dict size $ports] ports, [llength $differences] differences[first $differences]"
  }
}

# the level's own views are read last: their cell has the design's name, and
# read before the timing they took the wire delay off the port nets
check_timing
if {$mode eq "func"} {
  check_views
}
finish

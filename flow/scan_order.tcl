# scan chains by clock leaf
# chains stitched by place join flops under different leaves, which makes
# each link a short hold path, so flops are put back in clock leaf order

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# signal loads
proc signal_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# clock path, root first
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq ""} break
    set path [linsert $path 0 [$driver getName]]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $path
}

set scan_repeaters {}
proc reorder_scan_chains {} {
  set block [ord::get_db_block]
  set links 0
  set shared_before 0
  set shared_after 0
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set bterm [$block findBTerm $::env(SCAN_OUT_PORT)\[$chain\]]
    if {$bterm eq "NULL"} {
      error "scan port $::env(SCAN_OUT_PORT)\[$chain\] not found"
    }

    # walk back from the port
    set net [$bterm getNet]
    set sink ""
    set came_from ""
    set flops {}
    set inner {}
    set pending {}
    while {1} {
      set driver [scan_driver $net]
      if {$driver eq "" && [llength [$net getBTerms]]} break
      if {$driver eq ""} {
        error "scan_out\[$chain\]: no driver on [$net getName]"
      }
      if {[[$driver getMaster] isBlock]} break
      # the chain end is rejoined where the path to the port stops sharing a
      # net, since a repeater from repair may also drive functional loads
      if {![llength $flops] && $sink eq "" && [signal_loads $net] > 1} {
        if {$came_from eq ""} {
          error "scan_out\[$chain\]: the port's net [$net getName] has other loads"
        }
        set sink $came_from
      }
      if {[is_scan_flop $driver]} {
        if {![llength $flops] && $sink eq ""} {
          set sink $came_from
        }
        lappend flops $driver
        lappend inner {*}$pending
        set pending {}
        set came_from [$driver findITerm SI]
      } elseif {[$driver findITerm A] ne "NULL" && [$driver findITerm Y] ne "NULL"} {
        if {[llength $flops]} {
          lappend pending $driver
        }
        set came_from [$driver findITerm A]
      } else {
        error "scan_out\[$chain\]: [$driver getName] on the chain is neither a scan flop nor a repeater"
      }
      set net [$came_from getNet]
      if {$net eq "NULL"} {
        error "scan_out\[$chain\]: chain open at [$driver getName]"
      }
    }
    if {![llength $flops]} continue
    if {$sink eq ""} {
      error "scan_out\[$chain\]: the last flop drives the port directly"
    }
    set head [[[lindex $flops end] findITerm SI] getNet]
    set flops [lreverse $flops]

    # leaves in tree order
    set keyed {}
    set previous ""
    foreach flop $flops {
      set path [clock_path $flop]
      if {$previous ne "" && [lindex $path end] eq [lindex $previous end]} {
        incr shared_before
      }
      set previous $path
      lassign [$flop getLocation] x y
      lappend keyed [list $flop [join $path /] $x]
    }
    set order [lsort -index 1 [lsort -integer -index 2 $keyed]]

    set net $head
    set previous ""
    foreach item $order {
      lassign $item flop path
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
      if {$previous ne "" && [lindex [split $path /] end] eq [lindex [split $previous /] end]} {
        incr shared_after
      }
      set previous $path
      incr links
    }
    set out [[[$sink getInst] findITerm Y] getNet]
    if {[signal_loads $out] != 1} {
      error "scan_out\[$chain\]: [$out getName] after the rejoin has loads besides the chain"
    }
    $sink disconnect
    $sink connect $net

    # unused repeaters are only disconnected here and removed after the
    # stage's timing work, since repair_design crashed (and remove_buffers
    # stopped with EST-0104) after a removal in mid-stage
    foreach repeater $inner {
      set output [[$repeater findITerm Y] getNet]
      set loads 0
      foreach iterm [$output getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {$loads == 0 && [llength [$output getBTerms]] == 0} {
        [$repeater findITerm A] disconnect
        [$repeater findITerm Y] disconnect
        lappend ::scan_repeaters [list $repeater $output]
      }
    }
  }
  puts [format "scan order: %d links, %d share a clock leaf (%d before)" $links $shared_after $shared_before]
}

proc remove_scan_repeaters {} {
  foreach pair $::scan_repeaters {
    lassign $pair repeater net
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
  puts "scan order: [llength $::scan_repeaters] repeaters removed"
  set ::scan_repeaters {}
}

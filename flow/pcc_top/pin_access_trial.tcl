# no timing, since the trial's nets replace the netlist
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/4_pdn.odb
set trial $::env(TRIAL_DIR)
file mkdir $trial
set block [ord::get_db_block]
set db [ord::get_db]

# floorplan alone
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}

# pin classes
# SRAM pins and M4 supply stripes repeat at different pitches, so pins are
# classed by their position against the nearest stripe
set sram_master [$db findMaster fakeram_256x128]
set stripes {}
foreach mpin [[$sram_master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    lappend stripes [$box yMin]
  }
}
set stripes [lsort -integer $stripes]
set period [expr {[lindex $stripes 1] - [lindex $stripes 0]}]
proc pin_class {mterm} {
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {($center - [lindex $::stripes 0]) % $::period}]
}

# registers at the SRAM pins
set register [$db findMaster DFFHQNx1_ASAP7_75t_L]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_x [expr {round($::env(MACRO_HALO_X_UM) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_HALO_Y_UM) * [$block getDbUnitsPerMicron])}]
set classes {}
set pins 0
foreach sram [$block getInsts] {
  if {[$sram getMaster] ne $sram_master} continue
  set box [$sram getBBox]
  set index 0
  foreach iterm [$sram getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set step [expr {$index % 4}]
    set edges [list \
      [list [expr {$pin_x - [$box xMin]}] west] [list [expr {[$box xMax] - $pin_x}] east] \
      [list [expr {$pin_y - [$box yMin]}] south] [list [expr {[$box yMax] - $pin_y}] north]]
    set x [expr {$pin_x - [$register getWidth] / 2}]
    set y $pin_y
    switch [lindex [lsort -integer -index 0 $edges] 0 1] {
      north { set y [expr {[$box yMax] + $halo_y + $step * $row_height}] }
      south { set y [expr {[$box yMin] - $halo_y - ($step + 1) * $row_height}] }
      east  { set x [expr {[$box xMax] + $halo_x + $step * [$register getWidth]}] }
      west  { set x [expr {[$box xMin] - $halo_x - ($step + 1) * [$register getWidth]}] }
    }
    set name trial_[regsub -all {[^A-Za-z0-9]} "[$sram getName]_[$mterm getName]" _]
    set flop [odb::dbInst_create $block $register $name]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
    if {[$iterm isInputSignal]} {
      [$flop findITerm QN] connect $net
    } else {
      [$flop findITerm D] connect $net
    }
    dict lappend classes [pin_class $mterm] [list $iterm $net $flop]
    incr index
    incr pins
  }
}
puts "trial: $pins SRAM signal pins in [dict size $classes] classes"
if {$pins == 0} {
  error "no halo SRAM signal pins found"
}

detailed_placement
check_placement

# the router stops at the first pin it cannot reach, so each class is tried
# alone in its own session
proc run_router {attempt script} {
  set out $::trial/$attempt
  file mkdir $out
  write_db $out/trial.odb
  set failed [catch {
    exec env TRIAL_DB=$out/trial.odb TRIAL_OUT=$out \
      openroad -exit -no_init -no_splash -threads $::env(THREADS) $script > $out/route.log 2>@1
  }]
  set source [open $out/route.log]
  set log [read $source]
  close $source
  set named [regexp -all -inline -line {No access point for (\S+) } $log]
  return [list $failed [lsort -unique [lmap {match pin} $named { set pin }]] $log]
}

proc open_all_but {kept} {
  dict for {class members} $::classes {
    foreach member $members {
      lassign $member iterm net
      if {$class in $kept} {
        $iterm connect $net
      } else {
        $iterm disconnect
      }
    }
  }
}

set reachable {}
set report {}
foreach class [lsort -integer [dict keys $classes]] {
  open_all_but [list $class]
  lassign [run_router class_$class flow/pcc_top/pin_access_check.tcl] failed unreachable
  set offset [format %.3f [expr {double($class) / [$block getDbUnitsPerMicron]}]]
  set count [llength [dict get $classes $class]]
  if {!$failed} {
    lappend reachable $class
    lappend report "class $offset um: $count pins, every one has an access point"
  } elseif {[llength $unreachable]} {
    lappend report "class $offset um: $count pins, no access point for [join $unreachable {, }]"
  } else {
    error "pin access for class $offset um failed without naming a pin, see $trial/class_$class/route.log"
  }
  puts "trial: [lindex $report end]"
}

# reachable classes
open_all_but $reachable
set routed 0
dict for {class members} $classes {
  if {$class ni $reachable} {
    foreach member $members {
      odb::dbInst_destroy [lindex $member 2]
      odb::dbNet_destroy [lindex $member 1]
    }
  } else {
    incr routed [llength $members]
  }
}
set unrouted 0
set violations 0
set kinds {}
if {$routed} {
  lassign [run_router route flow/pcc_top/pin_access_route.tcl] failed unreachable log
  if {$failed || ![regexp {trial route: (\d+) unrouted nets} $log -> unrouted]} {
    error "trial routing failed, see $trial/route/route.log"
  }
  set drc [open $trial/route/drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> kind]} {
      incr violations
      dict incr kinds $kind
    }
  }
  close $drc
}

# result
set summary [open $trial/summary.txt w]
puts $summary "halo SRAM signal pins $pins"
puts $summary [join $report \n]
puts $summary "routed $routed pins of the reachable classes, $unrouted nets unrouted"
puts $summary "router violations $violations"
dict for {kind number} $kinds {
  puts $summary "  $kind $number"
}
close $summary
puts "trial: $routed pins routed, $unrouted unrouted, $violations router violations"
if {$routed < $pins || $unrouted || $violations} {
  error "halo SRAM pins are not all reachable: [expr {$pins - $routed}] in classes without access,\
    $unrouted unrouted, $violations violations"
}

# threshold swaps
# LVT and RVT cells share footprints, so a swap changes no wire
set ::clock_tree_built 1
source flow/common.tcl
source flow/pcc_top/corners.tcl
source flow/eco_reports.tcl
open_design $results/7_split.odb
foreach corner [split $::env(TIMING_CORNERS)] {
  read_spef -corner $corner $results/eco/7_split.spef
}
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

# slew violators
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes ss -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# slew
# three partition import nets, driven by RVT inverters 155 um from their
# pins, ended 20 to 46 ps over the limit after the clean-up route, so drivers
# over the limit take LVT
set swapped 0
foreach pin [slew_violators] {
  set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
  if {$inst ne "NULL" && [swap_flavour $inst $::env(SLOW_TAG) $::env(FAST_TAG)]} {
    puts "trim: $pin over the slew limit, [$inst getName] now [[$inst getMaster] getName]"
    incr swapped
  }
}
set left [slew_violators]
if {[llength $left]} {
  error "[llength $left] pins still over the slew limit: [lrange $left 0 9]"
}
puts "trim: $swapped drivers swapped for slew"

# partition trunk
# routed, the east branch reached its partitions 10.8 ps before the west one
# and the north-east SRAMs set the flat clock's earliest sink, so the early
# branch's end buffer goes to RVT
proc branch_arrivals {} {
  set arrivals [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
      continue
    }
    set net [[$inst findITerm $::env(CLOCK_PORT)] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver on [$inst getName]'s clock pin"
    }
    dict lappend arrivals [$driver getName] \
      [get_property [get_pins [$inst getName]/$::env(CLOCK_PORT)] arrival_max_rise]
  }
  if {[dict size $arrivals] != 2} {
    error "the partitions' clock pins hang on [dict size $arrivals] buffers, expected 2"
  }
  return [dict map {buffer values} $arrivals {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}
set arrivals [branch_arrivals]
puts "trim: partition clock pins by branch [dict map {buffer mean} $arrivals {format %.1f $mean}]"
lassign [lsort -real -stride 2 -index 1 $arrivals] early early_at late late_at
if {$late_at - $early_at > $::env(TRUNK_SKEW_PS)} {
  if {![swap_flavour [$block findInst $early] $::env(FAST_TAG) $::env(SLOW_TAG)]} {
    error "$early is not in $::env(FAST_TAG), nothing to swap"
  }
  set arrivals [branch_arrivals]
  puts "trim: $early in $::env(SLOW_TAG), partition clock pins by branch [dict map {buffer mean} $arrivals {format %.1f $mean}]"
}

save_stage 7_trim
report_stage 7_trim
report_corners 7_trim

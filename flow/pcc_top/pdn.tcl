source flow/common.tcl
open_design $results/3_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump grid
set bump_pitch $::env(BUMP_PITCH_UM)
set half_pitch [expr {$bump_pitch / 2}]
set bump_x [expr {($die_width - floor($die_width / $half_pitch) * $half_pitch + $half_pitch) / 2}]
set bump_y [expr {($die_height - floor($die_height / $half_pitch) * $half_pitch + $half_pitch) / 2}]

# spine, channels and mesh
# M6 runs only sparsely along the spine, to leave its M4 and M6 tracks to the
# signals
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 21.6 -offset 1.0
# M8 pitch
# the M7 straps hand their current to M8 at each crossing; in a trial, the
# worst drop was 3.4% on VDD and 4.5% on VSS at a 20 um pitch, and 1.9% and
# 2.3% at 10 um
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$::env(M8_PITCH_UM) / 2 - 1.6}] -pitch $::env(M8_PITCH_UM) \
  -offset [expr {$bump_y - 0.8}]
add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing [expr {$half_pitch - 4.0}] -pitch $bump_pitch \
  -offset [expr {$bump_x - 2.0}]
# feed straps over the partitions
# The drop analysis draws a partition's current at the middle of each M6
# supply pin, which lay 10.8 um from the nearest M7 strap and took the drop
# to 4.04% against 2.5%. A VSS and VDD pair on M7 runs over those middles, in
# this grid so that the partition grid joins them to the pins.
set pin_middles {}
foreach mterm [[[ord::get_db] findMaster pcc_partition] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_middles [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
if {[llength [lsort -unique $pin_middles]] != 1} {
  error "the partition's supply pins have [llength [lsort -unique $pin_middles]] middles, expected one"
}
set feed_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcc_partition"} {
    if {[$inst getOrient] ni {R0 MX}} {
      error "[$inst getName] stands in [$inst getOrient]; the feed straps assume that x is not mirrored"
    }
    lappend feed_x [expr {[lindex [$inst getOrigin] 0] + [lindex $pin_middles 0]}]
  }
}
set feed_x [lsort -integer -unique $feed_x]
if {[llength $feed_x] != 2} {
  error "the partitions' pin middles lie at [llength $feed_x] places across, expected 2"
}
set core_x [[$block getCoreArea] xMin]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -number_of_straps 2 -starts_with GROUND \
  -pitch [ord::dbu_to_microns [expr {[lindex $feed_x 1] - [lindex $feed_x 0]}]] \
  -offset [expr {[ord::dbu_to_microns [expr {[lindex $feed_x 0] - $core_x}]] - 0.448}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# M6 to M7 vias spread for the V6 spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8}
# the default M8 to M9 via arrays break the wire rules in the GDS
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# halo SRAMs
define_pdn_grid -name halo_sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid halo_sram -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(SRAM_STRAP_PITCH_UM) -offset 1.0
add_pdn_connect -grid halo_sram -layers {M4 M5}
add_pdn_connect -grid halo_sram -layers {M5 M6}

# partitions
define_pdn_grid -name partition -macro -cells pcc_partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.08

pdngen

# supply pin check
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# feed points
# pdngen puts VSS first in each M9 strap pair, so VSS takes the first column
# and row of bumps
set pad_half [expr {$::env(PAD_UM) / 2}]
set pad_reach [expr {$pad_half - 2.0}]
set sources [open $results/reports/power_sources.toml w]
puts $sources {[power]}
foreach net {VSS VDD} shift {0.0 1.0} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $edge}]
      }
    }
  }

  puts $sources "sources.$net = \["
  for {set x [expr {$bump_x + $shift * $half_pitch}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    set under {}
    foreach strap $straps {
      lassign $strap left bottom right top
      if {$left >= $x - $pad_half && $right <= $x + $pad_half} {
        set under $strap
      }
    }
    if {$under eq {}} {
      error [format "no %s strap on M9 under the pads at x = %.3f um" $net $x]
    }
    lassign $under left bottom right top
    set center [expr {($left + $right) / 2}]
    for {set y [expr {$bump_y + $shift * $half_pitch}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      set points {}
      foreach offset [list -$pad_reach 0.0 $pad_reach] {
        set point_y [expr {$y + $offset}]
        if {$point_y > $bottom && $point_y < $top} {
          lappend points [format {["M9", %.3f, %.3f]} $center $point_y]
        }
      }
      if {$points ne {}} {
        puts $sources "  [join $points {, }],"
      }
    }
  }
  puts $sources "\]"
}
close $sources

report_stage 4_pdn
save_stage 4_pdn

source flow/common.tcl
open_design $results/4_pdn.odb
set block [ord::get_db_block]

# port buffers
# buffer_ports skips the test controls while case analysis holds them
free_test_ports
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
read_mode func

# test control nets held
# the placer's rebuffering stops on the scan enable, which reaches every top
# flop (RSZ-2008), so repair buffers those nets after placement
set held {}
foreach port $::env(FREE_TEST_PORTS) {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend held [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
foreach net $held {
  $net setDoNotTouch 1
}

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

foreach net $held {
  $net setDoNotTouch 0
}

# scan chains by location
source flow/pcc_top/scan_stitch.tcl

estimate_parasitics -placement
report_stage 5_1_global

# spine fill
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set area_unit [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set line [format "rows %.0f um2, cells and taps %.0f um2, row utilization %.1f%%" \
  [expr {$row_area / $area_unit}] [expr {$cell_area / $area_unit}] [expr {100 * $cell_area / $row_area}]]
puts $line
set report [open $results/reports/5_1_global.rpt a]
puts $report $line
close $report

save_stage 5_1_global

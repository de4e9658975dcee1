set ::clock_tree_built 1
source flow/common.tcl
open_design $results/7_fix_clean.odb
set final $results/final
file mkdir $final

source flow/names.tcl
clean_names

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# final views
# written before extraction, which drops the router's patches
write_db $final/pcc_partition.odb
write_def $final/pcc_partition.def
write_verilog $final/pcc_partition.v

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/pcc_partition.spef
foreach corner [split $::env(TIMING_CORNERS)] {
  read_spef -corner $corner $final/pcc_partition.spef
}
report_stage 8_final
foreach corner [split $::env(TIMING_CORNERS)] {
  set scene [sta::find_scene $corner]
  puts "final $corner: setup [sta::format_time [sta::worst_slack_scene $scene max] 1] ps,\
    hold [sta::format_time [sta::worst_slack_scene $scene min] 1] ps"
}

# clock arrivals
set pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend pins {*}[get_pins [$inst getName]/$::env(SRAM_CLOCK_PIN)]
  }
}
set out [open $results/reports/8_final_clock.txt w]
array set late {}
foreach pin [lsort -unique $pins] {
  switch -glob [get_property [get_cells -of_objects $pin] ref_name] {
    ICG*     { set kind gate }
    fakeram* { set kind sram }
    default  { set kind flop }
  }
  set max [get_property $pin arrival_max_rise]
  lappend late($kind) $max
  puts $out [format "%-6s %8.1f %8.1f  %s" $kind $max [get_property $pin arrival_min_rise] [get_full_name $pin]]
}
foreach kind [lsort [array names late]] {
  set values [lsort -real $late($kind)]
  set line [format "final clock %s: %d pins, slow late %.1f..%.1f mean %.1f" $kind [llength $values] \
    [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  puts $line
  puts $out $line
}
# clock root arrival
# the top leaves the port net out of the insertion delay, since its trunk
# drives the pin
set root {}
foreach pin [get_pins -of_objects [get_nets $::env(CLOCK_PORT)] -filter "direction == input"] {
  lappend root [get_property $pin arrival_max_rise]
}
set line [format "final clock root: %d loads, slow late mean %.1f" [llength $root] \
  [expr {[tcl::mathop::+ {*}$root] / [llength $root]}]]
puts $line
puts $out $line
close $out
report_clock_skew -digits 1 >> $results/reports/8_final_clock.txt

# one corner and mode
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc slack_line {kind min_max} {
  return [format "%s wns %s ps, tns %s ps, %d endpoints failing" $kind \
    [sta::format_time [sta::worst_slack_cmd $min_max] 1] [sta::format_time [sta::total_negative_slack_cmd $min_max] 1] \
    [sta::endpoint_violation_count $min_max]]
}
set lines [list \
  "[file tail $::env(TIMING_DB)], [file rootname [file tail $::env(MODE_SDC)]], corner $::env(CORNER), ideal clocks" \
  [slack_line setup max] [slack_line hold min] \
  [format "max slew violations %d, max capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]]
puts [join $lines \n]

set file $::env(TIMING_REPORT)
set out [open $file w]
puts $out [join $lines \n]
close $out
report_checks -path_delay max -group_path_count 5 -format end >> $file
report_checks -path_delay min -group_path_count 5 -format end >> $file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $file

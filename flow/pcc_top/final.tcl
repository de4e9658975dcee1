set ::clock_tree_built 1
source flow/common.tcl
source flow/pcc_top/corners.tcl
open_design $results/7_trim.odb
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
write_db $final/pcc_top.odb
write_def $final/pcc_top.def
write_verilog $final/pcc_top.v

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/pcc_top.spef
foreach corner [split $::env(TIMING_CORNERS)] {
  read_spef -corner $corner $final/pcc_top.spef
}
report_stage 8_final
foreach corner [split $::env(TIMING_CORNERS)] {
  set scene [sta::find_scene $corner]
  puts "final $corner: setup [sta::format_time [sta::worst_slack_scene $scene max] 1] ps,\
    hold [sta::format_time [sta::worst_slack_scene $scene min] 1] ps"
}

source flow/common.tcl
open_design $results/5_2_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

# power grid check
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_stage 5_3_place
save_stage 5_3_place

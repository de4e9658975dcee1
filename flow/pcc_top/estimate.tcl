source flow/common.tcl
source flow/names.tcl
open_design $::env(ESTIMATE_DB)
clean_names
set output $::env(ESTIMATE_DIR)
file mkdir $output

# global routes again
# the router's routes live only in its session
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
set ::clock_tree_built 1
read_mode func
estimate_parasitics -global_routing -spef_file $output/pcc_top.spef

# one file a corner
set corner_files [glob -nocomplain $output/pcc_top_*.spef]
if {![llength $corner_files]} {
  error "no SPEF written in $output"
}
file rename -force [lindex [lsort $corner_files] end] $output/pcc_top.spef
file delete {*}[glob -nocomplain $output/pcc_top_*.spef]
write_verilog $output/pcc_top.v
report_wns
report_worst_slack -min

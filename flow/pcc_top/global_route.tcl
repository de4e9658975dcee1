source flow/common.tcl
open_design $results/5_3_place.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# layer adjustments
# M4 and M6 keep the 30% that the spine budget leaves free; M5 and M7 carry
# little besides the supply straps, which are already counted
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.3
set_global_routing_layer_adjustment M7 0.15

global_route -congestion_report_file $results/reports/6_1_congestion.rpt -allow_congestion -verbose

# congestion picture
gui::set_heatmap Routing ShowLegend 1
set view {}
foreach option {
  {"Nets/*" false}
  {"Instances/StdCells/*" false}
  {"Instances/Physical/*" false}
  {"Misc/Scale bar" true}
  {"Heat Maps/Routing Congestion" true}
} {
  lappend view -display_option $option
}
set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[ord::dbu_to_microns [$die dy]] / $::env(IMAGE_PIXELS)}] {*}$view \
  $results/reports/6_1_congestion.png

estimate_parasitics -global_routing
report_stage 6_1_global_route
save_stage 6_1_global_route

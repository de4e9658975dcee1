source flow/common.tcl
open_design $results/4_pdn.odb

# synthesis buffers
# ABC strings wide fanouts into chains of small buffers, which placement
# buffers better
remove_buffers

# port buffers
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# scan chains by location
source flow/scan_stitch.tcl

# supply pins of new cells
global_connect

estimate_parasitics -placement
report_stage 5_1_global
save_stage 5_1_global

set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# one corner a session
# with several corners loaded, every view takes the slow clock-to-output
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(FINAL_DB)

# constraints for the views
# driving cells would count into every arc, and case analysis would drop the
# scan arcs that the top times in shift, so both are left out
set source [open $::env(VIEWS_SDC)]
set text [read $source]
close $source
regsub -all {\\\n} $text { } text
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
regsub -all -line {^\s*set_case_analysis\s.*$} $text {} text
set sdc $views/$::env(DESIGN)_views_$corner.sdc
set copy [open $sdc w]
puts $copy $text
close $copy

# parasitics
set routed [info exists ::env(FINAL_SPEF)]
set ::clock_tree_built $routed
read_sdc $sdc
if {$routed} {
  read_spef $::env(FINAL_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
report_clock_latency -include_internal_latency -digits 1

# views
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}

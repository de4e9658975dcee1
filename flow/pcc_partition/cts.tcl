source flow/common.tcl
source flow/clock_feed.tcl
source flow/scan_order.tcl
open_design $results/5_3_place.odb
set block [ord::get_db_block]

# clock wires estimated on M5
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# srams off the tree
# the builder would give the banks a tree of their own, so they join the
# register tree after it is built
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
    lappend srams [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# clock tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -apply_ndr none -repair_clock_nets {*}$::env(CTS_OPTIONS)

# buffers off the banks
detailed_placement
for {set pass 0} {$pass < 3 && [untangle_bank_crossings $::env(SRAM_HALO_UM)]} {incr pass} {
  detailed_placement
}

# flop arrivals together
set ::clock_tree_built 1
read_timing_setup
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
balance_ungated_flops
balance_clock_groups [mean_flop_arrival] $::env(CLOCK_GROUP_TOLERANCE_PS) $::env(CLOCK_GROUP_PASSES) \
  [[ord::get_db] findMaster $::env(CTS_BUFFERS)]

# srams onto the register tree
set target [mean_flop_arrival]
puts [format "sram clock: flops' mean arrival %.1f ps" $target]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
feed_macro_clocks [lmap sram $srams {lindex $sram 0}] $clock_net $target \
  [[ord::get_db] findMaster $::env(CTS_BUFFERS)] [expr {$::env(SRAM_HALO_UM) + 1.0}] clkbuf_sram

# scan links within clock leaves
# stitched by place, 3,846 scan inputs missed hold after the tree, and most
# delay cells of the routed partition were on scan inputs
reorder_scan_chains

# clock arrival report
proc report_clock_arrivals {name} {
  set pins [all_registers -clock_pins]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
      lappend pins {*}[get_pins [$inst getName]/$::env(SRAM_CLOCK_PIN)]
    }
  }
  set pins [lsort -unique $pins]
  set out [open $::env(RESULTS)/reports/${name}_clock.txt w]
  array set late {}
  array set early {}
  foreach pin $pins {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    switch -glob $master {
      ICG*    { set kind gate }
      fakeram* { set kind sram }
      default { set kind flop }
    }
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    lappend late($kind) $max
    lappend early($kind) $min
    puts $out [format "%-6s %8.1f %8.1f  %s" $kind $max $min [get_full_name $pin]]
  }
  set all_late {}
  foreach kind [lsort [array names late]] {
    set values [lsort -real $late($kind)]
    set sum [tcl::mathop::+ {*}$values]
    set line [format "clock %s %s: %d pins, slow late %.1f..%.1f mean %.1f, fast early %.1f..%.1f" \
      $name $kind [llength $values] [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}] \
      [tcl::mathfunc::min {*}$early($kind)] [tcl::mathfunc::max {*}$early($kind)]]
    puts $line
    puts $out $line
    if {$kind ne "gate"} {
      lappend all_late {*}$values
    }
  }
  set all_late [lsort -real $all_late]
  set line [format "clock %s sinks: slow insertion %.1f..%.1f, skew %.1f ps" $name \
    [lindex $all_late 0] [lindex $all_late end] [expr {[lindex $all_late end] - [lindex $all_late 0]}]]
  puts $line
  puts $out $line
  close $out
  report_clock_latency -include_internal_latency -digits 1 >> $::env(RESULTS)/reports/${name}_clock.txt
}

# port budgets
read_timing_setup
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
report_clock_arrivals 6_cts_tree
report_stage 6_cts_tree

# timing repair at both corners
free_test_ports
repair_design -max_utilization $::env(REPAIR_MAX_UTILIZATION)
read_mode func
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(REPAIR_MAX_UTILIZATION)
repair_hold

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_arrivals 6_cts
report_stage 6_cts
remove_scan_repeaters
save_stage 6_cts

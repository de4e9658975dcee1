set_thread_count $::env(THREADS)
set design $::env(DESIGN)
set output $::env(HANDOFF_SDC)
set reference_file $::env(REFERENCE)
file mkdir [file dirname $output] [file dirname $reference_file]

# physical views
# the port budgets leave out masters marked as blocks, so the LEFs are read
# as in sign-off
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# all corners
# with every corner loaded, the port budgets pick one register for all of
# them, so the SDC holds at each corner
suppress_msg 1212 1140
set corners [split $::env(CORNERS)]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)
link_design $design
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

# source constraints
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SOURCE_SDC)
set raw $output.raw
write_sdc -no_timestamp -digits 4 $raw

# stand-alone copy
# the SRAM derates come once per corner read and are written once
set source [open $raw]
set lines [split [read $source] \n]
close $source
file delete $raw
set copy [open $output w]
puts $copy "# written by write_sdc from $::env(SOURCE_SDC) and the $design netlist (flow/handoff_sdc.tcl)"
puts $copy [format "set_units -time %s%s -capacitance %s%s" \
  [sta::unit_scale_abbreviation time] [sta::unit_suffix time] \
  [sta::unit_scale_abbreviation capacitance] [sta::unit_suffix capacitance]]
set seen [dict create]
foreach line $lines {
  if {[regexp {^#+$} $line] || [regexp {^# Created by write_sdc} $line] || [string trim $line] eq ""} {
    continue
  }
  if {[string match "#*" $line]} {
    puts $copy [string tolower $line]
    continue
  }
  if {[dict exists $seen $line]} {
    continue
  }
  dict set seen $line 1
  puts $copy $line
}
close $copy

# read-back reference
set scene [sta::find_scene [lindex $corners 0]]
set out [open $reference_file w]
puts $out "corner [lindex $corners 0]"
puts $out "setup_ps [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
puts $out "hold_ps [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
foreach line [lrange [split [string trim $unconstrained] \n] 1 end] {
  if {[string trim $line] ne ""} {
    puts $out "unconstrained [string trim $line]"
  }
}
close $out
puts "wrote $output and $reference_file"

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is missing"
  }
  return $::env($name)
}

# settings
set corner [setting CORNER]
if {$corner ni {SS FF}} {
  error "CORNER is $corner, not SS or FF"
}
set side [expr {$corner eq "SS" ? "max" : "min"}]
set report_file [setting REPORT]
file delete -force $report_file
foreach name {NETLIST SPEF MODE_SDC} {
  if {![file isfile [setting $name]]} {
    error "$name file [setting $name] is missing"
  }
}

# design
suppress_msg 1212
foreach path [concat [setting LIBS] [setting MACRO_LIBS]] {
  read_liberty $path
}
set_cmd_units -time ps -capacitance fF
read_verilog [setting NETLIST]
if {![link_design pcc_partition]} {
  error "link of pcc_partition failed"
}
sta::redirect_string_begin
set status [catch {read_spef [setting SPEF]} result]
set log [sta::redirect_string_end]
if {$status != 0 || [regexp -line {^(Warning|Error).*$} $log line]} {
  error "SPEF [setting SPEF] was not read fully: $line $result"
}
set ::clock_tree_built 1
read_sdc [setting MODE_SDC]

# port slack
set rows {}
set untimed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -unique_paths_to_endpoint]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side]
  }
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  if {$slack eq ""} {
    lappend rows [list $name unconstrained]
    incr untimed
  } else {
    lappend rows [list $name [format %.1f $slack]]
  }
}
if {[llength $rows] < 700} {
  error "only [llength $rows] ports found"
}

set out [open $report_file w]
puts $out [format "%-28s %s" port [expr {$side eq "max" ? "setup" : "hold"}]_slack_ps]
foreach row [lsort -index 0 -dictionary $rows] {
  puts $out [format "%-28s %s" {*}$row]
}
puts $out "ports: [llength $rows], unconstrained $untimed, partition alone at $corner"
close $out

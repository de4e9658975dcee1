# loads split in halves
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  # whole groups to each half
  set groups [expr {int(ceil(double([llength $loads]) / $size))}]
  set cut [expr {($groups / 2) * [llength $loads] / $groups}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_loads [lrange $sorted $cut end] $size]]
}

proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $loads
}

# test trees
# the scan enable and test mode reach thousands of flops, so each gets a
# fixed-depth tree instead of the chains that repair strings along the spine
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach port $::env(TEST_TREE_PORTS) {
  set buffer [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == input"]]
  if {[llength $buffer] != 1} {
    error "test tree: $port does not feed one port buffer"
  }
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set level 0
  set cells $::env(TEST_TREE_CELLS)
  set loads [net_loads $net]
  set total [llength $loads]
  while {[llength $loads] > $::env(TEST_TREE_FANOUT)} {
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set groups [split_loads $loads $::env(TEST_TREE_FANOUT)]
    incr level
    set index 0
    foreach group $groups {
      set pins [lmap load $group { lindex $load 0 }]
      set x [expr {([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]]) / [llength $group] / double($dbu)}]
      set y [expr {([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]]) / [llength $group] / double($dbu)}]
      set name ${port}_tree_${level}_$index
      insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name $name
      incr index
    }
    set loads [net_loads $net]
    puts "test tree $port: level $level, [llength $groups] $cell"
  }
  puts "test tree $port: $total loads, $level levels under the port buffer"
}

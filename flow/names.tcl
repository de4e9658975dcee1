# names that other tools misread
# the SPEF reader does not match brackets inside a name, and a net named like
# an instance reads as its pin in SPEF and stops Yosys on the netlist
proc clean_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regexp {^(\w+)\[(\d+)\](_\w+)$} [$object getName] - stem index tail]} {
      $object rename ${stem}_${index}${tail}
      incr renamed
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new ${name}_net
      while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        append new _
      }
      $net rename $new
      incr renamed
    }
  }
  puts "names: $renamed instances and nets renamed"
}

source flow/common.tcl
open_design $results/synth/$design.v

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# scan twins
foreach pair $::env(SCAN_TWINS) {
  lassign [split $pair :] plain twin
  set twin_of($plain) $twin
}

# swap, SI left open
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $master -> base flavour]} {
    continue
  }
  if {![info exists twin_of($base)]} {
    continue
  }
  set twin [$db findMaster $twin_of($base)$flavour]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# every flop swapped
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFF* [$master getName]] || [string match DHL* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "[llength $plain] registers have no scan twin, first [lindex $plain 0]"
}
puts "scan: $swapped flops swapped to their scan twins"

report_stage 2_scan
save_stage 2_scan

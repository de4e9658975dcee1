# ECO detailed route with retries
# when the router stops on a pin with no access point (DRT-1231), that pin's
# net loses its wires and the route runs again, up to ECO_ROUTE_ATTEMPTS
# times in all
proc detailed_route_retrying {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $report -droute_end_iter $::env(DROUTE_END_ITER) \
        -drc_report_iter_step 5 -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      # after a restart the router can leave violations against wires that it
      # kept, so those nets lose their wires and are routed once more
      set nets [drc_nets $report]
      if {![llength $nets] || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
        return
      }
      foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [set wire [$net getWire]] ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      puts "eco: [llength $nets] nets in violations rerouted"
      continue
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
      error "detailed route: $message after $attempt attempts"
    }
    foreach {line pin} $pins {
      regexp {^(.*)/([^/]+)$} $pin whole inst_name term_name
      set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
      if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: no access point on $pin, net [$net getName] rerouted"
    }
  }
}

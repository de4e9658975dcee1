# parts shared by the routed-database stages of the release 1.1 top

# the cells that are not in the dict existing are legalized; every other
# placed cell stays where it is
proc legalize_new_cells {existing} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Each extraction runs on the saved database in a session of its own: in
# this session it would drop the router's patches from every net, and the
# next save would write the database without them (a first build saved so,
# and sign-off then found some 35,000 minimum-area and 5,000 corner spacing
# violations in its routes).
proc extract_saved {stage} {
  save_stage $stage
  set spef $::results/eco/$stage.spef
  set ::env(EXTRACT_DB) $::results/$stage.odb
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -exit -no_init -no_splash -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
  # date line blanked, so that a new checkout leaves the next stage's stamp
  exec sed -i {1,10s/^\*DATE .*/*DATE ""/} $spef
  foreach corner [split $::env(TIMING_CORNERS)] {
    read_spef -corner $corner $spef
  }
}

source flow/common.tcl
open_design $results/2_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

# outline
set srams {}
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $::env(SRAM_MASTER)} {
    lappend srams $inst
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != [llength $::env(SRAM_ORIENTATIONS)]} {
  error "found [llength $srams] $::env(SRAM_MASTER) instances, planned [llength $::env(SRAM_ORIENTATIONS)]"
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_area [expr {($cell_area * $::env(TREE_ALLOWANCE) + $sram_area) / $::env(CORE_UTILIZATION)}]
set core_height [snap [expr {sqrt($core_area / $::env(ASPECT_RATIO))}] $row_height]
set core_width [snap [expr {$core_area / $core_height}] $site_width]

# fixed outline
if {[info exists ::env(CORE_SIZE_UM)] && $::env(CORE_SIZE_UM) ne ""} {
  lassign $::env(CORE_SIZE_UM) fixed_width fixed_height
  set core_width [snap [expr {$fixed_width - 1e-6}] $site_width]
  set core_height [snap [expr {$fixed_height - 1e-6}] $row_height]
  if {abs($core_width - $fixed_width) > 1e-3 || abs($core_height - $fixed_height) > 1e-3} {
    error "core size $::env(CORE_SIZE_UM) is off the site grid"
  }
  puts [format "floorplan: fixed core, %.1f%% of it for the cells with the tree allowance and the srams" \
    [expr {100.0 * ($cell_area * $::env(TREE_ALLOWANCE) + $sram_area) / ($core_width * $core_height)}]]
}
set aspect [expr {$core_width / $core_height}]
lassign $::env(ASPECT_RATIO_RANGE) aspect_low aspect_high
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  error "aspect ratio [format %.3f $aspect] outside $::env(ASPECT_RATIO_RANGE)"
}
puts [format "floorplan: cells %.1f um2, srams %.1f um2, core %.2f x %.2f um (%.3f:1)" \
  $cell_area $sram_area $core_width $core_height $aspect]

# die and core
# the core sits a few rows inside the die so that the edge rails keep their
# vias
set margin $::env(CORE_MARGIN_UM)
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# srams
set sram_width [um [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
set channel $::env(SRAM_CHANNEL_UM)
set pair_width [expr {2 * $sram_width + $channel}]
# banks on the M4 pitch
set m4_pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]
set sram_y [expr {floor(($core_uy - $sram_height) / $m4_pitch) * $m4_pitch}]
set sram_x [list $core_lx [expr {$core_lx + $sram_width + $channel}] \
  [expr {$core_ux - $pair_width}] [expr {$core_ux - $sram_width}]]
foreach inst $srams x $sram_x orientation $::env(SRAM_ORIENTATIONS) {
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# keep-outs
set halo $::env(SRAM_HALO_UM)
foreach inst $srams {
  set box [$inst getBBox]
  set x1 [expr {max($core_lx, [um [$box xMin]] - $halo)}]
  set y1 [expr {max($core_ly, [um [$box yMin]] - $halo)}]
  set x2 [expr {min($core_ux, [um [$box xMax]] + $halo)}]
  set y2 [expr {min($core_uy, [um [$box yMax]] + $halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# pins
# the field keeps clear of the edge's west part, which lies over the top's
# halo SRAM column, so that no bus crosses that column
set west_groups {writeback_ import_ command_ stream0_}
set east_groups {rst_n scan_ test_mode partition_id status_idle export_ config_ stream1_}
set pin_layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
set track_pitch [um [$pin_layer getPitch]]
set pin_pitch [expr {$::env(PIN_PITCH_TRACKS) * $track_pitch}]
set pin_width [um [$pin_layer getWidth]]
set pin_length [expr {4 * $track_pitch}]
set tracks {}
foreach track [[$block findTrackGrid $pin_layer] getGridX] {
  lappend tracks [um $track]
}

proc ports_with_prefix {prefix} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match "$prefix*" [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set order {}
foreach prefix [lreverse $west_groups] {
  lappend order {*}[lreverse [ports_with_prefix $prefix]]
}
lappend order clk
foreach prefix $east_groups {
  lappend order {*}[ports_with_prefix $prefix]
}

# field centred on tracks
set free_west [expr {$core_lx + $::env(PIN_FIELD_WEST_UM)}]
set field [expr {([llength $order] - 1) * $pin_pitch}]
if {$free_west + $field > $core_ux} {
  error [format "%d pins need %.3f um, the edge has %.3f um east of %.3f" \
    [llength $order] $field [expr {$core_ux - $free_west}] $free_west]
}
set first [expr {$free_west + ($core_ux - $free_west - $field) / 2}]
set first_track [lindex $tracks 0]
foreach track $tracks {
  if {$track >= $first} {
    set first_track $track
    break
  }
}
set placed {}
set x $first_track
foreach name $order {
  place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary -placed_status
  lappend placed $name
  if {$name eq "clk"} {
    set clock_x $x
  }
  set x [expr {$x + $pin_pitch}]
}
puts [format "pins: %d from %.3f to %.3f um, clk at %.3f, free west of %.3f" \
  [llength $placed] $first_track [expr {$x - $pin_pitch}] $clock_x $free_west]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $placed [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports in no pin group: $unplaced"
}

# rows and taps
tapcell -distance $::env(TAP_DISTANCE_UM) -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) -halo_width_x $halo -halo_width_y $halo

# routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# tie cells
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

report_stage 3_floorplan
save_stage 3_floorplan

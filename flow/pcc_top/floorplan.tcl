source flow/common.tcl
open_design $results/2_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap_up {value grid} { return [expr {int(ceil($value / $grid - 1e-9)) * $grid}] }

# outline
set partition_master [$db findMaster pcc_partition]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]

# spine and halo SRAM column
set spine [expr {$::env(SPINE_ROWS) * $row_height}]
set column $::env(SRAM_COLUMN_UM)
set sram_master [$db findMaster fakeram_256x128]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# core margin
set margin [snap_up $::env(EDGE_MARGIN_UM) $row_height]
set die_width [snap_up [expr {2 * $partition_width + $::env(CHANNEL_UM) + $column + 2 * $margin}] $row_height]
set die_height [snap_up [expr {2 * $partition_height + $spine + 2 * $margin}] $row_height]
puts [format "partition %.3f x %.3f um (%.3f:1), spine %.3f um, column %.3f um, die %.3f x %.3f um (%.3f:1)" \
  $partition_width $partition_height [expr {$partition_width / $partition_height}] $spine $column \
  $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macro origins on tracks
# every signal pin must sit on a track of its own layer and of the layer
# above, where the router drops its access via
proc track_step {inst axis direction} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set rules {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    set center [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    foreach access [list $layer $above] {
      if {$access eq "NULL"} continue
      set preferred [$access getDirection]
      if {($axis eq "x") != ($preferred eq "VERTICAL")} continue
      set grid [$block findTrackGrid $access]
      lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
      dict set rules [list $step [expr {($origin - $center) % $step}]] 1
    }
  }
  if {![dict size $rules]} { return 0 }
  for {set shift 0} {$shift < 20000} {incr shift} {
    set moved [expr {$direction > 0 ? $shift : -$shift}]
    set fits 1
    foreach rule [dict keys $rules] {
      lassign $rule step residue
      if {($moved - $residue) % $step != 0} { set fits 0; break }
    }
    if {$fits} { return $moved }
  }
  error "[$inst getName]: no origin puts every signal pin on a track"
}

proc place_on_tracks {inst x y orient {toward_x 1} {toward_y 1}} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  set dx [track_step $inst x $toward_x]
  set dy [track_step $inst y $toward_y]
  $inst setLocation [expr {[um $x] + $dx}] [expr {[um $y] + $dy}]
  $inst setPlacementStatus FIRM
  set location [$inst getLocation]
  puts [format "placed %s at %.3f %.3f %s" [$inst getName] \
    [expr {double([lindex $location 0]) / $::dbu}] [expr {double([lindex $location 1]) / $::dbu}] $orient]
}

# partitions, pins facing the spine
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcc_partition"} {
    dict set partitions [string range [$inst getName] end-1 end] $inst
  }
}
if {[lsort [dict keys $partitions]] ne {ne nw se sw}} {
  error "expected partitions nw, ne, sw and se, found [dict keys $partitions]"
}
set west_x [expr {$margin + $column}]
set east_x [expr {$west_x + $partition_width + $::env(CHANNEL_UM)}]
set north_y [expr {$die_height - $margin - $partition_height}]
place_on_tracks [dict get $partitions sw] $west_x $margin MX
place_on_tracks [dict get $partitions se] $east_x $margin MX -1 1
place_on_tracks [dict get $partitions nw] $west_x $north_y R0 1 -1
place_on_tracks [dict get $partitions ne] $east_x $north_y R0 -1 -1

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
    [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
}
lassign [inst_box [dict get $partitions sw]] - - west_edge spine_bottom
lassign [inst_box [dict get $partitions ne]] east_edge spine_top
puts [format "spine %.3f to %.3f (%.3f um), channels %.3f to %.3f (%.3f um)" \
  $spine_bottom $spine_top [expr {$spine_top - $spine_bottom}] \
  $west_edge $east_edge [expr {$east_edge - $west_edge}]]
if {$east_edge - $west_edge > $::env(CHANNEL_UM)} {
  error "channel between partitions is wider than $::env(CHANNEL_UM) um"
}

# halo SRAMs
set sram_names [lsort [lmap inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} continue
  $inst getName
}]]
set srams [lmap name $sram_names { $block findInst $name }]
if {[llength $srams] != 2} {
  error "expected two halo SRAMs, found [llength $srams]"
}
lassign [inst_box [dict get $partitions nw]] column_east
if {$column_east - $margin < $sram_width + 2 * $::env(MACRO_HALO_X_UM)} {
  error "column of [expr {$column_east - $margin}] um is too narrow for a halo SRAM"
}
place_on_tracks [lindex $srams 0] $margin [expr {$spine_top + $::env(MACRO_HALO_Y_UM)}] MY
place_on_tracks [lindex $srams 1] $margin [expr {$spine_bottom - $::env(MACRO_HALO_Y_UM) - $sram_height}] R180 1 -1
lassign [inst_box [lindex $srams 0]] sram_west north_bottom sram_east north_top
lassign [inst_box [lindex $srams 1]] - south_bottom - south_top
puts [format "halo SRAMs %.3f to %.3f, north %.3f to %.3f, south %.3f to %.3f, channel %.3f to %.3f (%.3f um)" \
  $sram_west $sram_east $north_bottom $north_top $south_bottom $south_top \
  $sram_east $column_east [expr {$column_east - $sram_east}]]
if {$north_top > $die_height - $margin || $south_bottom < $margin} {
  error "a halo SRAM reaches past the core"
}

# channels between partitions
create_blockage -soft -region [list $west_edge $margin $east_edge $spine_bottom]
create_blockage -soft -region [list $west_edge $spine_top $east_edge [expr {$die_height - $margin}]]

# taps
# the wider side halo keeps cells off the halo SRAM pin edges for the access
# vias; a placement blockage would not, since the endcaps would stand in it
tapcell -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_X_UM) \
  -halo_width_y $::env(MACRO_HALO_Y_UM)

# pins
# pins snap to tracks, which the placer would otherwise report pin by pin
suppress_message PPL 70
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

proc place_span {names edge from to layers} {
  set count [llength $names]
  if {!$count} { error "no pins for the span $from to $to on the $edge edge" }
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_width $along] }
      north { set location [list $along $::die_height] }
    }
    set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    set size [expr {$edge eq "north" ? [list $width 0.4] : [list 0.4 $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set network_in [concat [port_names network_in_*] [port_names network_out_credit]]
set network_out [lsearch -all -inline -not -exact [port_names network_out_*] network_out_credit]
place_span $network_in west $spine_middle $spine_top {M4 M6}
place_span $network_out west $spine_bottom $spine_middle {M4 M6}

set east_third [expr {($spine_top - $spine_bottom) / 3}]
place_span [port_names stream0_*] east [expr {$spine_top - $east_third}] $spine_top {M4 M6}
place_span [port_names writeback_*] east [expr {$spine_bottom + $east_third}] [expr {$spine_top - $east_third}] {M4 M6}
place_span [port_names stream1_*] east $spine_bottom [expr {$spine_bottom + $east_third}] {M4 M6}

# clock pin
set mouth_middle [expr {($west_edge + $east_edge) / 2}]
set clock_gap 1.0
place_span [port_names command_*] north [expr {$west_edge + 0.5}] [expr {$mouth_middle - $clock_gap}] {M5 M7}
place_span {clk} north [expr {$mouth_middle - 0.5}] [expr {$mouth_middle + 0.5}] {M7}
set control [concat {rst_n scan_en test_mode cache_idle} [port_names scan_in*] [port_names scan_out*]]
place_span $control north [expr {$mouth_middle + $clock_gap}] [expr {$east_edge - 0.5}] {M5 M7}

set unplaced [lmap bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]]} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

report_stage 3_floorplan
save_stage 3_floorplan

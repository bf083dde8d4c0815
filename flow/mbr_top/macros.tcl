set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partitions
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mbr_chan"} continue
  $inst getName
}]]
# u_chan0 at the bottom, PHY pins facing the die's west edge across the strip
set y $stack_y
foreach name $partitions {
  place_macro -macro_name $name -location [list $phy_strip $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set y [expr {$y + $stack_pitch}]
}

# sram groups
# each group is two columns of two macros facing each other across a channel of its own
# registers; the macros' pins all sit on one edge, so the west column is mirrored to face east
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  $inst getName
}]
set groups {}
foreach name [lsort -dictionary $srams] {
  dict lappend groups [lindex [split $name ./] 0] $name
}

# the write-staging group is the one whose read data reaches arr_wdata through a register
set output_registers [get_fanin -to [get_ports arr_wdata*] -startpoints_only -only_cells]
set staging_sources [get_fanin -to [get_pins -of_objects $output_registers -filter "direction == input"] \
  -startpoints_only -only_cells]
set write_staging ""
foreach cell $staging_sources {
  set name [[sta::sta_to_db_inst $cell] getName]
  if {$name in $srams} {
    set write_staging [lindex [split $name ./] 0]
  }
}
set read_alignment [lsearch -inline -not [dict keys $groups] $write_staging]

set sram_master [[ord::get_db] findMaster fakeregfile_128x64]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_gap 3.0
set group_channel [expr {(($width - $notch_x) - 4 * $sram_width - 3 * $sram_gap) / 2}]
set group_x [expr {$notch_x + $sram_gap}]
# The two rows stand 7.33 um above the notch and 4.0 um apart, so that no core M6 pair lies in the
# gap between them or within 1 um outside or 0.3 um inside a row's edge: there the core's vias
# and the srams' own M7 grid met closer than the V6 spacing. The figures follow from the M6
# pitch of 5.376 um and its phase; the floorplan chapter derives them.
set group_y [expr {$notch_y + 7.33}]
set row_gap 4.0
# Each sram's pin column is set midway between two M5 tracks. With a track across the pins the
# router reaches them from above, and the via's M4 pad then runs into the macro's supply stripes
# 24 nm behind the pins; between tracks they are reached along M4 from outside.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step

set group_origin {}
foreach group [list $write_staging $read_alignment] {
  set macros [dict get $groups $group]
  set columns [list $group_x [expr {$group_x + $sram_width + $group_channel}]]
  set rows [list $group_y [expr {$group_y + $sram_height + $row_gap}]]
  foreach name $macros x [concat [lrepeat 2 [lindex $columns 0]] [lrepeat 2 [lindex $columns 1]]] \
      y [concat $rows $rows] orient {MY MY R0 R0} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set inst [$block findInst $name]
    set offset [expr {([[[$inst findITerm {wdata_in[0]}] getBBox] xMin] - $track_origin) % $track_step}]
    lassign [$inst getLocation] location_x location_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$location_x + ($track_step / 4 - $offset) % $track_step}] $location_y
    $inst setPlacementStatus FIRM

  }
  dict set group_origin $group [list $group_x $group_y]
  set group_x [expr {$group_x + 2 * $sram_width + $group_channel + $sram_gap}]
}

set netlist $::env(BUILD_DIR)/1_synth.v
source flow/mbr_top/setup.tcl

# outline
# the die is the L's bounding box and the core fills it; the sequencer's notch in the southeast
# corner is taken out of the rows and blocked for placement and for routing on every layer,
# because sign-off reads the die as a rectangle and only sees the L through these blockages
set site_width 0.054
set row_height 0.27
set width [expr {3949 * $site_width}]
set height [expr {926 * $row_height}]
set notch_x [expr {2394 * $site_width}]
set notch_y [expr {415 * $row_height}]
set notch [list $notch_x 0 $width $notch_y]

# partition stack
# the stack pitch is the largest whole number of the partition's M6 strap pitches that leaves
# a channel of at most 12 um, so that the supply pins of all four copies fall on the same
# phase of the top grid; the stack is centred in the die's height on the strap grid
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_master [[ord::get_db] findMaster mbr_chan]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set straps {}
foreach pin [$partition_master getMTerms] {
  if {[$pin getSigType] ne "POWER"} continue
  foreach port [$pin getMPins] {
    foreach box [$port getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$box getDY]} {
        lappend straps [$box yMin]
      }
    }
  }
}
set straps [lsort -integer -unique $straps]
set strap_pitch [expr {([lindex $straps 1] - [lindex $straps 0]) / double($dbu)}]
set max_channel 12.0
set stack_pitch [expr {floor(($partition_height + $max_channel) / $strap_pitch) * $strap_pitch}]
set stack_height [expr {3 * $stack_pitch + $partition_height}]
set stack_y [expr {round(($height - $stack_height) / 2 / $strap_pitch) * $strap_pitch}]

# The strip west of the partitions holds the buffers of the PHY ports, one at each port as
# sign-off asks, in the 2.16 um of rows that the partitions' halo leaves, and carries the
# transmit resets from their pins to the top's synchronizers through the channels. It holds a
# pair of M7 straps of its own, so that the grid does not take it for a channel to repair.
set phy_strip 4.32
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# notch
# rows stop a little short of the notch, so that the rails and their vias keep clear of its
# routing blockages and the notch pins have a free strip
set notch_margin 1.08
set block [ord::get_db_block]
set row_end [expr {round(($notch_x - $notch_margin) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round(($notch_y + $notch_margin) * $dbu) || [$box xMax] <= $row_end} {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set sites [expr {($row_end - $x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}
create_blockage -region $notch
# each layer's blockage stands one and a half tracks back from the inner edges, the least
# that the pin placer accepts beside the notch pins
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set gap [expr {1.5 * [[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]
  create_obstruction -layer $layer \
    -region [list [expr {$notch_x + $gap}] 0 $width [expr {$notch_y - $gap}]]
}

# macros
source flow/mbr_top/macros.tcl

# scan flops
scan_swap [get_nets -of_objects [get_ports scan_en]]

# taps
# every pin edge of a macro or partition faces east or west, so the wider halo in x keeps
# standard cells out of the pin channels; row pieces narrower than the west strip's 2.16 um,
# such as the gaps between the sram groups, are dropped
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.16 -halo_width_y 1.08 -row_min_height 5.4 -row_min_width 2.16

# core clock mux
# the top's core clock mux stands at the core_clk pin in the inside corner, so that the tree
# starts where the pin is; it takes the nearest free sites of the first row there
set clock_mux [lindex [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] \
  -filter "direction == input"] -filter "ref_name =~ AO22*"] 0]
set mux_inst [sta::sta_to_db_inst $clock_mux]
set mux_width [[$mux_inst getMaster] getWidth]
set mux_x [expr {round(($notch_x - $notch_margin) * $dbu) - $mux_width}]
set mux_y [expr {round(($notch_y + $notch_margin) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] != $mux_y || [$box xMin] > $mux_x || [$box xMax] <= $mux_x} continue
  set site_dbu [[$row getSite] getWidth]
  set mux_x [expr {[$box xMin] + ($mux_x - [$box xMin]) / $site_dbu * $site_dbu}]
  foreach inst [lsort -decreasing -integer -index 0 [lmap other [$block getInsts] {
    set other_box [$other getBBox]
    if {![$other isPlaced] || [$other_box yMin] != $mux_y || [$other_box xMin] >= $mux_x + $mux_width} continue
    list [$other_box xMin] [$other_box xMax]
  }]] {
    lassign $inst left right
    if {$right > $mux_x} {
      set mux_x [expr {$left - $mux_width}]
    }
  }
  $mux_inst setOrient [$row getOrient]
  $mux_inst setLocation $mux_x $mux_y
  $mux_inst setPlacementStatus FIRM
  break
}

# power, then pins, so that the pins on the north edge keep clear of the upright straps
source flow/mbr_top/pdn.tcl
source flow/mbr_top/pins.tcl

set summary [open $reports/floorplan.txt w]
puts $summary [format "die               %.3f x %.3f um" $width $height]
puts $summary [format "notch             %.3f x %.3f um, x from %.3f, y to %.3f" \
  [expr {$width - $notch_x}] $notch_y $notch_x $notch_y]
puts $summary [format "partition         %.3f x %.3f um, M6 strap pitch %.3f um" \
  $partition_width $partition_height $strap_pitch]
puts $summary [format "stack pitch       %.3f um, channel %.3f um" $stack_pitch [expr {$stack_pitch - $partition_height}]]
puts $summary [format "corridor          %.3f um" [expr {$notch_x - $phy_strip - $partition_width}]]
puts $summary [format "sram channel      %.3f um" $group_channel]
foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list [$inst getName] $inst
}]] {
  set box [[lindex $inst 1] getBBox]
  puts $summary [format "%-40s %-5s %8.3f %8.3f %8.3f %8.3f" [lindex $inst 0] [[lindex $inst 1] getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $summary

save_stage 2_floorplan

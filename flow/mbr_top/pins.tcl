set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed {}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# phy pins
# each top port on the west edge lies level with the pin of the partition that it drives or is
# driven by, and its buffer stands in the strip between them
foreach name $partitions {
  set inst [$block findInst $name]
  set inst_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
    if {[[$iterm getBBox] xMin] != [$inst_box xMin]} continue
    # the pin's own shape comes first; the partition's wire into it follows in the abstract
    set pin_shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$pin_shape getTechLayer]
    set pin_width [expr {[$pin_shape getDX] / double($dbu)}]
    set pin_y [expr {([$inst_box yMin] + ([$pin_shape yMin] + [$pin_shape yMax]) / 2.0) / $dbu}]
    foreach bterm [$net getBTerms] {
      place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list [expr {$pin_width / 2}] $pin_y] \
        -pin_size [list $pin_width [expr {[$pin_shape getDY] / double($dbu)}]]
      lappend placed [list west [$bterm getName]]
    }
  }
}

# notch edges
# these pins lie inside the die's rectangle, on the L's inner edges, spread evenly on whole
# tracks over the span that each group of pins owns
set pin_length 0.192
set track 0.048
set corner_gap [expr {4 * $track}]

# core_clk at the inside corner, then the write data under the write-staging group and the
# read data under the read-alignment group, along the notch's north edge
set read_x [lindex [dict get $group_origin $read_alignment] 0]
set north_runs [list \
  [list [expr {$notch_x + $corner_gap}] [expr {$read_x - $corner_gap}] \
    [concat core_clk arr_wvalid [bus arr_wdata 0 255]]] \
  [list $read_x [expr {$width - $corner_gap}] [concat arr_rvalid [bus arr_rdata 0 255]]]]
foreach run $north_runs {
  lassign $run start end names
  set pitch [expr {floor(($end - $start) / [llength $names] / $track) * $track}]
  set x [expr {($start + $end - $pitch * [llength $names]) / 2}]
  set x [expr {round($x / $track) * $track + 0.012}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$notch_y + $pin_length / 2}]] \
      -pin_size [list 0.024 $pin_length]
    lappend placed [list notch_north $name]
    set x [expr {$x + $pitch}]
  }
}

# array commands down the notch's west edge from the inside corner
set notch_pitch [expr {3 * $track}]
set y [expr {round(($notch_y - $corner_gap) / $track) * $track + 0.012}]
foreach name [concat arr_cmd_valid arr_cmd_write [bus arr_cmd_bank 0 3] [bus arr_cmd_addr 0 23]] {
  place_pin -pin_name $name -layer M4 -location [list [expr {$notch_x - $pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024]
  lappend placed [list notch_west $name]
  set y [expr {$y - $notch_pitch}]
}

# manager, reset and test on the north edge, over the top's own logic
set north [lmap port [get_ports *] {
  set name [get_full_name $port]
  if {[llength [[$block findBTerm $name] getBPins]] > 0} continue
  set name
}]
set_io_pin_constraint -pin_names [get_ports $north] \
  -region top:[format %.3f [expr {$phy_strip + $partition_width}]]-[format %.3f $width]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
foreach name $north {
  lappend placed [list north $name]
}

# pin order as a hand-off view, each edge in the order of its coordinate
set rows {}
foreach entry $placed {
  lassign $entry edge name
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set along [expr {$edge in {west notch_west} ? $y : $x}]
  lappend rows [list [lsearch {west notch_west notch_north north} $edge] $along $edge $name $layer $x $y]
}
set order [open $reports/pin_order.txt w]
puts $order [format "%-11s %-18s %-5s %9s %9s" edge port layer x_um y_um]
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row rank along edge name layer x y
  puts $order [format "%-11s %-18s %-5s %9.3f %9.3f" $edge $name $layer $x $y]
}
close $order

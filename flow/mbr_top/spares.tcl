# spare cells for metal-only fixes
# Each group holds what a fix of a few gates and a register takes. ASAP7 has no two-input mux,
# so an AO22 with one of the inverters stands in for it. Groups are placed until every 10 um
# tile that holds the control that a fix is most likely to touch, and 99% of the rest of the
# logic by area, lies within $spare_reach of a group, or until $spare_groups groups stand, as
# in release 1.2, whichever comes first. Sites are the tiles' centres of area, and
# each next one covers the most logic not yet covered, with the control's cells weighted four
# times. A site with more than $spare_busy_registers of the control's registers in reach gets
# a second group.
set spare_prefix eco_spare_
set spare_tile 10.0
set spare_reach 17.0
set spare_busy_registers 150
# the plan keeps release 1.2's count of groups; the sites are taken in order of the logic they cover
set spare_groups 23
set spare_busy_pattern {^(u_accept|u_issue|u_regfile|u_status|u_ws|u_ra|u_return)\.}
set spare_group {
  INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
  NAND2xp5_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R NOR2xp33_ASAP7_75t_R
  AOI21xp5_ASAP7_75t_R OAI21xp5_ASAP7_75t_R AOI22xp5_ASAP7_75t_R OAI22xp5_ASAP7_75t_R
  XOR2xp5_ASAP7_75t_R AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R
}
# inputs held high: the asynchronous set and reset, so that a spare register with reset keeps
# its reset free for the fix; every other input is held low, clocks included
set spare_high_pins {RESETN SETN}
# no tie cell drives more than this many inputs
set spare_tie_fanout 8

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_edge [expr {[[[$block findInst u_chan0] getBBox] xMin] / double($dbu)}]

# logic of each tile; the port buffers in the strip west of the partitions are left out
set tiles [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  set x [expr {($x + [$master getWidth] / 2.0) / $dbu}]
  set y [expr {($y + [$master getHeight] / 2.0) / $dbu}]
  if {$x < $strip_edge} continue
  set key [list [expr {int($x / $spare_tile)}] [expr {int($y / $spare_tile)}]]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set busy [regexp $spare_busy_pattern [$inst getName]]
  set weight [expr {$busy ? 4 * $area : $area}]
  if {![dict exists $tiles $key]} {
    dict set tiles $key {0.0 0 0.0 0.0 0.0}
  }
  lassign [dict get $tiles $key] total registers sum_x sum_y sum_weight
  dict set tiles $key [list [expr {$total + $weight}] \
    [expr {$registers + ($busy && [$master isSequential])}] \
    [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}] [expr {$sum_weight + $area}]]
}
set centres [dict create]
set left [dict create]
set total_weight 0.0
dict for {key tile} $tiles {
  lassign $tile weight registers sum_x sum_y sum_weight
  dict set centres $key [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
  dict set left $key $weight
  set total_weight [expr {$total_weight + $weight}]
}
set reach [dict create]
dict for {key centre} $centres {
  lassign $centre x y
  set near {}
  dict for {other place} $centres {
    lassign $place other_x other_y
    if {hypot($x - $other_x, $y - $other_y) <= $spare_reach} {
      lappend near $other
    }
  }
  dict set reach $key $near
}

# sites, each covering the most logic left
set sites {}
while {1} {
  set uncovered 0.0
  set busy_left 0
  dict for {key weight} [dict get $left] {
    set uncovered [expr {$uncovered + $weight}]
    if {$weight > 0 && [lindex [dict get $tiles $key] 1] > 0} {
      incr busy_left
    }
  }
  if {$uncovered <= 0.01 * $total_weight && $busy_left == 0} break
  if {[llength $sites] >= $spare_groups} break
  set best ""
  set best_gain 0.0
  foreach key [lsort -dictionary [dict keys $centres]] {
    set gain 0.0
    foreach other [dict get $reach $key] {
      set gain [expr {$gain + [dict get $left $other]}]
    }
    if {$gain > $best_gain} {
      set best $key
      set best_gain $gain
    }
  }
  set registers 0
  foreach other [dict get $reach $best] {
    dict set left $other 0.0
    incr registers [lindex [dict get $tiles $other] 1]
  }
  lassign [dict get $centres $best] x y
  lappend sites [list $x $y]
  if {$registers > $spare_busy_registers && [llength $sites] < $spare_groups} {
    lappend sites [list $x [expr {$y + 2.7}]]
  }
}

# groups, each cell placed beside the last along its row and left for legalization
set lows {}
set highs {}
set spare_insts {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach site $sites {
  incr index
  lassign $site x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu / double($row_height)) * $row_height}]
  set start_x $x
  foreach name $spare_group {
    set master [[ord::get_db] findMaster $name]
    set inst [odb::dbInst_create $block $master [format "%s%d_%d" $spare_prefix $index [llength $spare_insts]]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spare_insts $inst
    set x [expr {$x + [$master getWidth]}]
    if {$x - $start_x > 6 * $dbu} {
      set x $start_x
      set y [expr {$y + $row_height}]
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] in $spare_high_pins} {
        lappend highs [list $index [$inst findITerm [$mterm getName]]]
      } else {
        lappend lows [list $index [$inst findITerm [$mterm getName]]]
      }
    }
  }
}

# tie cells, one for each few inputs of a group, beside the group
set tie_count 0
foreach kind {lows highs} cell {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R} pin {L H} {
  set master [[ord::get_db] findMaster $cell]
  set group -1
  set loads 0
  foreach entry [set $kind] {
    lassign $entry index iterm
    if {$index != $group || $loads == $spare_tie_fanout} {
      set tie [odb::dbInst_create $block $master [format "%stie%d" $spare_prefix $tie_count]]
      lassign [[$iterm getInst] getLocation] x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend spare_insts $tie
      set net [odb::dbNet_create $block [format "%snet%d" $spare_prefix $tie_count]]
      [$tie findITerm $pin] connect $net
      incr tie_count
      set group $index
      set loads 0
    }
    $iterm connect $net
    incr loads
  }
}

# out of every later repair and resizing
set_dont_touch [get_cells ${spare_prefix}*]
set_dont_touch [get_nets ${spare_prefix}*]
puts [format "spare cells: %d groups, %d cells with %d tie cells" [llength $sites] [llength $spare_insts] $tie_count]

# Holds a placed database and the flow's settings to the floorplan and scan targets of the
# specification. Run in the layout tool with LEVEL and DB set; prints one line per check and
# exits 1 when any check fails or cannot be made.

set level $::env(LEVEL)
set db_file $::env(DB)
source scripts/floorplan_targets.tcl
set target [dict get $targets $level]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [dict get $target extra_lefs] {
  read_lef $lef
}
read_db $db_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc is_physical {master} {
  return [expr {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}]
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
set wanted_aspect [dict get $target aspect]
result aspect [expr {abs($aspect - $wanted_aspect) <= [dict get $target aspect_tolerance]}] \
  [format "die %.3f x %.3f um, aspect %.2f against %.2f" $width $height $aspect $wanted_aspect]

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set blocked_area 0.0
foreach box [dict get $target blocked_boxes] {
  lassign $box x0 y0 x1 y1
  set blocked_area [expr {$blocked_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![is_physical $master]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {$core_area - $blocked_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set wanted [dict get $target utilization_pct]
if {$wanted eq ""} {
  puts [format "NOTE utilization: %.1f%% of %.1f um2 free core area, no target at this level" $utilization $free_area]
} else {
  result utilization [expr {abs($utilization - $wanted) <= [dict get $target utilization_tolerance]}] \
    [format "%.1f%% of %.1f um2 free core area, against %.1f%%" $utilization $free_area $wanted]
}

# pin sides: a pin lies on a side when its shape touches that side's line
proc side_line {side} {
  global die target dbu
  switch $side {
    west {return [list x [$die xMin] [$die yMin] [$die yMax]]}
    east {return [list x [$die xMax] [$die yMin] [$die yMax]]}
    south {return [list y [$die yMin] [$die xMin] [$die xMax]]}
    north {return [list y [$die yMax] [$die xMin] [$die xMax]]}
  }
  lassign [dict get $target sides $side] axis at from to
  return [list $axis [expr {round($at * $dbu)}] [expr {round($from * $dbu)}] [expr {round($to * $dbu)}]]
}

set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach rule [dict get $target pin_sides] {
    lassign $rule pattern wanted_side
    if {[string match $pattern $name]} {
      set side $wanted_side
      break
    }
  }
  if {$side eq ""} {
    lappend misplaced "$name has no side in the targets"
    continue
  }
  lassign [side_line $side] axis at from to
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      if {$axis eq "x"} {
        set on_side [expr {[$box xMin] <= $at && $at <= [$box xMax] && [$box yMin] >= $from && [$box yMax] <= $to}]
      } else {
        set on_side [expr {[$box yMin] <= $at && $at <= [$box yMax] && [$box xMin] >= $from && [$box xMax] <= $to}]
      }
      if {!$on_side} {
        lappend misplaced "$name at ([format %.2f [um [$box xMin]]], [format %.2f [um [$box yMin]]]) is not on its $side side"
      }
    }
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] of $pins pins: [lrange $misplaced 0 4]" : "$pins pins on their edges"}]

# routing layers
set tech [ord::get_db_tech]
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
result routing_layers [expr {$max_level > 0 && $max_level <= $top_level}] \
  "signal routing up to routing level $max_level, limit $top_layer (level $top_level)"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result pin_layers [expr {[llength $high_pins] == 0}] \
  [expr {[llength $high_pins] ? "signal pins above $top_layer: [lrange $high_pins 0 4]" : "every signal pin at or below $top_layer"}]

# macros: orientation, and no standard cell inside a macro's keep-out
set halo [dict get $target halo]
set bad_orient {}
set intruders {}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set sram_macros [lmap inst $macros {expr {[string match fakeregfile* [[$inst getMaster] getName]] ? $inst : [continue]}}]
foreach macro $sram_macros {
  if {[$macro getOrient] ni [dict get $target macro_orients]} {
    lappend bad_orient "[$macro getName] [$macro getOrient]"
  }
}
if {[llength $sram_macros]} {
  set halo_dbu [expr {round($halo * $dbu)}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
      continue
    }
    set cell [$inst getBBox]
    foreach macro $sram_macros {
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - $halo_dbu && [$cell xMin] < [$box xMax] + $halo_dbu
          && [$cell yMax] > [$box yMin] - $halo_dbu && [$cell yMin] < [$box yMax] + $halo_dbu} {
        lappend intruders "[$inst getName] by [$macro getName]"
        break
      }
    }
  }
}
result macro_orientation [expr {[llength $bad_orient] == 0}] \
  [expr {[llength $bad_orient] ? "[lrange $bad_orient 0 4]" : "[llength $sram_macros] SRAMs in [dict get $target macro_orients]"}]
result keep_outs [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells inside a $halo um halo: [lrange $intruders 0 4]" : "no cell within $halo um of an SRAM"}]

# scan chains: walk each chain from its scan_in port through the scan flops to its scan_out port
proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# whether a net reaches a port through repeaters and the scan-out gate
proc reaches_port {net port} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [sinks_of $current] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master] || ([string match AND2* $master] && [[$iterm getMTerm] getName] eq "A")} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# the next chain element behind a net, looking through repeaters that repair added (a long scan
# input at the top took eight)
proc next_on_chain {net visited_name} {
  upvar $visited_name visited
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set repeaters {}
    foreach current $frontier {
      foreach iterm [sinks_of $current] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[info exists visited([$inst getName])]} {
          continue
        }
        if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
          return $iterm
        }
        if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend repeaters [$other getNet]
            }
          }
        }
      }
    }
    set frontier $repeaters
  }
  return ""
}

# A metal-only change stitches spare registers into the chains, so its own list of spare cells
# used and its own chain report stand in for the flow's.
set used_spares [dict create]
if {[info exists ::env(SPARES_USED)]} {
  set used_file $::env(SPARES_USED)
  set used_faults {}
  if {[catch {open $used_file} handle]} {
    lappend used_faults "cannot read it"
  } else {
    set number 0
    foreach line [split [read $handle] \n] {
      incr number
      set fields [regexp -all -inline {\S+} $line]
      if {![llength $fields] || [string match #* [lindex $fields 0]] || [lindex $fields 0] eq "instance"} {
        continue
      }
      lassign $fields name cell group role
      # a tie cell (eco_spare_tieN) takes the group of the spares that it holds
      if {[llength $fields] != 6 || ![regexp {^eco_spare_(?:(\d+)_\d+|tie\d+)$} $name -> name_group]
          || ($name_group ne "" && $name_group ne $group) || $role ni {logic hold}} {
        lappend used_faults "line $number cannot be read"
      } elseif {[dict exists $used_spares $name]} {
        lappend used_faults "$name is listed twice"
      } elseif {[set inst [$block findInst $name]] eq "NULL"} {
        lappend used_faults "$name is not in the database"
      } elseif {[[$inst getMaster] getName] ne $cell} {
        lappend used_faults "$name is $cell in the list, and [[$inst getMaster] getName] in the database"
      } else {
        dict set used_spares $name $role
      }
    }
    close $handle
    if {![dict size $used_spares] && ![llength $used_faults]} {
      lappend used_faults "no spare cell listed"
    }
  }
  set detail "[dict size $used_spares] spare cells used, as $used_file lists"
  if {[llength $used_faults]} {
    set detail "$used_file: [join [lrange $used_faults 0 4] {; }]"
  }
  result spares_used [expr {[llength $used_faults] == 0}] $detail
}

set chain_lengths {}
set chain_faults {}
set on_chain 0
set reported [dict create]
if {[info exists ::env(SCAN_REPORT)]} {
  if {[catch {open $::env(SCAN_REPORT)} handle]} {
    lappend chain_faults "cannot read $::env(SCAN_REPORT)"
  } else {
    foreach line [split [read $handle] \n] {
      if {[regexp {^scan_in\[(\d+)\]\s+\S+\s+(\d+)\s} $line -> index flops]} {
        dict set reported $index $flops
      }
    }
    close $handle
  }
}
array set visited {}
foreach index [dict get $target chain_indexes] {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    lappend chain_faults "no port scan_in\[$index\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    set iterm [next_on_chain $net visited]
    if {$iterm eq ""} {
      set ended [reaches_port $net "scan_out\[$index\]"]
      break
    }
    set inst [$iterm getInst]
    set visited([$inst getName]) 1
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr length
    }
    set out ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        set out [$other getNet]
      }
    }
    if {$out eq "" || $out eq "NULL"} {
      break
    }
    set net $out
  }
  if {!$ended} {
    lappend chain_faults "chain $index from scan_in\[$index\] stops at net [$net getName] after $length flops"
  }
  if {[info exists ::env(SCAN_REPORT)] && [file readable $::env(SCAN_REPORT)]} {
    if {![dict exists $reported $index]} {
      lappend chain_faults "no chain $index in $::env(SCAN_REPORT)"
    } elseif {$length != [dict get $reported $index]} {
      lappend chain_faults "chain $index has $length scan flops, [dict get $reported $index] in $::env(SCAN_REPORT)"
    }
  }
  lappend chain_lengths $length
  incr on_chain $length
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # spare registers for metal-only fixes stay off the chains until a change uses them
  if {[string match eco_spare_* [$inst getName]] && ![dict exists $used_spares [$inst getName]]} continue
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {$on_chain != $scan_flops} {
  lappend chain_faults "$on_chain scan flops on chains, $scan_flops in the design"
}
if {[llength $plain_flops]} {
  lappend chain_faults "[llength $plain_flops] flops without scan: [lrange $plain_flops 0 4]"
}
if {[llength $chain_lengths]} {
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  if {$longest - $shortest > [dict get $target chain_balance]} {
    lappend chain_faults "chain lengths $chain_lengths differ by more than [dict get $target chain_balance]"
  }
}
set detail "[llength $chain_lengths] chains of $chain_lengths scan flops"
if {[info exists ::env(SCAN_REPORT)]} {
  append detail ", as $::env(SCAN_REPORT) reports"
}
result scan_chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join $chain_faults "; "] : $detail}]

puts "check_floorplan $level: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]

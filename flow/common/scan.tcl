# ASAP7 scan twins keep the drive and flavour: DFFHQNx2_ASAP7_75t_L becomes SDFHx2_ASAP7_75t_L.
# SDFH has only QN, like DFFHQN, so the swap keeps every register's polarity.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return "SDF${edge}x${drive}_$suffix"
  }
  return ""
}

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}
}

proc scan_swap_area {} {
  set db [ord::get_db]
  set added 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin ne ""} {
      set added [expr {$added + [master_area [$db findMaster $twin]] - [master_area [$inst getMaster]]}]
    }
  }
  return $added
}

# Each flop is rebuilt as its scan twin under the same name, with SE on the scan enable and SI
# left open for the stitch. A flop with an asynchronous clear has no twin and stays as it is.
proc scan_swap {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet [get_full_name $scan_enable]]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan swap: $swapped flops"
  return $swapped
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# the instance or port at the root of a register's clock, past clock gates and repeaters
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
}

# the register behind a net, past repeaters, or ""
proc register_behind {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[[$inst getMaster] isSequential]} {
      return $inst
    } else {
      return ""
    }
  }
  return ""
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitches every scan flop into chains by location. The plan gives each chain its scan input,
# its scan output and the clocks that it passes, in order; a chain only passes between clocks
# that have a bounded crossing. A clock's flops are grouped by clock gate, ordered in bands
# across the core that alternate direction, and shared out in that order among the chains that
# pass it, so that the chains come out equally long. Hops between two gated branches of a tree
# balanced at SS took most of the hold cells at FF, so a chain leaves each gate's flops once.
# A synchronizer's first stage is always followed by its second, so that no chain ends on it
# and no lockup latch hangs on it. A DLLx1 on the source flop's clock joins two clock trees.
# Each scan output is driven by an AND with the scan mode, which keeps it low in function.
proc scan_stitch {plan scan_mode {band_height 2.16}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # flops by clock and clock tree
  set flops {}
  set root {}
  set clock_of {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
      dict set root $inst [clock_root $inst]
      set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
      dict set clock_of $inst [get_name [lindex $clocks 0]]
    }
  }

  # synchronizers: a flop fed from another clock tree, and the flop of its own tree behind it
  set follower {}
  set follows {}
  foreach flop $flops {
    set source [register_behind [[$flop findITerm D] getNet]]
    if {$source ne "" && [dict exists $root $source] && [dict get $root $source] ne [dict get $root $flop]} {
      set second {}
      foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        set load [$iterm getInst]
        if {[is_repeater $load] && [[$iterm getMTerm] getName] eq "A"} {
          foreach next [[[$load findITerm Y] getNet] getITerms] {
            lappend second [$next getInst] [[$next getMTerm] getName]
          }
        } else {
          lappend second $load [[$iterm getMTerm] getName]
        }
      }
      foreach {load pin} $second {
        if {$pin eq "D" && [dict exists $root $load] && [dict get $root $load] eq [dict get $root $flop] && ![dict exists $follows $load]} {
          dict set follower $flop $load
          dict set follows $load $flop
          break
        }
      }
    }
  }

  # each clock's flops by gate, then in alternating bands, a synchronizer's stages kept as one unit
  set band [expr {round($band_height * $dbu)}]
  set keyed {}
  foreach flop $flops {
    if {![dict exists $follows $flop]} {
      lassign [center_of $flop] x y
      set row [expr {$y / $band}]
      set gate [[[$flop findITerm CLK] getNet] getName]
      lappend keyed [list [dict get $clock_of $flop] [dict get $root $flop] $gate $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
  }
  set units {}
  set sorted [lsort -integer -index 4 $keyed]
  set sorted [lsort -integer -index 3 $sorted]
  set sorted [lsort -dictionary -index 2 $sorted]
  foreach entry [lsort -index 1 $sorted] {
    set unit [list [lindex $entry 5]]
    while {[dict exists $follower [lindex $unit end]]} {
      lappend unit [dict get $follower [lindex $unit end]]
    }
    dict lappend units [lindex $entry 0] $unit
  }

  # share each clock's units among its chains, in proportion to the room that they have left;
  # clocks with fewer chains go first
  set count [llength $plan]
  set target [expr {double([llength $flops]) / $count}]
  set filled [lrepeat $count 0]
  set users {}
  for {set chain 0} {$chain < $count} {incr chain} {
    foreach clock [lindex $plan $chain 2] {
      dict lappend users $clock $chain
    }
  }
  set by_users {}
  dict for {clock chains} $users {
    lappend by_users [list [llength $chains] $clock]
  }
  set segments {}
  foreach entry [lsort -integer -index 0 $by_users] {
    set clock [lindex $entry 1]
    set chains [dict get $users $clock]
    set pending [expr {[dict exists $units $clock] ? [dict get $units $clock] : {}}]
    set size [llength [concat {*}$pending]]
    set room 0.0
    foreach chain $chains {
      set room [expr {$room + max(1.0, $target - [lindex $filled $chain])}]
    }
    set taken 0
    foreach chain $chains {
      set share [expr {$chain == [lindex $chains end] ? $size - $taken : round($size * max(1.0, $target - [lindex $filled $chain]) / $room)}]
      set segment {}
      while {[llength $pending] && [llength $segment] < $share} {
        set pending [lassign $pending unit]
        lappend segment {*}$unit
      }
      incr taken [llength $segment]
      dict set segments $chain $clock $segment
      lset filled $chain [expr {[lindex $filled $chain] + [llength $segment]}]
    }
  }
  dict for {clock pending} $units {
    if {![dict exists $users $clock]} {
      error "scan_stitch: no chain passes $clock, which clocks [llength [concat {*}$pending]] flops"
    }
  }
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set order {}
    foreach clock [lindex $plan $chain 2] {
      lappend order {*}[dict get $segments $chain $clock]
    }
    lappend chains $order
  }

  # wiring
  set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
  set and_master [$db findMaster AND2x2_ASAP7_75t_R]
  set mode_net [[$block findBTerm $scan_mode] getNet]
  set summary {}
  set lockups 0
  set opened 0
  set index 0
  foreach chain $chains step $plan {
    lassign $step in_port out_port
    set bterm [$block findBTerm $in_port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $in_port]
      $bterm connect $net
    }
    set previous ""
    set latches 0
    foreach flop $chain {
      if {$previous ne "" && [dict get $root $previous] ne [dict get $root $flop]} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_[incr lockups]"]
        $latch setLocation {*}[center_of $previous]
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "scan_lockup_net_$lockups"]
        [$latch findITerm Q] connect $net
        incr latches
      }
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_[incr opened]"]
        [$flop findITerm QN] connect $net
      }
      set previous $flop
    }

    # the RTL ties each scan output low: the tie cell gives way to the AND
    set out_net [[$block findBTerm $out_port] getNet]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      set signals [lmap other [$tie getITerms] {expr {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"}}]
      if {[llength [lsearch -all $signals 1]] > 1} {
        $iterm disconnect
      } else {
        odb::dbInst_destroy $tie
      }
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_[incr index]"]
    $gate setLocation {*}[center_of $previous]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $mode_net
    [$gate findITerm Y] connect $out_net
    set pairs [llength [lmap flop $chain {if {[dict exists $follower $flop]} {set flop} else continue}]]
    lappend summary [list $in_port $out_port [llength $chain] $latches $pairs [[lindex $chain 0] getName] [$previous getName]]
  }
  return $summary
}

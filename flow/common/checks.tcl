# Each check returns a list of faults, empty when the design passes.

proc check_constraints {modes} {
  set faults {}
  foreach mode $modes {
    set_mode $mode
    if {![check_setup -unconstrained_endpoints -no_clock -generated_clocks]} {
      with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
      lappend faults "constraints in mode $mode: [string trim $text]"
    }
  }
  set_mode [lindex $modes 0]
  return $faults
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set faults {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isFixed]} {
      lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "macro $name overlaps [$other getName]"
      }
    }
  }
  return $faults
}

proc check_supplies {nets {grid_options {}}} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind)} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
      lappend faults "supply net $net: $message"
    }
  }
  return $faults
}

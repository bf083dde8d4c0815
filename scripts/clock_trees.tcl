set report_file $::env(REPORT)
set corner_name [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]
set design_name [expr {[info exists ::env(FLAT_DESIGN)] ? $::env(FLAT_DESIGN) : "mbr_top"}]
set label CHECK
if {[info exists ::env(FLAT_DEVELOPMENT_NETLIST)] && $::env(FLAT_DEVELOPMENT_NETLIST) ne ""} {
  set label DEVELOPMENT
}
set table {}
set verdicts {}

# limits in ps: insertion, skew within a level, skew across the hierarchy
set limits {
  core_clk {595 80 100}
  ctl_clk {420 80 80}
  rx_clk {350 80 80}
  tx_clk {350 80 80}
}

# The latency of the clock's active edge at a pin, midway between its early and late arrival, or
# empty when the clock does not reach the pin on that edge.
proc latency {pin clock edge scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
  set found ""
  foreach line [split $text \n] {
    if {[regexp "^\\($clock $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
      if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
        set found [expr {($rise_early + $rise_late) / 2.0}]
      } elseif {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
        set found [expr {($fall_early + $fall_late) / 2.0}]
      }
    }
  }
  if {$found eq ""} {
    return ""
  }
  set clock_object [get_clocks $clock]
  set edge_time [lindex [$clock_object waveform] [expr {$edge eq "rise" ? 0 : 1}]]
  return [expr {$found - $edge_time * 1e12}]
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

if {[catch {
  source scripts/flat_design.tcl
  if {$development} {
    lappend table "DEVELOPMENT RUN on the top's newest database, its parasitics estimated or missing: not a check"
  }
  lappend table "Clock trees of $design at $corner"
  lappend table ""
  lappend table "Latency is the arrival of the clock's active edge at a register clock pin, midway between"
  lappend table "its early and late arrival, counted from the clock's source port (ctl_clk from the core_clk"
  lappend table "port). Skew is the spread of these latencies, the latest less the earliest, over all"
  lappend table "registers of the clock in a level or in the whole hierarchy, without taking off common"
  lappend table "path pessimism, so it bounds the skew of every path. Clock gates, the divider and"
  lappend table "latches are left out, and SRAM clock pins stand in their own table."
  lappend table ""
  foreach file $netlists {
    lappend table [format "  %-12s %s" netlist $file]
  }
  foreach {instance file} $parasitics {
    lappend table [format "  %-12s %-8s %s" parasitics [expr {$instance eq "" ? $design : $instance}] $file]
  }
  dict for {mode file} $constraints {
    lappend table [format "  %-12s %-8s %s" constraints $mode $file]
  }
  lappend table ""

  set level_names [concat [list $design] $partitions]
  lappend table [format "%-6s %-10s %-8s %9s %9s %9s %9s %9s" mode clock level registers "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
  set top_registers {}
  set ctl_registers {}
  set judged {}
  foreach mode {func shift} {
    set_mode $mode
    set scene ${mode}_$corner

    # A divider register starts a generated clock and is clocked early on purpose, so it is no
    # sink of its tree. It is found behind each generated clock's source, through buffers and
    # inverters.
    set dividers {}
    foreach generated [all_clocks] {
      if {![get_property $generated is_generated]} {
        continue
      }
      foreach pin [get_property $generated sources] {
        for {set step 0} {$step < 8 && $pin ne ""} {incr step} {
          if {[get_property $pin is_port]} {
            set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            set pin [lindex $drivers 0]
            continue
          }
          set cell [get_cells -of_objects $pin]
          if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
            dict set dividers [get_full_name $cell] 1
            break
          }
          set inputs [get_pins -of_objects $cell -filter "direction == input"]
          if {[llength $inputs] != 1} {
            break
          }
          set pin [lindex [get_pins -quiet -of_objects [get_nets -of_objects $inputs] -filter "direction == output"] 0]
        }
      }
    }

    foreach clock [dict get $expected_clocks $mode] {
      set latencies {}
      set left_out 0
      foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
          set cell [get_cells -of_objects $pin]
          if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
            continue
          }
          set drives_clock 0
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} {
              set drives_clock 1
            }
          }
          if {$drives_clock || [dict exists $dividers [get_full_name $cell]]} {
            incr left_out
            continue
          }
          set value [latency $pin $clock $edge $scene]
          if {$value eq ""} {
            error "no arrival of $clock at [get_full_name $pin] in $mode mode"
          }
          set level $design
          regexp {^(u_chan\d+)/} [get_full_name $pin] -> level
          dict lappend latencies $level $value
        }
      }
      if {![dict size $latencies]} {
        error "$clock reaches no register in $mode mode"
      }

      # per level, then across the hierarchy
      set family [regsub {\d+$} $clock {}]
      set worst_level_skew ""
      foreach level $level_names {
        if {![dict exists $latencies $level]} {
          continue
        }
        lassign [statistics [dict get $latencies $level]] count low mean high spread
        lappend table [format "%-6s %-10s %-8s %9d %9.1f %9.1f %9.1f %9.1f" $mode $clock $level $count $low $mean $high $spread]
        if {$worst_level_skew eq "" || $spread > $worst_level_skew} {
          set worst_level_skew $spread
        }
      }
      lassign [statistics [concat {*}[dict values $latencies]]] count low mean high spread
      if {[dict size $latencies] > 1} {
        lappend table [format "%-6s %-10s %-8s %9d %9.1f %9.1f %9.1f %9.1f" $mode $clock all $count $low $mean $high $spread]
      }
      if {$left_out} {
        lappend table [format "%-6s %-10s %d registers left out, dividers and cells that drive a clock" $mode $clock $left_out]
      }
      if {$clock eq "core_clk" && [dict exists $latencies $design]} {
        set top_registers [dict get $latencies $design]
      }
      if {$clock eq "ctl_clk"} {
        set ctl_registers [concat {*}[dict values $latencies]]
      }

      # the worst of a family (rx_clk0 to rx_clk3) is judged, and scan_clk, which has no limit, is
      # only reported
      if {![dict exists $limits $family]} {
        continue
      }
      lassign [dict get $limits $family] insertion_limit level_limit hierarchy_limit
      dict lappend judged clock_insertion.$family.$design.$corner [list $high $insertion_limit]
      if {$family eq "core_clk"} {
        dict lappend judged clock_skew.$family.$design.$corner [list $spread $hierarchy_limit]
        dict lappend judged clock_level_skew.$family.$design.$corner [list $worst_level_skew $level_limit]
      } else {
        dict lappend judged clock_skew.$family.$design.$corner [list $spread $level_limit]
      }
    }
  }
  lappend table ""

  # ctl_clk is balanced to the top's core_clk registers, with which it exchanges data every cycle;
  # the flat timing judges the paths between them
  if {[llength $ctl_registers] && [llength $top_registers]} {
    lassign [statistics [concat $top_registers $ctl_registers]] count low mean high spread
    lappend table [format "ctl_clk and the top's core_clk registers together: %.1f to %.1f ps, skew %.1f ps (reported)" $low $high $spread]
    lappend table ""
  }

  # sram clock pins, which count with the top's own core_clk registers against the level's skew
  # limit
  set_mode func
  set srams [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]
  if {$design eq "mbr_top"} {
    if {![llength $srams]} {
      error "the top has no SRAM"
    }
    if {![llength $top_registers]} {
      error "core_clk reaches none of the top's own registers"
    }
    lassign [statistics $top_registers] count low mean high spread
    lappend table [format "SRAM clock pins on core_clk, against the top's %d registers (%.1f to %.1f ps, mean %.1f ps)" $count $low $high $mean]
    lappend table [format "%-36s %12s %14s" pin "latency (ps)" "to mean (ps)"]
    set sram_latencies {}
    foreach sram $srams {
      foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
          continue
        }
        set value [latency $pin core_clk rise func_$corner]
        if {$value eq ""} {
          error "no arrival of core_clk at SRAM clock pin [get_full_name $pin]"
        }
        lappend sram_latencies $value
        lappend table [format "%-36s %12.1f %+14.1f" [get_full_name $pin] $value [expr {$value - $mean}]]
      }
    }
    lassign [statistics [concat $top_registers $sram_latencies]] count low mean high spread
    lappend table [format "top registers and SRAM clock pins together: %.1f to %.1f ps, skew %.1f ps" $low $high $spread]
    dict lappend judged clock_sram_skew.$design.$corner [list $spread [lindex [dict get $limits core_clk] 1]]
    lappend table ""
  }

  dict for {name figures} $judged {
    set worst [lindex [lsort -real -decreasing -index 0 $figures] 0]
    lappend verdicts [list $name {*}$worst]
  }
} message]} {
  if {[regexp {^[A-Z]+-[0-9]+$} $message]} {
    append message ", see the run's log"
  }
  lappend table "" "ERROR $message"
  set verdicts [list [list clock_trees.$design_name.$corner_name error $message]]
}

set failed 0
foreach verdict $verdicts {
  lassign $verdict name figure limit
  if {$figure eq "error"} {
    set line "$label $name FAIL no-figure no-limit ($limit)"
    set failed 1
  } else {
    set result [expr {$figure <= $limit ? "PASS" : "FAIL"}]
    set line [format "%s %s %s %.1fps <=%gps" $label $name $result $figure $limit]
    if {$result eq "FAIL"} {
      set failed 1
    }
  }
  lappend table $line
  puts $line
}
set report [open $report_file w]
puts $report [join $table \n]
close $report
exit $failed

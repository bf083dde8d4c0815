set report_file $::env(REPORT)
set paths_file [file rootname $report_file].paths.txt
set corner_name [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]
set level [expr {[info exists ::env(XTALK_LEVEL)] ? $::env(XTALK_LEVEL) : "?"}]
set table {}
set verdicts {}
# worst paths per capture clock whose stages are compared, and nets listed
set path_count 20
set listed_nets 15

# the top alone, on its partition's timing views, as sign-off times it
proc load_top {corner} {
  global design netlists parasitics constraints expected_clocks
  set design mbr_top
  set top_out $::env(TOP_OUT)
  set netlists [list $top_out/layout/final.v]
  set parasitics [list {} $top_out/parasitics/$corner.spef]
  set constraints [dict create func constraints/mbr_top.func.sdc shift constraints/mbr_top.shift.sdc]
  set expected_clocks {
    func {core_clk ctl_clk ctl_clk_out rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk0 tx_clk1 tx_clk2 tx_clk3}
    shift {scan_clk}
  }

  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set sram_views [expr {[info exists ::env(SRAM_VIEWS)] ? $::env(SRAM_VIEWS) : "build/sram_views"}]
  set libs {}
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
      lappend libs $lib_dir/asap7sc7p5t_[string map [list % ${flavor}_${corner}_nldm] $group].lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  lappend libs $::env(CHAN_VIEWS)/mbr_chan_$corner.lib $sram_views/fakeregfile_128x64_$corner.lib
  foreach file [concat $libs $netlists [dict values $parasitics] [dict values $constraints]] {
    if {![file readable $file]} {
      error "missing input: $file"
    }
  }
  foreach file $libs {
    read_liberty $file
  }
  foreach file $netlists {
    read_verilog $file
  }
  if {![link_design -no_black_boxes $design]} {
    error "$design does not link: a cell of the netlist is in no library"
  }
  foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $libs
  }
  read_spef [lindex $parasitics 1]
  set ::clock_tree_built 1
  foreach mode {func shift} {
    read_sdc -mode $mode [dict get $constraints $mode]
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  read_spef [lindex $parasitics 1]
}

# worst slack and failing endpoints per capture clock, an endpoint counted once at its worst
proc clock_slacks {scene delay} {
  set worst_ends {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" || $clock eq "NULL" ? "(none)" : [get_name $clock]}]
    set key [list $clock [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $worst_ends $key] || $slack < [dict get $worst_ends $key]} {
      dict set worst_ends $key $slack
    }
  }
  set clocks {}
  dict for {key slack} $worst_ends {
    lassign $key clock pin
    if {![dict exists $clocks $clock]} {
      dict set clocks $clock [dict create endpoints 0 failing 0 wns $slack endpoint $pin]
    }
    dict with clocks $clock {
      incr endpoints
      if {$slack < 0} {
        incr failing
      }
      if {$slack < $wns} {
        set wns $slack
        set endpoint $pin
      }
    }
  }
  return $clocks
}

# pins and arrivals of a path
proc path_points {path} {
  lmap point [get_property $path points] {
    list [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
}

# Stage delays of a path, from a cell's input to the load after its output, keyed by the net
# that the output drives; a port that starts the path is its own stage.
proc stage_delays {points} {
  set stages {}
  for {set index 1} {$index + 1 < [llength $points]} {incr index} {
    lassign [lindex $points $index] pin
    set pin_object [get_pins -quiet $pin]
    if {![llength $pin_object] || [get_property $pin_object direction] ne "output"} continue
    lassign [lindex $points [expr {$index - 1}]] from from_arrival
    lassign [lindex $points [expr {$index + 1}]] to to_arrival
    set net [get_full_name [get_nets -of_objects $pin_object]]
    dict set stages [list $from $pin $to] [list $net [expr {$to_arrival - $from_arrival}]]
  }
  return $stages
}

if {[catch {
  if {$level eq "mbr_top"} {
    set corner $corner_name
    if {$corner ni {SS TT FF}} {
      error "corner '$corner' is not one of SS, TT, FF"
    }
    load_top $corner
  } elseif {$level in {mbr_chan flat}} {
    set ::env(FLAT_DESIGN) [expr {$level eq "flat" ? "mbr_top" : "mbr_chan"}]
    set annotation_in_report 1
    source scripts/flat_design.tcl
  } else {
    error "level '$level' is neither mbr_chan, mbr_top nor flat"
  }

  # the layout tool's coupling terms, switched by its hook
  if {![info exists ::env(PNR_HOOKS)]} {
    error "PNR_HOOKS is not set: the layout tool's hooks give the coupling terms"
  }
  source $::env(PNR_HOOKS)
  if {![llength [info procs coupling_terms]]} {
    error "the hooks in $::env(PNR_HOOKS) have no coupling_terms"
  }

  lappend table "Timing with the layout tool's coupling terms, an estimate of crosstalk: $level at $corner"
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

  # plain, then with coupling, each mode and check
  set results {}
  foreach terms {0 1} {
    coupling_terms $terms
    foreach mode {func shift} {
      set_mode $mode
      foreach {check delay} {setup max hold min} {
        set clocks [clock_slacks ${mode}_$corner $delay]
        foreach name [dict get $expected_clocks $mode] {
          if {![dict exists $clocks $name]} {
            error "no $check endpoint on $name in $mode mode"
          }
        }
        dict set results $terms $mode $check $clocks
        if {$terms} {
          # the worst paths of each clock, kept to compare stage by stage
          set kept {}
          foreach path [find_timing_paths -path_delay $delay -scenes ${mode}_$corner -group_path_count $path_count \
              -endpoint_path_count 1] {
            lappend kept [list [get_property $path endpoint] [path_points $path]]
          }
          dict set coupled_paths $mode $check $kept
        }
      }
    }
  }

  lappend table [format "%-6s %-6s %-12s %9s %10s %10s %8s %8s  %s" mode check clock endpoints "plain ps" "coupled ps" \
    change failing "worst endpoint with coupling"]
  set worst {}
  foreach mode {func shift} {
    foreach check {setup hold} {
      set plain [dict get $results 0 $mode $check]
      set coupled [dict get $results 1 $mode $check]
      foreach clock [lsort -dictionary [dict keys $coupled]] {
        set wns [dict get $coupled $clock wns]
        set before [expr {[dict exists $plain $clock] ? [dict get $plain $clock wns] : "nan"}]
        lappend table [format "%-6s %-6s %-12s %9d %10.1f %10.1f %8.1f %8d  %s" $mode $check $clock \
          [dict get $coupled $clock endpoints] $before $wns [expr {$wns - $before}] [dict get $coupled $clock failing] \
          [dict get $coupled $clock endpoint]]
        if {![dict exists $worst $check] || $wns < [dict get $worst $check]} {
          dict set worst $check $wns
        }
      }
    }
  }
  lappend table ""

  # the same paths without coupling, stage by stage, where the path takes the same pins
  coupling_terms 0
  set net_changes {setup {} hold {}}
  set compared 0
  set differing 0
  set report [open $paths_file w]
  foreach mode {func shift} {
    set_mode $mode
    foreach {check delay} {setup max hold min} {
      foreach entry [dict get $coupled_paths $mode $check] {
        lassign $entry endpoint points
        set plain_path [lindex [find_timing_paths -path_delay $delay -scenes ${mode}_$corner -to $endpoint \
          -group_path_count 1 -endpoint_path_count 1] 0]
        if {$plain_path eq ""} continue
        set plain_points [path_points $plain_path]
        if {[lmap point $plain_points {lindex $point 0}] ne [lmap point $points {lindex $point 0}]} {
          incr differing
          continue
        }
        incr compared
        set plain_stages [stage_delays $plain_points]
        dict for {stage value} [stage_delays $points] {
          lassign $value net coupled_delay
          set change [expr {$coupled_delay - [lindex [dict get $plain_stages $stage] 1]}]
          # a late edge that comes later, or an early one that comes sooner
          set loss [expr {$check eq "setup" ? $change : -$change}]
          set changes [dict get $net_changes $check]
          if {![dict exists $changes $net] || $loss > [lindex [dict get $changes $net] 0]} {
            dict set net_changes $check $net [list $loss $mode [lindex $stage 1]]
          }
        }
      }
      report_checks -path_delay $delay -scenes ${mode}_$corner -group_path_count 1 -format full_clock_expanded \
        -fields {cap slew} -digits 1 >> $paths_file
    }
  }
  close $report

  lappend table "Nets whose stage delay changes most with coupling, over the $path_count worst paths of each clock"
  lappend table "($compared paths compared stage by stage, $differing left out because they take other pins without coupling)"
  foreach check {setup hold} {
    set rows {}
    dict for {net value} [dict get $net_changes $check] {
      lappend rows [concat [list $net] $value]
    }
    lappend table "" [format "%-6s %10s %-6s  %s" $check "ps lost" mode "net (driver pin)"]
    foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 [expr {$listed_nets - 1}]] {
      lassign $row net loss mode pin
      lappend table [format "%-6s %10.1f %-6s  %s (%s)" $check $loss $mode $net $pin]
    }
  }
  lappend table ""

  # setup is judged at the slow corner, hold at every corner
  if {$corner eq "SS"} {
    lappend verdicts [list xtalk_setup.$level.$corner [expr {[dict get $worst setup] >= 0}] \
      [format %+.1fps [dict get $worst setup]] >=0ps]
  } else {
    lappend table [format "setup with coupling at %s: %.1f ps, reported and not judged" $corner [dict get $worst setup]]
  }
  lappend verdicts [list xtalk_hold.$level.$corner [expr {[dict get $worst hold] >= 0}] \
    [format %+.1fps [dict get $worst hold]] >=0ps]
} message]} {
  if {[regexp {^[A-Z]+-[0-9]+$} $message]} {
    append message ", see the run's log"
  }
  lappend table "" "ERROR $message"
  set verdicts [list [list xtalk_timing.$level.$corner_name 0 no-figure ">=0ps ($message)"]]
}

set failed 0
foreach verdict $verdicts {
  lassign $verdict name passed figure limit
  set line "CHECK $name [expr {$passed ? "PASS" : "FAIL"}] $figure $limit"
  if {!$passed} {
    set failed 1
  }
  lappend table $line
  puts $line
}
set report [open $report_file w]
puts $report [join $table \n]
close $report
exit $failed

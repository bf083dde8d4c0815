set report_file $::env(REPORT)
set paths_file [file rootname $report_file].paths.txt
set corner_name [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]
set design_name [expr {[info exists ::env(FLAT_DESIGN)] ? $::env(FLAT_DESIGN) : "mbr_top"}]
set label CHECK
if {[info exists ::env(FLAT_DEVELOPMENT_NETLIST)] && $::env(FLAT_DEVELOPMENT_NETLIST) ne ""} {
  set label DEVELOPMENT
}
set table {}
set verdicts {}

if {[catch {
  set annotation_in_report 1
  source scripts/flat_design.tcl

  # inputs
  if {$development} {
    lappend table "DEVELOPMENT RUN on the top's newest database, its parasitics estimated or missing: not a check"
  }
  lappend table "Flat timing of $design at $corner, modes func and shift"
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
  lappend table [format "  %d nets, %d drivers without parasitics, %d with them in part, %d partition pins with a side unextracted" \
    $net_count $unannotated $partial [llength $edge_gaps]]
  lappend table ""

  # drivers without parasitics by class, with one example of each kind of driver
  lappend table [format "%-10s %8s  %s" class drivers "kinds of driver (example)"]
  dict for {class drivers} $driver_classes {
    set counts {}
    set examples {}
    foreach driver $drivers {
      lassign $driver name kind
      dict incr counts $kind
      if {![dict exists $examples $kind]} {
        dict set examples $kind $name
      }
    }
    set kinds {}
    dict for {kind count} $counts {
      lappend kinds [list $count $kind]
    }
    set listed {}
    foreach entry [lrange [lsort -integer -decreasing -index 0 $kinds] 0 5] {
      lassign $entry count kind
      lappend listed "$kind $count ([dict get $examples $kind])"
    }
    if {[llength $kinds] > 6} {
      lappend listed "[expr {[llength $kinds] - 6}] more kinds"
    }
    lappend table [string trimright [format "%-10s %8d  %s" $class [llength $drivers] [join $listed ", "]]]
  }
  if {[llength $edge_gaps]} {
    lappend table "" "partition pins with a side unextracted: [join [lrange $edge_gaps 0 5] {, }][expr {[llength $edge_gaps] > 6 ? ", ..." : ""}]"
  }
  lappend verdicts [list flat_parasitics.$design.$corner [expr {$unexplained == 0}] $unexplained ==0]
  lappend table ""

  # worst and total negative slack per capture clock
  lappend table [format "%-6s %-6s %-12s %9s %8s %10s %10s  %s" mode check clock endpoints failing "WNS (ps)" "TNS (ps)" "worst endpoint"]
  set worst_setup {}
  set worst_hold {}
  set report [open $paths_file w]
  close $report
  foreach mode {func shift} {
    set_mode $mode
    set scene ${mode}_$corner
    foreach {check delay} {setup max hold min} {
      # an endpoint in two path groups (a clock's and a path delay's) counts once, at its worst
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
          dict set clocks $clock [dict create endpoints 0 failing 0 wns $slack tns 0.0 endpoint $pin]
        }
        dict with clocks $clock {
          incr endpoints
          if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
          }
          if {$slack < $wns} {
            set wns $slack
            set endpoint $pin
          }
        }
      }
      foreach name [dict get $expected_clocks $mode] {
        if {![dict exists $clocks $name]} {
          error "no $check endpoint on $name in $mode mode"
        }
      }
      foreach clock [lsort -dictionary [dict keys $clocks]] {
        dict with clocks $clock {
          lappend table [format "%-6s %-6s %-12s %9d %8d %10.1f %10.1f  %s" $mode $check $clock $endpoints $failing $wns $tns $endpoint]
          if {$check eq "setup" && ($worst_setup eq "" || $wns < $worst_setup)} {
            set worst_setup $wns
          }
          if {$check eq "hold" && ($worst_hold eq "" || $wns < $worst_hold)} {
            set worst_hold $wns
          }
        }
      }
      report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format full_clock_expanded -digits 1 >> $paths_file
    }
  }
  lappend table ""

  # setup is judged at the slow corner, hold at every corner
  if {$corner eq "SS"} {
    lappend verdicts [list flat_setup.$design.$corner [expr {$worst_setup >= 0}] [format %+.1fps $worst_setup] >=0ps]
  } else {
    lappend table [format "setup at %s: %.1f ps, reported and not judged" $corner $worst_setup]
  }
  lappend verdicts [list flat_hold.$design.$corner [expr {$worst_hold >= 0}] [format %+.1fps $worst_hold] >=0ps]
} message]} {
  if {[regexp {^[A-Z]+-[0-9]+$} $message]} {
    append message ", see the run's log"
  }
  lappend table "" "ERROR $message"
  set verdicts [list [list flat_timing.$design_name.$corner_name 0 no-figure ">=0ps ($message)"]]
}

set failed 0
foreach verdict $verdicts {
  lassign $verdict name passed figure limit
  set line "$label $name [expr {$passed ? "PASS" : "FAIL"}] $figure $limit"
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

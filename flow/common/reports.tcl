proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  return $area
}

# The layout tool keeps its coupling terms in the database, so they are switched off before a
# database is written (the views and sign-off read it plain) and on again for the stage's rest.
proc save_stage {name {def ""}} {
  global build coupling
  set coupling [expr {[info exists coupling] && $coupling}]
  if {$coupling} {
    coupling_terms 0
  }
  write_db $build/$name.odb
  if {$def ne ""} {
    write_def $build/$def
  }
  if {$coupling} {
    coupling_terms 1
  }
}

proc report_scan_chains {chains file} {
  set out [open $file w]
  puts $out [format "%-12s %-12s %6s %8s %14s  %s" input output flops lockups synchronizers "first and last flop"]
  foreach chain $chains {
    lassign $chain input output flops lockups pairs first last
    puts $out [format "%-12s %-12s %6d %8d %14d  %s  %s" $input $output $flops $lockups $pairs $first $last]
  }
  close $out
}

# setup and hold per clock in each mode and corner, on the parasitics last estimated
proc report_stage {stage} {
  global reports modes corners
  set out [open $reports/${stage}_timing.txt w]
  puts $out [format "%-6s %-6s %-10s %12s %12s %12s %12s" mode corner clock setup_worst setup_tns hold_worst hold_tns]
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      foreach clock [all_clocks] {
        set name [get_name $clock]
        set row [list $mode $corner $name]
        foreach kind {max min} {
          set worst inf
          set total 0.0
          foreach path [find_timing_paths -path_delay $kind -scenes ${mode}_$corner -group_path_count 100000 -endpoint_path_count 1] {
            if {[get_name [get_property $path endpoint_clock]] ne $name} {
              continue
            }
            set slack [get_property $path slack]
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
              set total [expr {$total + $slack}]
            }
          }
          lappend row $worst $total
        }
        puts $out [format "%-6s %-6s %-10s %12.1f %12.1f %12.1f %12.1f" {*}$row]
      }
    }
  }
  set_mode [lindex $modes 0]
  close $out
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt
  report_design_area > $reports/${stage}_area.txt
  report_cell_usage -verbose > $reports/${stage}_cells.txt
}

# cells of the netlist as it stands: all, logic (no buffers, ties, taps or fill), sequential
# (flops, latches and clock gates), area
proc report_cell_counts {file} {
  set counts {all 0 logic 0 sequential 0}
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    dict incr counts all
    set area [expr {$area + [master_area $master]}]
    if {![regexp {^(BUF|HB|TIE)} $name]} {
      dict incr counts logic
    }
    if {[$master isSequential]} {
      dict incr counts sequential
    }
  }
  set out [open $file w]
  puts $out [format "cells       %6d" [dict get $counts all]]
  puts $out [format "logic cells %6d" [dict get $counts logic]]
  puts $out [format "sequential  %6d" [dict get $counts sequential]]
  puts $out [format "area        %8.1f um2" $area]
  close $out
}

# insertion and skew of each clock in each mode and corner, on the parasitics last estimated
proc report_clock_trees {stage} {
  global reports modes corners
  set file $reports/${stage}_clocks.txt
  close [open $file w]
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      set scene ${mode}_$corner
      with_output_to_variable latency {report_clock_latency -scenes $scene -digits 1}
      with_output_to_variable setup_skew {report_clock_skew -scenes $scene -digits 1}
      with_output_to_variable hold_skew {report_clock_skew -hold -scenes $scene -digits 1}
      set out [open $file a]
      puts $out "== $scene\n$latency\n$setup_skew\n$hold_skew"
      close $out
    }
  }
  set_mode [lindex $modes 0]
}

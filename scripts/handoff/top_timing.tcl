source [file dirname [info script]]/boundary_groups.tcl

set corner $::env(CORNER)
set views $::env(HANDOFF_DIR)
set report_file $::env(REPORT)

if {[catch {
  # cells of the corner, the partition's view and the sram's typical view
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set sram_views [expr {[info exists ::env(SRAM_VIEWS)] ? $::env(SRAM_VIEWS) : "build/sram_views"}]
  set libs {}
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
      lappend libs $lib_dir/asap7sc7p5t_[string map [list % ${flavor}_${corner}_nldm] $group].lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  lappend libs $views/mbr_chan/mbr_chan_$corner.lib $sram_views/fakeregfile_128x64_$corner.lib
  set netlist $views/mbr_top/mbr_top.v
  set spef $views/mbr_top/mbr_top_$corner.spef
  foreach file [concat $libs [list $netlist $spef $::env(TOP_SDC)]] {
    if {![file readable $file]} {
      error "missing input: $file"
    }
  }
  foreach file $libs {
    read_liberty $file
  }
  read_verilog $netlist
  # fillers, decaps and taps have no timing view, and anything else without one stops the run
  link_design mbr_top
  foreach instance [get_cells *] {
    set cell [get_property $instance ref_name]
    if {[get_lib_cells -quiet */$cell] eq "" && ![regexp {^(FILLER|FILLERxp5|DECAPx[0-9]+|TAPCELL)_ASAP7} $cell]} {
      error "[get_full_name $instance] of $cell is in no library"
    }
  }
  read_spef $spef

  # the port budgets count from the mean arrival of the built trees
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef

  # the paths behind each group's worst slack go beside the report
  set paths_file [file rootname $report_file].paths.txt
  close [open $paths_file w]
  set lines {}
  dict for {group names} [boundary_groups] {
    set pins [get_ports $names]
    lassign [worst_slacks $pins] setup setup_paths hold hold_paths
    lappend lines [format "SIGNOFF %s %.2f %.2f %d %d" $group $setup $hold $setup_paths $hold_paths]
    report_checks -through $pins -path_delay max -format full_clock_expanded -digits 2 >> $paths_file
    report_checks -through $pins -path_delay min -format full_clock_expanded -digits 2 >> $paths_file
  }

  # The array budgets count from a register of the top, and the top's own run credits the clock
  # path that this register shares with the launching or capturing one. The sequencer's tree
  # shares none of it, so the chip is compared with the top's slack without that credit.
  set sta_crpr_enabled 0
  dict for {group names} [boundary_groups] {
    lassign [worst_slacks [get_ports $names]] setup setup_paths hold hold_paths
    lappend lines [format "GROUP %s %.2f %.2f %d %d" $group $setup $hold $setup_paths $hold_paths]
  }
} message]} {
  set lines [list "ERROR $message"]
}

set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

source [file dirname [info script]]/boundary_groups.tcl

set corner $::env(CORNER)
set views $::env(HANDOFF_DIR)
set report_file $::env(REPORT)
set lines {}

if {[catch {
  # the top's model serves both sides; each black box has an early and a late library
  set top_lib $views/mbr_top/mbr_top_$corner.lib
  set driver_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  set black_boxes {phy_channel/mbr_phy_channel_bb array_sequencer/mbr_array_sequencer_bb}
  set files [list $top_lib $driver_lib $::env(CHIP_NETLIST) $::env(CHIP_CONNECTIONS) $::env(CHIP_SDC)]
  foreach stem $black_boxes {
    lappend files $views/${stem}_${corner}_early.lib $views/${stem}_${corner}_late.lib
  }
  foreach file $files {
    if {![file readable $file]} {
      error "missing input: $file"
    }
  }
  read_liberty $top_lib
  read_liberty $driver_lib
  foreach stem $black_boxes {
    read_liberty -min $views/${stem}_${corner}_early.lib
    read_liberty -max $views/${stem}_${corner}_late.lib
  }

  # link: every pin that the chip netlist connects must exist on its cell and hold its net
  read_verilog $::env(CHIP_NETLIST)
  set linked [link_design -no_black_boxes mbr_chip]
  set faults {}
  set channel [open $::env(CHIP_CONNECTIONS)]
  set count 0
  while {[gets $channel line] >= 0} {
    lassign $line instance pin net
    incr count
    set found [get_pins -quiet $instance/$pin]
    if {![llength $found]} {
      lappend faults "$instance/$pin missing"
    } elseif {[get_full_name [get_nets -of_objects $found]] ne $net} {
      lappend faults "$instance/$pin on [get_full_name [get_nets -of_objects $found]], not $net"
    }
  }
  close $channel
  foreach instance {u_top u_phy0 u_phy1 u_phy2 u_phy3 u_sequencer} {
    if {![llength [get_cells -quiet $instance]] || [get_lib_cells -quiet -of_objects [get_cells $instance]] eq ""} {
      lappend faults "$instance has no timing view"
    }
  }
  if {!$linked} {
    lappend faults "link_design failed"
  }
  lappend lines [format "LINK %d %d %s" [llength $faults] $count [join [lrange $faults 0 5] "; "]]
  if {[llength $faults]} {
    error "the chip netlist does not link to the hand-off views"
  }

  read_sdc $::env(CHIP_SDC)

  dict for {group names} [boundary_groups] {
    set pins [get_pins [lmap name $names { string cat u_top/ $name }]]
    lassign [worst_slacks $pins] setup setup_paths hold hold_paths
    lappend lines [format "GROUP %s %.2f %.2f %d %d" $group $setup $hold $setup_paths $hold_paths]
  }
  set paths_file [file rootname $report_file].paths.txt
  close [open $paths_file w]
  dict for {group names} [boundary_groups] {
    set pins [get_pins [lmap name $names { string cat u_top/ $name }]]
    report_checks -through $pins -path_delay max -format full_clock_expanded -digits 2 >> $paths_file
    report_checks -through $pins -path_delay min -format full_clock_expanded -digits 2 >> $paths_file
  }
} message]} {
  lappend lines "ERROR $message"
}

set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

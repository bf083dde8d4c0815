set start_db 4_cts.odb
set corners {ss tt ff}
source flow/mbr_top/setup.tcl
estimate_parasitics -placement
read_constraints_on_tree

# Detailed routing, then the nets that still have a violation are ripped up and routed again
# from fresh guides, up to three times: a few pin wires at the srams' edges were left touching
# the macros' supply stripes in one round out of several.
proc route_detail {report} {
  set block [ord::get_db_block]
  detailed_route -output_drc $report -verbose 1
  for {set round 0} {$round < 3} {incr round} {
    set names {}
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*srcs:} $line]} {
        foreach source [regexp -all -inline {net:\S+} $line] {
          set name [string range $source 4 end]
          if {$name ni {VDD VSS}} {
            lappend names $name
          }
        }
      }
    }
    close $file
    set names [lsort -unique $names]
    if {![llength $names]} {
      return
    }
    puts "detailed route: [llength $names] nets with violations routed again"
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
  }
}

# global route
# the congestion report is read before detailed routing: a route with overflow stops here
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose -congestion_report_file $reports/5_global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global_route

# repair on global routes
# Slew and load are mended once more on routed lengths, because nets under case analysis such as
# scan_mode carried no transition at placement and came out slow. Wire length alone is no cause
# here: left to it, the repair buffered 3,866 nets and took 68 ps of setup.
global_route -start_incremental
repair_design {*}$repair_design_options -max_wire_length 1000
repair_timing -setup
set area_before_hold [cell_area]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_global_route_congestion.rpt

# detailed route, kept for a look at what is left when it does not close
route_detail $reports/5_route_drc.rpt
save_stage 5_route_detail

# hold once more on extracted wires, then the changed nets and the router's patches again
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route_hold.spef
read_spef $build/5_route_hold.spef
global_route -start_incremental
repair_timing -hold -hold_margin 5
set hold_area [expr {[cell_area] - $area_before_hold}]
detailed_placement
global_route -end_incremental
route_detail $reports/5_route_drc.rpt
check_antennas -report_file $reports/5_route_antenna.txt

# fill every gap in the rows, each flavour with its own fillers; the taps stay
set fillers {}
foreach flavor {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
check_placement
global_connect

# the database and the DEF are written ahead of extraction, which drops the router's patches
save_stage 5_route final.def
write_verilog $build/final.v

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage 5_route
report_clock_trees 5_route
report_cell_counts $reports/5_route_counts.txt
set out [open $reports/5_route_counts.txt a]
puts $out [format "hold cells   %8.1f um2 added after the tree" $hold_area]
close $out

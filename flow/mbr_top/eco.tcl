set start_db 5_route.odb
set corners {ss tt ff}
source flow/mbr_top/setup.tcl
read_constraints_on_tree
set_routing_layers -signal M2-M7 -clock M4-M7

# extracted wires of the routed layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco_before.spef
read_spef $build/6_eco_before.spef
report_stage 6_eco_before

# Slew, load, setup and hold are repaired once more on extracted wires, and the changed nets
# and the router's patches, which extraction drops, are routed again before anything is written.
set area_before [cell_area]
global_route -start_incremental

# An sram whose clock buffer hangs from a leaf high in the tree reads up to 60 ps ahead of the
# registers once routed, while placement estimates put it level, which takes the skew at the
# slow corner past its bar. Each sram more than 30 ps early gets one delay buffer ahead of its
# clock buffer for every 20 ps beyond 10 ps, at most three.
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene func_ss -digits 3 $pin}
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no arrival of core_clk at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}
set register_mean [mean_clock_arrival core_clk func_ss]
foreach clock_pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] -filter "name == rclk"] {
  set early [expr {$register_mean - [rise_arrival $clock_pin]}]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
  set count [expr {$early > 30 ? min(3, round(($early - 10) / 20.0)) : 0}]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -load_pins [get_pins [get_full_name $driver]/A] -buffer_cell BUFx8_ASAP7_75t_R \
      -buffer_name clock_delay_sram -net_name clock_delay_sram
  }
  puts [format "%s %.1f ps ahead of the registers, %d delay buffers" [get_full_name $clock_pin] $early $count]
}
repair_design {*}$repair_design_options
repair_timing -setup
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5
set eco_area [expr {[cell_area] - $area_before}]
detailed_placement
global_route -end_incremental
route_detail $reports/6_eco_drc.rpt
check_antennas -report_file $reports/6_eco_antenna.txt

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
save_stage 6_eco final.def
write_verilog $build/final.v

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage 6_eco
report_clock_trees 6_eco
report_cell_counts $reports/6_eco_counts.txt
set out [open $reports/6_eco_counts.txt a]
puts $out [format "eco cells    %8.1f um2 added on extracted wires" $eco_area]
close $out

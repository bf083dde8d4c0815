set start_db 5_route.odb
set corners {ss tt ff}
set coupling 1
source flow/mbr_chan/setup.tcl
read_constraints_on_tree
set_routing_layers -signal M2-M6 -clock M4-M6

# extracted wires of the routed layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco_before.spef
read_spef $build/6_eco_before.spef
report_stage 6_eco_before

# Slew, load, setup and hold are repaired once more on extracted wires, because the global
# routes read hold up to 4 ps better than extraction does. Extraction drops the router's patches,
# so the changed nets and the patches are routed again before anything is written.
set area_before [cell_area]
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5 {*}$repair_hold_options

# The framer's low half takes the high half through the shift path, from the capture gate's
# branch of the tree into the low gate's, which the tree may put tens of picoseconds later (39 ps
# in run 053). Flat timing at the top with the layout tool's coupling terms read that path up to
# 13 ps worse than the partition alone (the register asks about 18 ps more hold there; -2.7 ps on
# u_chan2 in run 053), so each input of the low half's select that the high half reaches, one or
# two a bit, gets a delay cell of its own. The select's inputs from the return port, and so the
# partition's views, are left as they are.
proc shift_source {pin} {
  # the word_high register behind a select input, through buffers and inverters, or ""
  for {set step 0} {$step < 4} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match u_framer.word_high* [get_full_name $cell]]} {
      return $cell
    }
    if {![regexp {^(INV|BUF|HB)} [get_property $cell ref_name]]} {
      return ""
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
  return ""
}
set shift_delays {}
proc select_of {register} {
  # the first cell ahead of a register's D pin that is not a buffer or a delay cell
  set pin [get_pins [get_full_name $register]/D]
  for {set step 0} {$step < 8} {incr step} {
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      return $cell
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
  error "[get_full_name $register]: no select within 8 cells"
}
foreach low [get_cells u_framer.word_low*] {
  set found 0
  foreach input [get_pins -of_objects [select_of $low] -filter "direction == input"] {
    if {[shift_source $input] ne ""} {
      lappend shift_delays [insert_buffer -load_pins $input -buffer_cell HB1xp67_ASAP7_75t_R \
        -buffer_name shift_hold -net_name shift_hold]
      incr found
    }
  }
  if {$found < 1} {
    error "[get_full_name $low]: no input of its select comes from the high half"
  }
}
set_dont_touch $shift_delays
puts "shift path delay cells: [llength $shift_delays]"
set eco_area [expr {[cell_area] - $area_before}]
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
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

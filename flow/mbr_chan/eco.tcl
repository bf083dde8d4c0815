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

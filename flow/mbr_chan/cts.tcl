set start_db 3_place.odb
set corners {ss tt ff}
set coupling 1
source flow/mbr_chan/setup.tcl

# trees
# clock wires are estimated at M5, where the router puts the trunks, because the platform's
# default (51 ohm/um) more than doubles their resistance and overbuilds the tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# Leaves take up to 64 registers within 90 um, against about 18 by default, so that fewer buffers
# switch on every edge.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_skew 40 -sink_clustering_size 64 -sink_clustering_max_diameter 90

# A gated clock of a few registers can be left without a tree, which sign-off takes for an
# unbuilt clock, so every register clock pin that a gate or the mux drives gets a buffer. It is a
# BUFx12, because one such net of 38 registers behind a BUFx4 reached 73 ps of clock slew at the
# typical corner against the 60 ps limit.
foreach net [lsort -unique [lmap pin [all_registers -clock_pins] {get_full_name [get_nets -of_objects $pin]}]] {
  set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
  if {$driver ne "" && ![regexp {^(BUF|INV)} [get_property [get_cells -of_objects $driver] ref_name]]} {
    puts "clock net $net has no tree below [get_full_name $driver]: buffered"
    insert_buffer -net [get_nets $net] -buffer_cell BUFx12_ASAP7_75t_R -buffer_name clock_leaf -net_name clock_leaf_net
  }
}

# port budgets
estimate_parasitics -placement
read_constraints_on_tree
estimate_parasitics -placement

# setup, then hold
# a few picoseconds of hold are kept in hand, because flat timing at the top reads hold inside
# the partition about 5 ps worse than the partition alone
repair_timing -setup
set area_before_hold [cell_area]
# RVT delay cells serve hold at about half the area of buffer chains
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5 {*}$repair_hold_options
set hold_area [expr {[cell_area] - $area_before_hold}]
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage 4_cts
report_clock_trees 4_cts
report_cell_counts $reports/4_cts_counts.txt
set out [open $reports/4_cts_counts.txt a]
puts $out [format "hold cells   %8.1f um2 (%.2f %%)" $hold_area [expr {100 * $hold_area / [cell_area]}]]
close $out
save_stage 4_cts

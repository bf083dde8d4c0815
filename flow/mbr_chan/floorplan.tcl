set netlist $::env(BUILD_DIR)/1_synth.v
source flow/mbr_chan/setup.tcl
report_cell_counts $reports/synth_counts.txt

# outline
# the core is sized from the synthesized area plus what the scan swap adds, so that the
# placed partition lands on the planned utilization; the height is a whole number of M6
# strap pitches, because the top stacks four copies under one grid. The strap pitch is a
# multiple of 0.192 um, the least common multiple of the M4 and M6 track pitches, so that a
# copy placed on the strap grid keeps its pins on the top's tracks. The width never takes the
# outline past its 4,850 um2 goal, and the utilization rises above the planned 58% instead.
set utilization 0.58
set max_die_area 4850.0
set strap_pitch 5.376
set margin 1.08
set site_width 0.054
set logic_area [cell_area]
set swap_area [scan_swap_area]
set needed [expr {($logic_area + $swap_area) / $utilization}]
set ideal_height [expr {sqrt($needed / 2.0) + $margin}]
set height [expr {max(1, round($ideal_height / $strap_pitch)) * $strap_pitch}]
set core_height [expr {$height - 2 * $margin}]
set core_width [expr {ceil($needed / $core_height / $site_width) * $site_width}]
set max_core_width [expr {floor(($max_die_area / $height - 2 * $margin) / $site_width) * $site_width}]
set core_width [expr {min($core_width, $max_core_width)}]
set width [expr {$core_width + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

set outline [open $reports/outline.txt w]
puts $outline [format "logic area        %.1f um2" $logic_area]
puts $outline [format "scan swap adds    %.1f um2" $swap_area]
puts $outline [format "die               %.3f x %.3f um" $width $height]
puts $outline [format "core              %.3f x %.3f um" $core_width $core_height]
puts $outline [format "aspect            %.2f" [expr {$width / $height}]]
puts $outline [format "utilization       %.1f %%" [expr {100 * ($logic_area + $swap_area) / ($core_width * $core_height)}]]
close $outline

# scan flops
scan_swap [get_nets -of_objects [get_ports scan_en]]

# taps and power
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
source flow/mbr_chan/pdn.tcl

# pins, clear of the M6 straps
source flow/mbr_chan/pins.tcl

save_stage 2_floorplan

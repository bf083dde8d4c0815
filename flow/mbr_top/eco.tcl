set start_db 5_route.odb
set corners {ss tt ff}
set coupling 1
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

# The srams' clocks are set against the registers once routed, where placement estimates put
# them level. A port's clock pin more than 30 ps ahead of the registers' mean arrival at the slow
# corner gets a delay buffer ahead of its clock gate for each 35 ps beyond 20 ps, at most three.
# One more than 10 ps behind gets a stronger gate, step by step, and if it is still more than
# 15 ps behind, its gate moves one level up the tree where that leaves it no more than 30 ps
# ahead. A late sram costs hold on its inputs (delay cells) and setup on its read data, and both
# ends of the window count in the skew bar.
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene func_ss -digits 3 $pin}
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no arrival of core_clk at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}
proc net_driver {pin} {
  get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}
proc clock_input {cell} {
  foreach name {CLK A} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin]} {
      return $pin
    }
  }
  return {}
}
set register_mean [mean_clock_arrival core_clk func_ss]
foreach clock_pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] -filter "name == rclk || name == wclk"] {
  set early [expr {$register_mean - [rise_arrival $clock_pin]}]
  set gate [net_driver $clock_pin]
  set gate_clock [clock_input $gate]
  set count [expr {$early > 30 ? min(3, round(($early - 20) / 35.0)) : 0}]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -load_pins $gate_clock -buffer_cell BUFx8_ASAP7_75t_R \
      -buffer_name clock_delay_sram -net_name clock_delay_sram
  }
  set sized ""
  foreach cell {ICGx5_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R} {
    if {$early >= -10} {
      break
    }
    replace_cell $gate $cell
    set sized $cell
    set early [expr {$register_mean - [rise_arrival $clock_pin]}]
  }
  set moved 0
  if {$early < -15} {
    set upper [net_driver $gate_clock]
    set upper_input [clock_input $upper]
    if {[llength $upper_input] == 1} {
      set stage [expr {[rise_arrival $gate_clock] - [rise_arrival $upper_input]}]
      if {$early + $stage <= 30} {
        disconnect_pin [get_nets -of_objects $gate_clock] $gate_clock
        connect_pin [get_nets -of_objects $upper_input] $gate_clock
        set moved 1
      }
    }
  }
  puts [format "%s %.1f ps ahead of the registers, %d delay buffers%s%s" [get_full_name $clock_pin] $early $count \
    [expr {$sized ne "" ? ", gate now $sized" : ""}] [expr {$moved ? ", gate moved one level up" : ""}]]
}
repair_design {*}$repair_design_options
# Setup keeps 15 ps in hand for the hold cells that follow and for crosstalk on the long buses.
# Flat timing with the layout tool's coupling terms reads up to 45 ps more crosstalk on the top's
# own paths into the srams than the top on its partitions' views, which is all that the repair
# here sees (release 1.4's RA read address: +40.2 ps on the views and -4.5 ps flat, the same
# path), so the srams' clock pins take 45 ps more setup uncertainty than the constraints' 30 ps
# while setup and hold are repaired: hold repair, which takes no setup slack below zero, had put
# a 64 ps delay cell on that read address's stem.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] \
  -filter "name == rclk || name == wclk"]
set sram_gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" {u_ws.* u_ra.*}] -filter "name == CLK"]
set_mode func
set_clock_uncertainty -setup 75 [concat $sram_clock_pins $sram_gate_pins]
# The same flat reading takes 80 to 130 ps more of the PHY ports' paths, most of it inside the
# partitions, whose views carry no coupling: the ports' clocks take 105 ps more setup uncertainty
# while setup and hold are repaired, so that neither gives away the top's share of those paths.
set phy_clocks [get_clocks {rx_clk* tx_clk*}]
set_clock_uncertainty -setup 135 $phy_clocks
repair_timing -setup -setup_margin 15
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
# Flat timing with the layout tool's coupling terms asks up to 15 ps more hold of the srams'
# inputs, and up to 10 ps more of the registers, than the top on its partitions' views, which is
# all that the repair here sees: hold aims 15 ps past the bar, and 20 ps at the srams, whose
# clock pins take 5 ps more hold uncertainty than the constraints' 10 ps while it runs. Then the
# delay cells that earlier stages added and extracted wires no longer need go.
set_mode func
set_clock_uncertainty -hold 15 $sram_clock_pins
source flow/mbr_top/hold_buffers.tcl
set fixed_buffers [hold_buffers_fix]
repair_timing -hold -hold_margin 15 {*}$repair_hold_options
hold_buffers_free $fixed_buffers
recover_hold_cells 17
# Scan inputs that the hierarchy timed flat with coupling reads within 3 ps of hold, though the
# top on its partitions' views keeps 20 ps and more there, each get a delay cell of their own.
# The list comes from the flat check on the layout before this step.
set pad_file [open flow/mbr_top/hold_pads.txt]
foreach line [split [read $pad_file] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] != 1} {
    error "hold_pads.txt: [string trim $line] names [llength $pin] pins"
  }
  set_dont_touch [insert_buffer -load_pins $pin -buffer_cell HB1xp67_ASAP7_75t_R \
    -buffer_name xtalk_hold -net_name xtalk_hold]
}
close $pad_file
set_mode func
unset_clock_uncertainty -hold $sram_clock_pins
unset_clock_uncertainty -setup [concat $sram_clock_pins $sram_gate_pins]
set_clock_uncertainty -setup 30 $phy_clocks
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

set start_db 3_place.odb
set corners {ss tt ff}
set coupling 1
source flow/mbr_top/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# mean core_clk arrival at the partition's own registers, behind its clock pin, per corner
set chan_latency {}
foreach corner $corners {
  set file [open $views/mbr_chan_[string toupper $corner].latency]
  foreach line [split [string trim [read $file]] \n] {
    dict set chan_latency $corner [lindex $line 0] [lindex $line 1]
  }
  close $file
}

# Each sram port's clock gate stands beside the port's clock pin, on a branch of its own from
# the clock root that is levelled with the registers after the tree is built. Left on the root
# net, the tree builder takes the gates for sinks and puts them a leaf's delay early, and the
# gate's own delay then makes the macros late.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach name {rclk wclk} {
    set gate [[[$inst findITerm $name] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
      error "[$inst getName]/$name is not driven by a clock gate"
    }
    [[$gate getInst] findITerm CLK] disconnect
    lappend sram_gates [$gate getInst] [$inst findITerm $name]
  }
}

# clock root cells at full strength
# the muxes, the divider and the ctl_clk root sit ahead of every register's tree, so their
# delay counts into all of ctl_clk's insertion, which is held to 420 ps
foreach {name cell} {
  u_core_clock_mux.u_select AO22x2_ASAP7_75t_R
  u_ctl_clock.u_ctl_mux.u_select AO22x2_ASAP7_75t_R
  u_ctl_clock.u_ctl_root BUFx12_ASAP7_75t_R
  u_ctl_clock.divider$_DFF_P_ SDFHx4_ASAP7_75t_R
} {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $cell]
}

# The divider's output is ctl_clk's source and also the scan data of the next flop in its chain,
# which would leave that scan input on a clock net where hold cannot be repaired, so the scan
# input gets a buffer of its own.
set divider [$block findInst {u_ctl_clock.divider$_DFF_P_}]
set divider_net [[$divider findITerm QN] getNet]
set scan_loads [get_pins -of_objects [get_nets [$divider_net getName]] -filter "lib_pin_name == SI"]
if {[llength $scan_loads]} {
  insert_buffer -load_pins $scan_loads -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_tap -net_name scan_tap
}

# The partitions get a short spine of their own after the tree, because balancing them in the
# tree puts their pins as deep as the top's registers and adds their own tree on top of that.
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "mbr_chan" ? [$inst getName] : [continue]}
}]]
foreach name $partitions {
  [[$block findInst $name] findITerm core_clk] disconnect
}

# trees
# clock wires are estimated at M5, where the router puts the trunks, as in the partition
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# The trees are levelled by hand below, so no tree is made to wait for another. A slew aim of
# 60 ps at the slow corner, in place of the libraries' 37.5, takes two levels off the core tree
# (391 against 436 ps of insertion there) and keeps the typical corner's clock slew under 60 ps.
# The tree is built of BUFx8 and BUFx12 alone: with BUFx4 among them, one placement got BUFx4
# repeaters on the trunk's 100 um runs to the north registers, 107 ps a stage, and the top's
# registers came out at 480 to 498 ps against 366 to 405 ps without them.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_skew 40 -max_slew 60 -no_tree_balance

# a gated clock of a few registers gets a buffer, so that sign-off sees a built tree
# the srams' and partitions' clock pins are off their nets at this point
# spare registers have their clock pins tied off
set clock_nets [lmap pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in {fakeregfile_128x64 mbr_chan}} continue
  if {[string match eco_spare_* [get_full_name $cell]]} continue
  get_full_name [get_nets -of_objects $pin]
}]
foreach name [lsort -unique $clock_nets] {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[$driver getInst] getMaster]
  if {![$master isBlock] && ![regexp {^(BUF|INV)} [$master getName]]} {
    puts "clock net $name has no tree below [[$driver getInst] getName]: buffered"
    insert_buffer -net [get_nets $name] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name clock_leaf -net_name clock_leaf_net
  }
}

# partition spine
# a root buffer by the core_clk pin drives one buffer in the corridor for each pair of
# partitions, each beside the pair's clock pins
set port_net [$block findNet core_clk]
foreach name $partitions {
  [[$block findInst $name] findITerm core_clk] connect $port_net
}
set corridor_x [expr {[[[$block findInst [lindex $partitions 0]] getBBox] xMax] / double($dbu) + 2.5}]
set spine {}
foreach pair [list [lrange $partitions 0 1] [lrange $partitions 2 3]] tag {low high} {
  set pins [get_pins [lmap name $pair {string cat $name /core_clk}]]
  set y 0.0
  foreach name $pair {
    set box [[[$block findInst $name] findITerm core_clk] getBBox]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / 2}]
  }
  lappend spine [insert_buffer -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_R -location [list $corridor_x $y] \
    -buffer_name chan_clock_$tag -net_name chan_clock_$tag]
}
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {min(([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu, $corridor_x + 20)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set spine_root [insert_buffer -load_pins [get_pins [lmap buffer $spine {string cat [get_full_name $buffer] /A}]] \
  -buffer_cell BUFx16f_ASAP7_75t_R -location [list $port_x [expr {$port_y + 2}]] -buffer_name chan_clock_root \
  -net_name chan_clock_root]
lappend spine $spine_root
puts "partition spine: [lmap buffer $spine {get_full_name $buffer}]"

detailed_placement

# clock arrivals
estimate_parasitics -placement
read_constraints_on_tree

proc pin_arrival {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc partition_arrival {corner} {
  global chan_latency
  set total 0.0
  set pins [get_pins u_chan*/core_clk]
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin func_$corner core_clk]}]
  }
  return [expr {$total / [llength $pins] + [dict get $chan_latency $corner core_clk]}]
}

proc report_balance {label} {
  global corners
  foreach corner $corners {
    set top [mean_clock_arrival core_clk func_$corner]
    set ctl [mean_clock_arrival ctl_clk func_$corner]
    set partition [partition_arrival $corner]
    puts [format "%-24s %s: core_clk top %6.1f partitions %6.1f ctl_clk %6.1f" $label $corner $top $partition $ctl]
  }
}
report_balance "after the tree"

# balance
# ctl_clk starts one clock-to-output after the divider, so while it ends more than 25 ps after
# the top's core_clk registers, the divider's clock pin moves one level up its tree.
set divider_clock [$divider findITerm CLK]
proc ctl_offset {} {
  expr {[mean_clock_arrival ctl_clk func_ss] - [mean_clock_arrival core_clk func_ss]}
}
for {set step 0} {$step < 6 && [ctl_offset] > 25} {incr step} {
  set net [$divider_clock getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^clkbuf} [[$driver getInst] getName]]} break
  set parent [[[$driver getInst] findITerm A] getNet]
  # the mux ahead of the tree is no place for it: its wire to the divider slows every branch
  if {[[$parent getFirstOutput] getInst] eq [$block findInst u_core_clock_mux.u_select]} break
  $divider_clock disconnect
  $divider_clock connect $parent
  puts "divider clock moved from [$net getName] to [$parent getName]"
  estimate_parasitics -placement
}

# The top's registers and the partitions behind their spine are then levelled, the earlier of
# the two delayed at its root one buffer at a time; the core delay sits above the divider, so
# ctl_clk keeps its place against the core registers, and it is delayed on its own only if it
# comes more than 25 ps early.
set top_root [[[$block findInst u_core_clock_mux.u_select] findITerm Y] getNet]
set core_roots [lmap iterm [$top_root getITerms] {
  expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
}]
set ctl_root [[[$block findInst u_ctl_clock.u_ctl_mux.u_select] findITerm Y] getNet]

proc branch_arrival {branch} {
  switch $branch {
    core {mean_clock_arrival core_clk func_ss}
    ctl {mean_clock_arrival ctl_clk func_ss}
    partitions {partition_arrival ss}
  }
}
set target [expr {max([branch_arrival core], [branch_arrival partitions])}]
puts [format "core_clk levelled to %.1f ps" $target]
foreach branch {core partitions} {
  for {set step 0} {$step < 10 && [branch_arrival $branch] < $target - 15} {incr step} {
    if {$branch eq "core"} {
      set core_roots [list [get_full_name [insert_buffer -load_pins [get_pins $core_roots] \
        -buffer_cell BUFx12_ASAP7_75t_R -buffer_name clock_delay_core -net_name clock_delay_core]]/A]
    } else {
      insert_buffer -load_pins [get_pins [get_full_name $spine_root]/A] -buffer_cell BUFx12_ASAP7_75t_R \
        -buffer_name clock_delay_chan -net_name clock_delay_chan
    }
    estimate_parasitics -placement
  }
}
for {set step 0} {$step < 10 && [ctl_offset] < -25} {incr step} {
  insert_buffer -net [get_nets [$ctl_root getName]] -buffer_cell BUFx12_ASAP7_75t_R \
    -buffer_name clock_delay_ctl -net_name clock_delay_ctl
  estimate_parasitics -placement
}
foreach branch {core ctl partitions} {
  puts [format "%-10s %6.1f ps" $branch [branch_arrival $branch]]
}

set_dont_touch $spine
detailed_placement
estimate_parasitics -placement
read_constraints_on_tree
report_balance "after balancing"

# sram clock branch
# A root buffer beside the core clock mux drives one buffer for each sram group, which drives the
# group's eight gates. Each gate stands 3 um from its clock pin, as an ICGx4: the RTL's gate cell
# is the smallest, and at the slow corner it would take about 200 ps into a macro's clock pin,
# where an ICGx4 takes about what the old BUFx8 did. Delay buffers ahead of each group's buffer
# then bring the group's clock pins to within 25 ps ahead of the registers' mean arrival. A later
# clock at the macros gives the read address, which the return queues' heads select and which is
# the top's worst path with coupling, a few picoseconds, but costs delay cells on every write
# input: with 5 ps the top's hold share rose to 7.6%, over its 7% bar, once release 1.4's
# partition came in (6.6% with 25 ps), and the ECO stage now keeps the read address's setup.
set sram_root [[[$block findInst u_core_clock_mux.u_select] findITerm Y] getNet]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set group_buffers {}
foreach group {u_ws u_ra} {
  set clock_pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach {gate pin} $sram_gates {
    if {![string match $group.* [$gate getName]]} continue
    set box [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set macro_box [[$pin getInst] getBBox]
    set side [expr {$px < ([$macro_box xMin] + [$macro_box xMax]) / 2.0 ? -3.0 : 3.0}]
    $gate swapMaster $gate_master
    $gate setLocation [expr {round($px + $side * $dbu)}] [expr {round($py)}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $sram_root
    lappend clock_pins "[string map {[ \\[ ] \\]} [$gate getName]]/CLK"
    set sum_x [expr {$sum_x + $px / $dbu}]
    set sum_y [expr {$sum_y + $py / $dbu}]
  }
  set count [llength $clock_pins]
  lappend group_buffers $group [insert_buffer -load_pins [get_pins $clock_pins] -buffer_cell BUFx12_ASAP7_75t_R \
    -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] -buffer_name sram_clock_$group \
    -net_name sram_clock_$group]
}
set mux_location [[$block findInst u_core_clock_mux.u_select] getLocation]
set sram_clock_root [insert_buffer -load_pins [get_pins [lmap {group buffer} $group_buffers {string cat [get_full_name $buffer] /A}]] \
  -buffer_cell BUFx12_ASAP7_75t_R -location [lmap value $mux_location {expr {$value / double($dbu)}}] \
  -buffer_name sram_clock_root -net_name sram_clock_root]
detailed_placement
estimate_parasitics -placement

proc sram_arrival {group corner} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" $group.*] -filter "name == rclk || name == wclk"]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin func_$corner core_clk]}]
  }
  return [expr {$total / [llength $pins]}]
}
set register_mean [mean_clock_arrival core_clk func_ss]
foreach {group buffer} $group_buffers {
  for {set step 0} {$step < 16 && [sram_arrival $group ss] < $register_mean - 25} {incr step} {
    insert_buffer -load_pins [get_pins [get_full_name $buffer]/A] -buffer_cell BUFx12_ASAP7_75t_R \
      -buffer_name clock_delay_sram -net_name clock_delay_sram
    estimate_parasitics -placement
  }
  puts [format "sram group %s: clock pins at %.1f ps against the registers' %.1f ps at the slow corner, %d delay buffers" \
    $group [sram_arrival $group ss] $register_mean $step]
}
set_dont_touch [concat $sram_clock_root [dict values $group_buffers]]
detailed_placement
estimate_parasitics -placement
read_constraints_on_tree

# the balanced tree, kept for the reports on what repair then changed
save_stage 4_cts_tree

# setup, then hold
repair_timing -setup
set area_before_hold [cell_area]

# hold misses before repair, by the kind of cell at the endpoint, at each corner
set out [open $reports/4_cts_hold_endpoints.txt w]
foreach corner $corners {
  set kinds {}
  foreach path [find_timing_paths -path_delay min -scenes func_$corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[catch {get_property [get_cells -of_objects $pin] ref_name} kind]} {
      set kind port
    } elseif {[regexp {^(SDF|DFF)} $kind]} {
      set kind "register/[get_property $pin lib_pin_name]"
    } elseif {$kind in {fakeregfile_128x64 mbr_chan}} {
      set kind "$kind/[regsub {\[.*} [get_property $pin lib_pin_name] {}]"
    }
    dict incr kinds $kind
  }
  puts $out "func $corner: $kinds"
}
close $out
# RVT delay cells serve hold at about half the area of buffer chains
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
source flow/mbr_top/hold_buffers.tcl
set fixed_buffers [hold_buffers_fix]
repair_timing -hold -hold_margin 5 {*}$repair_hold_options
hold_buffers_free $fixed_buffers

# scan inputs of the partitions
# Flat timing in shift mode read these up to 93 ps short of hold at the slow corner, because the
# partitions' flops take scan_clk after the top's mean, at a time when the views carried no scan
# arcs and repair could not see them. Each keeps three delay cells, a margin that the flat check
# confirms; shift runs at 10 ns and has the time for them.
set scan_delays {}
foreach pin [get_pins u_chan*/scan_in*] {
  for {set count 0} {$count < 3} {incr count} {
    lappend scan_delays [insert_buffer -load_pins $pin -buffer_cell HB4xp67_ASAP7_75t_R -buffer_name scan_hold \
      -net_name scan_hold]
  }
}
set_dont_touch $scan_delays

# A delay cell on a partition's input stands just outside the partition's halo, in front of its
# pin, so that the weak cell drives a short wire.
proc beside_pin {pin} {
  global block dbu
  set name [get_full_name $pin]
  set slash [string first / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  set pin_box [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getBBox]
  set inst_box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  # the halo is 2.16 um wide, and the cell stands 0.6 um beyond it
  if {$x < ([$inst_box xMin] + [$inst_box xMax]) / 2.0 / $dbu} {
    set x [expr {[$inst_box xMin] / double($dbu) - 2.76}]
  } else {
    set x [expr {[$inst_box xMax] / double($dbu) + 2.76}]
  }
  return [list $x $y]
}

# PHY receive inputs of the partitions
# Flat timing with the layout tool's coupling terms reads the receive input registers' hold 40 to
# 45 ps worse than without them (run 052: 42.1 ps to -0.6 ps on u_chan2's rx_data[117], 10.3 ps
# on average over the channel's 128 data bits), most of it in the partition's weak input cell and
# in the register's hold time, which the partitions' views carry no coupling for. The top on the
# views reads at least 38.8 ps there and repair adds nothing, so each receive input keeps a delay
# cell of its own. The cell is the smallest delay cell, an HB1xp67 (30.3 um2 for the 520): with
# HB2xp67 (37.9 um2) the top's hold share read 7.17% against its 7% bar. It stands ahead of the
# port's buffer, beside it: the strip west of the partitions has no rows, so the port buffers
# stand in the channels between the partitions, up to 25 um from their pins, and the wire from
# there to the pin is the port buffer's to drive. Driven by the delay cell instead, that wire lost
# up to 78 ps at SS to coupling, and flat setup with coupling read -50.3 ps on the receive input
# registers (record 054).
set rx_delays {}
foreach port [get_ports {rx_data* rx_valid* rx_sof*}] {
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $loads] != 1 || ![string match input* [get_full_name [get_cells -of_objects $loads]]]} {
    error "port [get_full_name $port] does not drive one port buffer"
  }
  lappend rx_delays [insert_buffer -load_pins $loads -buffer_cell HB1xp67_ASAP7_75t_R -buffer_name rx_hold \
    -net_name rx_hold]
}
set_dont_touch $rx_delays

# return valid inputs of the partitions
# ret_valid reaches the partition's ret_ready register and the framer's loads in a few gates.
# Flat at FF with the layout tool's coupling terms it read -5.5 and -2.2 ps of hold on two
# channels and +26.1 and +45.6 ps on the others (38.6 to 84.5 ps without coupling), where the top
# on the views sees 40 ps and more; its paths keep over 200 ps of setup with coupling at SS. Each
# partition's ret_valid keeps an HB2xp67 of its own (record 054).
set ret_delays {}
foreach pin [get_pins u_chan*/ret_valid] {
  lappend ret_delays [insert_buffer -load_pins $pin -buffer_cell HB2xp67_ASAP7_75t_R -location [beside_pin $pin] \
    -buffer_name ret_hold -net_name ret_hold]
}
set_dont_touch $ret_delays
set hold_area [expr {[cell_area] - $area_before_hold}]
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_balance "after repair"
report_stage 4_cts
report_clock_trees 4_cts
report_cell_counts $reports/4_cts_counts.txt
set out [open $reports/4_cts_counts.txt a]
puts $out [format "hold cells   %8.1f um2 added after the tree" $hold_area]
close $out
save_stage 4_cts

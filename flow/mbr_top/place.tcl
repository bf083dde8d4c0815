set start_db 3_scan.odb
set corners {ss tt ff}
set coupling 1
source flow/mbr_top/setup.tcl
source flow/mbr_top/spares.tcl

# lockups and scan output gates stand where the stitch put them
detailed_placement

# port buffers, then slew, load and fanout, scan_en and scan_mode included
estimate_parasitics -placement
buffer_ports
repair_design {*}$repair_design_options

# scan_mode runs from its pin on the north edge down the whole stack of partitions. Under case
# analysis it has no transition, so repair sees nothing to mend, and routed it reached the
# lowest partition with a slew of 629 ps, so it gets a chain of buffers down the corridor, one
# beside each partition's pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_loads [lsort -decreasing -command {apply {{a b} {
  expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}
}}} [lmap pin [get_pins u_chan*/scan_mode] {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [get_full_name $pin] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {[$box xMax] / double($dbu)}]
}]]
# the partitions' pins first go back onto the port's own net; buffers left driving nothing go
set port_net [[$block findBTerm scan_mode] getNet]
foreach load $chain_loads {
  set iterm [sta::sta_to_db_pin [get_pins [lindex $load 0]]]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $port_net
  while {$old_net ne $port_net && [llength [lmap it [$old_net getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]] == 0} {
    set driver [$old_net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old_net
    set old_net $upstream
  }
}
set scan_mode_buffers {}
while {[llength $chain_loads]} {
  lassign [lindex $chain_loads 0] name y x
  lappend scan_mode_buffers [insert_buffer -load_pins [get_pins [lmap load $chain_loads {lindex $load 0}]] \
    -buffer_cell BUFx4_ASAP7_75t_R -location [list [expr {$x + 2.0}] $y] -buffer_name scan_mode_chain \
    -net_name scan_mode_chain]
  set chain_loads [lrange $chain_loads 1 end]
}
set_dont_touch $scan_mode_buffers
detailed_placement

# setup in both modes
repair_timing -setup
detailed_placement

# sram hold
# the macros need 50 ps of hold at every corner; each of their input nets that misses it at
# the fast corner gets one delay cell in front of the macros, in place of an early sram clock
# that would use up the skew budget. The rest of hold is left to the clock tree stage.
estimate_parasitics -placement
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] \
  -filter "direction == input && is_clock == 0"]
set short_nets {}
foreach path [find_timing_paths -path_delay min -to $sram_inputs -scenes func_ff \
    -group_path_count [llength $sram_inputs] -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  dict lappend short_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
set delay_cells {}
dict for {net pins} $short_nets {
  set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  set sram_loads [lmap load $loads {
    expr {[get_property [get_cells -of_objects $load] ref_name] eq "fakeregfile_128x64" ? $load : [continue]}
  }]
  lappend delay_cells [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $sram_loads \
    -buffer_name sram_hold -net_name sram_hold]
}
set_dont_touch $delay_cells
detailed_placement

# setup again behind the delay cells
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect

report_stage 3_place
report_cell_counts $reports/3_place_counts.txt

# hold cells against the level's own cell area, macros, partitions and taps left out
set cell_area 0.0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match HB* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set share [open $reports/3_place_hold.txt w]
puts $share [format "sram input nets with a delay cell  %d" [llength $delay_cells]]
puts $share [format "hold cell area                     %.1f um2" $hold_area]
puts $share [format "standard cell area                 %.1f um2" $cell_area]
puts $share [format "hold share                         %.2f %%" [expr {100 * $hold_area / $cell_area}]]
close $share

save_stage 3_place 3_place.def

# one corner per session: with several corners loaded the fast model takes the slow
# corner's clock-to-output and hides hold misses at the top
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach flavor {RVT LVT SLVT} {
  foreach file [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavor}_${corner}_nldm_2*.lib.gz] {
    # the kit ships a second, newer SIMPLE library for RVT FF; the older one matches the others
    if {![string match *_250407.lib.gz $file]} {
      read_liberty $file
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
read_db $::env(VIEW_DB)

# the constraints come without set_driving_cell, which would count the clock port's driver
# into every arc of the model
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl

# routed databases are extracted, placed ones estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/mbr_chan_$corner.spef
  read_spef $views/mbr_chan_$corner.spef

  # mean arrival at the registers behind each clock pin, which the top's trees are balanced to
  set ::clock_tree_built 1
  set latency [open $views/mbr_chan_$corner.latency w]
  foreach clock {core_clk rx_clk tx_clk} {
    puts $latency [format "%s %.1f" $clock [mean_clock_arrival $clock]]
  }
  close $latency
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name mbr_chan_$corner -cell_name mbr_chan $views/mbr_chan_$corner.lib
# the abstract keeps the real shapes within a micron of the edge, where the top's wires reach
# the pins, and closes the rest of every layer in use
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $views/mbr_chan.raw.lef
}

# one corner per session: with several corners loaded the fast model takes the slow
# corner's clock-to-output and hides hold misses at the chip level
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set chan_views $::env(CHAN_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set sram_views [expr {[info exists ::env(SRAM_VIEWS)] ? $::env(SRAM_VIEWS) : "build/sram_views"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $chan_views/mbr_chan.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach flavor {RVT LVT SLVT} {
  foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${flavor}_${corner}_nldm] $group].lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
read_liberty $chan_views/mbr_chan_$corner.lib
read_liberty $sram_views/fakeregfile_128x64_$corner.lib
read_db $::env(VIEW_DB)

# constraints without drivers and without case analysis, so that the model has the scan arcs
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/mbr_top_$corner.spef
read_spef $views/mbr_top_$corner.spef

# mean early and late arrival at the top's registers, from an ideal edge at the clock pin, which
# the neighbours' budgets count from; macros and clock gates are no registers of the tree
set ::clock_tree_built 1
set latency [open $views/mbr_top_$corner.latency w]
puts $latency "# clock mean_ps early_ps late_ps registers"
foreach clock {core_clk ctl_clk} {
  set early 0.0
  set late 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> pin_early pin_late]} continue
    set early [expr {$early + $pin_early}]
    set late [expr {$late + $pin_late}]
    incr count
  }
  if {!$count} {
    error "no register of $clock has an arrival"
  }
  puts $latency [format "%s %.1f %.1f %.1f %d" $clock [mean_clock_arrival $clock] [expr {$early / $count}] \
    [expr {$late / $count}] $count]
}
close $latency

write_timing_model -library_name mbr_top_$corner -cell_name mbr_top $views/mbr_top_$corner.lib

# Writes the 20 worst setup paths of each path group at one corner, func mode, as JSON: across the
# hierarchy (VIEW=flat, from the flat design) or at the top alone on the partition's timing view
# (VIEW=top), as sign-off times it. Run in the layout tool with VIEW, CORNER, TOP_OUT, CHAN_OUT,
# CHAN_VIEWS and REPORT set.

set view $::env(VIEW)
set corner $::env(CORNER)
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]

if {$view eq "flat"} {
  source scripts/flat_design.tcl
  set scene func_$corner
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set lib_dir $platform/lib/NLDM
  set sram_views [expr {[info exists ::env(SRAM_VIEWS)] ? $::env(SRAM_VIEWS) : "build/sram_views"}]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $::env(CHAN_VIEWS)/mbr_chan.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
      read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${flavor}_${corner}_nldm] $group].lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  read_liberty $::env(CHAN_VIEWS)/mbr_chan_$corner.lib
  read_liberty $sram_views/fakeregfile_128x64_$corner.lib
  read_verilog $::env(TOP_OUT)/layout/final.v
  link_design mbr_top
  set ::clock_tree_built 1
  read_sdc constraints/mbr_top.func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(TOP_OUT)/parasitics/$corner.spef
  set scene ""
}

if {$scene ne ""} {
  set_mode func
  report_checks -path_delay max -scenes $scene -group_path_count $count -endpoint_path_count 1 -format json \
    > $::env(REPORT)
} else {
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format json > $::env(REPORT)
}

# The hand-off constraints are the level's own, written out again once the routed database and
# its parasitics are loaded at all three corners, so that each port budget names the register
# whose clock arrival the budget counts from and the file needs nothing but the design.
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set sram_views [expr {[info exists ::env(SRAM_VIEWS)] ? $::env(SRAM_VIEWS) : "build/sram_views"}]
set corners {SS TT FF}

define_corners {*}$corners
foreach corner $corners {
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list % ${flavor}_${corner}_nldm] $group].lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  if {$level eq "mbr_top"} {
    read_liberty -corner $corner $::env(CHAN_VIEWS)/mbr_chan_$corner.lib
    read_liberty -corner $corner $sram_views/fakeregfile_128x64_$corner.lib
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {$level eq "mbr_top"} {
  read_lef $::env(CHAN_VIEWS)/mbr_chan.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
}
read_db $::env(VIEW_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/${level}_$corner.spef
}

set ::clock_tree_built 1
read_sdc constraints/$level.$::env(MODE).sdc
write_sdc -digits 3 $::env(OUT)

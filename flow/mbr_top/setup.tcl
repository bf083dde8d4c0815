set design mbr_top
set build $::env(BUILD_DIR)
set views $::env(CHAN_VIEWS)
set reports $build/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

foreach script {scan reports checks} {
  source flow/common/$script.tcl
}

# the layout tool's own options, where it has any
set repair_design_options {}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# technology, cells, the partition's abstract and the sram
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $views/mbr_chan.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# the slow corner for setup, and the typical and fast ones where a stage asks for hold; the
# partition has a view per corner, the sram a typical one that the constraints derate
if {![info exists corners]} {
  set corners {ss}
}
set corner_libs {}
foreach corner $corners {
  set tag [string toupper $corner]
  set libs {}
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
      lappend libs $lib_dir/asap7sc7p5t_[string map [list % ${flavor}_${tag}_nldm] $group].lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  }
  lappend libs $views/mbr_chan_$tag.lib $lib_dir/fakeregfile_128x64.lib
  foreach file $libs {
    read_liberty $file
  }
  dict set corner_libs $corner $libs
}

if {[info exists netlist]} {
  read_verilog $netlist
  link_design $design
} else {
  read_db $build/$start_db
}

# both modes, functional first, at every corner
set modes {func shift}
foreach mode $modes {
  read_sdc -mode $mode constraints/$design.$mode.sdc
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
  }
}
set_mode func

source $platform/setRC.tcl
# flops stay RVT, and DFFHQx4 has no scan twin
set_dont_use {*DFFHQx4_ASAP7* *x1p*_ASAP7* *xp*_ASAP7* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}

# Once the tree is built the constraints are read again, so that the port budgets count from
# each clock's mean arrival at the registers, on wires estimated or extracted beforehand.
proc read_constraints_on_tree {} {
  global modes design
  set ::clock_tree_built 1
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
    read_sdc -mode $mode constraints/$design.$mode.sdc
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $modes 0]
}

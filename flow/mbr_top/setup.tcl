set design mbr_top
set build $::env(BUILD_DIR)
set views $::env(CHAN_VIEWS)
set reports $build/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set sram_views [expr {[info exists ::env(SRAM_VIEWS)] ? $::env(SRAM_VIEWS) : "build/sram_views"}]

foreach script {scan reports checks hold} {
  source flow/common/$script.tcl
}

# the layout tool's own options, where it has any
set repair_design_options {}
set repair_hold_options {}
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
# partition and the sram have a view per corner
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
  lappend libs $views/mbr_chan_$tag.lib $sram_views/fakeregfile_128x64_$tag.lib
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
if {[llength [info procs design_loaded]]} {
  design_loaded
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

# Stages that repair timing set coupling: their timing then takes the layout tool's estimate of
# what switching neighbours do (its coupling terms), where the tool has them, so that repair
# leaves margin for crosstalk. Sign-off's tables have no such terms.
if {![info exists coupling]} {
  set coupling 0
}
set coupling [expr {$coupling && [llength [info procs coupling_terms]]}]
if {$coupling} {
  coupling_terms 1
}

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
  if {$::coupling} {
    coupling_terms 1
  }
}

# Detailed routing, then the nets that still have a violation are ripped up and routed again
# from fresh guides, up to three times: a few pin wires at the srams' edges were left touching
# the macros' supply stripes in one round out of several.
proc route_detail {report} {
  set block [ord::get_db_block]
  detailed_route -output_drc $report -verbose 1
  for {set round 0} {$round < 3} {incr round} {
    set names {}
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*srcs:} $line]} {
        foreach source [regexp -all -inline {net:\S+} $line] {
          set name [string range $source 4 end]
          if {$name ni {VDD VSS}} {
            lappend names $name
          }
        }
      }
    }
    close $file
    set names [lsort -unique $names]
    if {![llength $names]} {
      return
    }
    puts "detailed route: [llength $names] nets with violations routed again"
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
  }
}

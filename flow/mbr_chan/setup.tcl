set design mbr_chan
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

foreach script {scan reports checks hold} {
  source flow/common/$script.tcl
}

# the layout tool's own options, where it has any
set repair_design_options {}
set repair_hold_options {}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# technology and cells, all three flavours
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# the slow corner for setup, and the typical and fast ones where a stage asks for hold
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
if {[llength [info procs partition_loaded]]} {
  partition_loaded
}

# The transmit outputs leave the partition with 130 ps more in hand than their budget (350 ps
# of 1000) during layout: at the top each lane passes the tx_clk root buffer and a port buffer,
# about 90 ps, and the lanes that run beside the return broadcast lose up to 40 ps more to
# crosstalk, which the budget does not hold. Layout only; sign-off and the views keep the budget.
proc transmit_margin {} {
  set_mode func
  set_output_delay -clock tx_clk -max 480 [get_ports {tx_valid tx_sof tx_data[*]}]
}
transmit_margin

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
# Repair sized the clock gates up to the DC cells while each still drove its own registers. Their
# clock pin takes about 6.4 fF against 2.2 fF, and switches on every edge, open or not.
set_dont_use {*ICGx*DC_ASAP7*}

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
  transmit_margin
  if {$::coupling} {
    coupling_terms 1
  }
}

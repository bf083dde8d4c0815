# A missing or unfit input stops this file with an error, which the script that sources it
# reports as a failed check.

set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "corner '$corner' is not one of SS, TT, FF"
}
set design mbr_top
if {[info exists ::env(FLAT_DESIGN)]} {
  set design $::env(FLAT_DESIGN)
}
set chan_out $::env(CHAN_OUT)

# A development run times the top's newest database before its sign-off outputs exist. Its
# netlist comes from that database and its parasitics are estimated from the placement or
# missing, so its figures are never a check.
set development [expr {[info exists ::env(FLAT_DEVELOPMENT_NETLIST)] && $::env(FLAT_DEVELOPMENT_NETLIST) ne ""}]

# inputs
if {$design eq "mbr_chan"} {
  set partitions {}
  set netlists [list $chan_out/layout/final.v]
  set parasitics [list {} $chan_out/parasitics/$corner.spef]
  set expected_clocks {func {core_clk rx_clk tx_clk} shift {scan_clk}}
} elseif {$design eq "mbr_top"} {
  set partitions {u_chan0 u_chan1 u_chan2 u_chan3}
  set top_out $::env(TOP_OUT)
  if {$development} {
    set netlists [list $::env(FLAT_DEVELOPMENT_NETLIST)]
    set parasitics {}
    if {[info exists ::env(FLAT_DEVELOPMENT_SPEF)] && $::env(FLAT_DEVELOPMENT_SPEF) ne ""} {
      set parasitics [list {} $::env(FLAT_DEVELOPMENT_SPEF)]
    }
  } else {
    set netlists [list $top_out/layout/final.v]
    set parasitics [list {} $top_out/parasitics/$corner.spef]
  }
  lappend netlists $chan_out/layout/final.v
  foreach instance $partitions {
    lappend parasitics $instance $chan_out/parasitics/$corner.spef
  }
  set expected_clocks {
    func {core_clk ctl_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk0 tx_clk1 tx_clk2 tx_clk3}
    shift {scan_clk}
  }
} else {
  error "design '$design' is neither mbr_top nor mbr_chan"
}

set constraints {}
foreach mode {func shift} {
  set variable FLAT_[string toupper $mode]_SDC
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    dict set constraints $mode $::env($variable)
  } elseif {$design eq "mbr_top"} {
    dict set constraints $mode constraints/mbr_flat.$mode.sdc
  } else {
    dict set constraints $mode constraints/$design.$mode.sdc
  }
}

set missing {}
foreach file [concat $netlists [dict values $parasitics] [dict values $constraints]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "missing input: [join $missing {, }]"
}

# cells of the corner, as the flow lists them, and the sram's typical view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach flavor {RVT LVT SLVT} {
  foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
    lappend libs $lib_dir/asap7sc7p5t_[string map [list % ${flavor}_${corner}_nldm] $group].lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
lappend libs $lib_dir/fakeregfile_128x64.lib
foreach file $libs {
  read_liberty $file
}

# netlists
foreach file $netlists {
  read_verilog $file
}
if {![link_design -no_black_boxes $design]} {
  error "$design does not link: a cell of the netlists is in no library or netlist"
}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne "mbr_chan"} {
    error "$design has no partition instance $instance of mbr_chan"
  }
}

# one scene per mode, at this corner alone, because a session with several corners mixes
# their clock latencies
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $libs
}

proc read_parasitics {parasitics} {
  foreach {instance file} $parasitics {
    if {$instance eq ""} {
      read_spef $file
    } else {
      read_spef -path $instance $file
    }
  }
}
read_parasitics $parasitics

# The clock trees are built, so each constraint file's port budgets count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode [dict get $constraints $mode]
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# the parasitics are read again, because arrivals asked for by the constraints keep each net's
# reduced model from before
read_parasitics $parasitics

# parasitics annotation
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "the parasitics annotation report cannot be read"
}
set net_count [llength [get_nets -hierarchical *]]
# A net that crosses a partition's edge is annotated in part when one level's file is missing or
# does not fit its netlist.
if {!$development && $partial > 0} {
  error "$partial drivers have parasitics in part only, so a level's parasitics are missing or do not fit"
}
# outputs that drive nothing, such as unused adder carries, have no wire to extract
if {!$development && $unannotated > 0.05 * $net_count} {
  error "$unannotated of $net_count nets have no parasitics"
}

# clocks and registers
foreach mode {func shift} {
  set_mode $mode
  foreach name [dict get $expected_clocks $mode] {
    if {![llength [get_clocks -quiet $name]]} {
      error "the $mode constraints define no clock $name"
    }
  }
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} {
      incr unclocked
    }
  }
  if {$unclocked} {
    error "$unclocked register clock pins have no clock in $mode mode"
  }
}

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
set sram_views [expr {[info exists ::env(SRAM_VIEWS)] ? $::env(SRAM_VIEWS) : "build/sram_views"}]
set libs {}
foreach flavor {RVT LVT SLVT} {
  foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
    lappend libs $lib_dir/asap7sc7p5t_[string map [list % ${flavor}_${corner}_nldm] $group].lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
lappend libs $sram_views/fakeregfile_128x64_$corner.lib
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
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated_drivers {}
set partial_drivers {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
    set section unannotated_drivers
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial_drivers
  } elseif {$section ne "" && [string trim $line] ne ""} {
    lappend $section [string trim $line]
  }
}
if {![info exists unannotated] || ![info exists partial]
    || [llength $unannotated_drivers] != $unannotated || [llength $partial_drivers] != $partial} {
  error "the parasitics annotation report cannot be read"
}
set net_count [llength [get_nets -hierarchical *]]

# A net that crosses a partition's edge counts as annotated when either level's file holds a part
# of it, so each side of every partition pin is looked up in its own level's file. A side that
# connects to nothing else has no wire to extract.
proc spef_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "\n*D_NET " $text]
  set names {}
  foreach {match id name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)\s*$} [string range $text 0 $start]] {
    dict set names *$id $name
  }
  set nets {}
  foreach {match net} [regexp -all -inline -line {^\*D_NET\s+(\S+)} [string range $text $start end]] {
    if {[dict exists $names $net]} {
      set net [dict get $names $net]
    }
    dict set nets [string map {\\ {}} $net] 1
  }
  return $nets
}

proc connections {net} {
  set count 0
  foreach kind {pin_iterator term_iterator} {
    set iterator [$net $kind]
    while {[$iterator has_next]} {
      $iterator next
      incr count
    }
    $iterator finish
  }
  return $count
}

proc flat_driver {pin} {
  set driver $pin
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
      set driver $other
    }
  }
  $iterator finish
  return [get_full_name $driver]
}

set edge_gaps {}
set edge_drivers {}
if {!$development && [llength $partitions]} {
  set file_nets {}
  foreach {instance file} $parasitics {
    if {![dict exists $file_nets $file]} {
      dict set file_nets $file [spef_nets $file]
    }
  }
  set top_nets [dict get $file_nets [dict get $parasitics ""]]
  foreach instance $partitions {
    set inner_nets [dict get $file_nets [dict get $parasitics $instance]]
    foreach pin [get_pins $instance/*] {
      set sides {}
      set inner [sta::Term_net [$pin term]]
      if {$inner ne "NULL" && [connections $inner] > 1} {
        set name [string range [get_full_name $inner] [string length $instance/] end]
        if {![dict exists $inner_nets [string map {\\ {}} $name]]} {
          lappend sides inside
        }
      }
      set outer [$pin net]
      if {$outer ne "NULL" && [connections $outer] > 1} {
        if {![dict exists $top_nets [string map {\\ {}} [get_full_name $outer]]]} {
          lappend sides outside
        }
      }
      if {[llength $sides]} {
        lappend edge_gaps "[get_full_name $pin] [join $sides { and }]"
        lappend edge_drivers [flat_driver $pin]
      }
    }
  }
}

# Every driver without parasitics falls in one class. A supply or a constant (tie cell, or a net
# that case analysis holds in both modes) is never timed, and an output that drives no pin, such
# as an unused adder carry or an unread input port, has no wire to extract. Any other is a signal
# net timed without its wire, and a name that cannot be found counts as one.
proc leaf_loads {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $iterator finish
  return $count
}

proc driver_class {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      return [list signal "not found"]
    }
    set pin [sta::get_port_pin $port]
    set kind "input port"
  } else {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set kind "[regsub {_ASAP7_75t_[A-Z]+$} $cell {}] [$pin port_name]"
  }
  set net [$pin net]
  if {[$pin is_pwr_gnd] || ($net ne "NULL" && ([$net is_power] || [$net is_ground]))} {
    return [list supply $kind]
  }
  if {[leaf_loads $pin] == 0} {
    return [list "no load" $kind]
  }
  foreach mode {func shift} {
    set_mode $mode
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      return [list signal $kind]
    }
  }
  return [list constant $kind]
}

# a signal driver whose net lacks one part is listed as annotated in part
set driver_classes [dict create constant {} supply {} "no load" {} signal {} "in part" {}]
set classified {}
foreach name $unannotated_drivers {
  lassign [driver_class $name] class kind
  dict lappend driver_classes $class [list $name $kind]
  dict set classified $name 1
}
foreach name [concat $partial_drivers $edge_drivers] {
  if {[dict exists $classified $name]} {
    continue
  }
  lassign [driver_class $name] class kind
  if {$class eq "signal"} {
    set class "in part"
  }
  dict lappend driver_classes $class [list $name $kind]
  dict set classified $name 1
}
set unexplained [expr {[llength [dict get $driver_classes signal]] + [llength [dict get $driver_classes "in part"]]}]

# Flat timing reports the classes and judges them on a line of its own. The other checks that
# read this file stop at a signal net without parasitics, because their figures would be early.
if {!$development && $unexplained > 0 && ![info exists annotation_in_report]} {
  error "$unexplained signal drivers have no parasitics or have them in part only"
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
    # spare registers for metal-only fixes have their clock pins tied off
    if {[string match *eco_spare_* [get_full_name $pin]]} continue
    if {![llength [get_property $pin clocks]]} {
      incr unclocked
    }
  }
  if {$unclocked} {
    error "$unclocked register clock pins have no clock in $mode mode"
  }
}

# Lists the buffers and delay cells of a database with the class of net that each drives, traced
# back through buffers to the net's own driver. Run in the layout tool with DB, LEFS (extra LEF
# files) and REPORT set.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [split [string trim [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : ""}]]] {
  if {$lef ne ""} { read_lef $lef }
}

proc is_buffer {master} {
  regexp {^(BUF|HB)[^_]*_ASAP7} [$master getName]
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# the net's own driver, above every buffer: an instance pin or a port
proc root_driver {net} {
  set seen 0
  while {$net ne "NULL" && [incr seen] < 200} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
      }
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      return [list pin "[$inst getName]/[[$driver getMTerm] getName]" [[$inst getMaster] getName]]
    }
    set net [[buffer_input $inst] getNet]
  }
  return [list none loop]
}

# every load below the net, through buffers: instance pins and ports
proc sinks {net {depth 0}} {
  set result {}
  if {$net eq "NULL" || $depth > 200} { return $result }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer [$inst getMaster]]} {
      lappend result {*}[sinks [[buffer_output $inst] getNet] [expr {$depth + 1}]]
    } else {
      lappend result [list pin "[$inst getName]/[[$iterm getMTerm] getName]" [[$inst getMaster] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend result [list port [$bterm getName]] }
  }
  return $result
}

proc classify {root loads} {
  lassign $root kind name master
  set names [concat [list $name] [lmap load $loads {lindex $load 1}]]
  set masters [concat [list [expr {$kind eq "pin" ? $master : ""}]] [lmap load $loads {lindex $load 2}]]
  if {[regexp {clk} $name] && $kind eq "port" || [regexp {^ICG} $master] || [regexp {clkbuf|clkload|clock} $name]} {
    return clock
  }
  foreach load $loads {
    if {[regexp {/CLK$} [lindex $load 1]] || [regexp {^ICG} [lindex $load 2]] && [regexp {/CLK$} [lindex $load 1]]} {
      return clock
    }
  }
  if {[regexp {^(rx_|tx_)} $name] || [llength [lsearch -all -regexp $names {^(rx_|tx_)|u_chan[0-3]/(rx_|tx_)}]]} {
    return phy_strip
  }
  if {[regexp {scan|test} $name] || [llength [lsearch -all -regexp $names {scan_(en|mode|in|out)|/SE$|/SI$}]]} {
    return scan_test
  }
  if {[llength [lsearch -all -regexp $masters {^ICG}]] && [llength [lsearch -all -regexp $names {/ENA$}]]} {
    return clock_gate_enable
  }
  if {[llength [lsearch -all -exact $masters fakeregfile_128x64]]} {
    return sram_group
  }
  set partitions [lsort -unique [lmap n $names {expr {[regexp {^(u_chan[0-3])/} $n -> p] ? $p : [continue]}}]]
  if {[llength $partitions] >= 3} {
    return return_broadcast
  }
  if {[llength $partitions] >= 1} {
    return west_arm_bus
  }
  if {$kind eq "port" && [regexp {^arr_} $name]} {
    return array_port
  }
  if {$kind eq "port"} {
    return other_port
  }
  return core_logic
}

read_db $::env(DB)
set block [ord::get_db_block]
set root_cache [dict create]
set out [open $::env(REPORT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_buffer $master]} continue
  set input [buffer_input $inst]
  if {$input eq "NULL"} continue
  set net [$input getNet]
  set root [root_driver $net]
  set key [lindex $root 1]
  if {![dict exists $root_cache $key]} {
    if {[lindex $root 0] eq "port"} {
      set root_net [[$block findBTerm $key] getNet]
    } elseif {[lindex $root 0] eq "pin"} {
      set parts [split $key /]
      set root_inst [$block findInst [join [lrange $parts 0 end-1] /]]
      set root_net [[$root_inst findITerm [lindex $parts end]] getNet]
    } else {
      set root_net $net
    }
    dict set root_cache $key [classify $root [sinks $root_net]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  puts $out [format "%s %s %s %.4f %s" [$inst getName] [dict get $root_cache $key] [$master getName] $area $key]
}
close $out

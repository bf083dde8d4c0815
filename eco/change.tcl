set start_db start.odb
set corners {ss tt ff}
set coupling 0
source flow/mbr_top/setup.tcl
read_constraints_on_tree
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Release 1.2's netlist names the nets that the change joins. Each is checked against the
# registers in its fan-in, so that a change of the base database stops the script here.
proc registers_behind {net depth} {
  set found {}
  set seen {}
  set front [list $net]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[lsearch -exact $seen [$inst getName]] >= 0} continue
        lappend seen [$inst getName]
        if {[[$inst getMaster] isSequential]} {
          lappend found [string map {\\ ""} [$inst getName]]
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [$input getSigType] eq "SIGNAL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc net_of {name registers} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the start database"
  }
  set found [registers_behind $net 12]
  foreach register $registers {
    if {[lsearch -exact $found $register] < 0} {
      error "net $name does not come from $register"
    }
  }
  return $name
}

# the database keeps the netlist's escaped brackets in instance names
proc inst_named {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "instance $name is not in the start database"
  }
  return $inst
}

proc pin_on {instance pin net} {
  set iterm [[inst_named $instance] findITerm $pin]
  set present [$iterm getNet]
  if {$present eq "NULL" || [$present getName] ne $net} {
    error "$instance/$pin is not on net $net"
  }
  return $iterm
}

proc flop_pin_net {flop pin} {
  return [[[[inst_named $flop] findITerm $pin] getNet] getName]
}

# the start's nets, by function
set discard_q_low {}
foreach channel {0 1 2 3} {
  lappend discard_q_low [flop_pin_net "u_status.channel_error\[[expr {5 * $channel + 4}]\]\$_SDFF_PP0_" QN]
}
set discard_next_low [list \
  [net_of _08836_ {u_status.discard_q[0]$_SDFF_PP0_ u_status.channel_error[4]$_SDFF_PP0_}] \
  [net_of _08852_ {u_status.discard_q[1]$_SDFF_PP0_ u_status.channel_error[9]$_SDFF_PP0_}] \
  [net_of _08874_ {u_status.discard_q[2]$_SDFF_PP0_ u_status.channel_error[14]$_SDFF_PP0_}] \
  [net_of _08895_ {u_status.discard_q[3]$_SDFF_PP0_ u_status.channel_error[19]$_SDFF_PP0_}]]
set ctl_high [net_of net210 {u_ctl_clock.ctl_high$_DFF_P_}]
set ctl_low [net_of net209 {u_ctl_clock.ctl_high$_DFF_P_}]
set read_not_status [net_of _06388_ {u_regfile.read_address[0]$_DFFE_PP_ u_regfile.read_address[9]$_DFFE_PP_}]
set status_read_2 [net_of _06551_ {u_status.channel_error[2]$_SDFF_PP0_ u_status.bank_conflict[2]$_SDFF_PP0_}]
set enable_update [net_of _06865_ {u_regfile.write_strobe[0]$_DFFE_PP_ u_regfile.reset_delay[1]$_DFF_P_}]
set logic_reset_n [net_of _06861_ {u_regfile.reset_delay[1]$_DFF_P_}]
set write_data_2_low [flop_pin_net {u_regfile.write_data[2]$_DFFE_PP_} QN]
set port_reset_n [net_of _13469_ {u_regfile.reset_delay[1]$_DFF_P_}]
set irq_raised [net_of _13494_ {u_status.irq_status[1]$_DFFE_PP_ u_regfile.irq_enable[1]$_DFFE_PP_}]
set read_pending [net_of _06287_ {u_regfile.read_pending$_DFF_P_}]
set read_id [net_of _06342_ {u_regfile.read_address[0]$_DFFE_PP_ u_regfile.read_address[9]$_DFFE_PP_}]
set read_irq_enable [net_of _06305_ {u_regfile.read_address[0]$_DFFE_PP_ u_regfile.read_address[9]$_DFFE_PP_}]
set read_irq_status [net_of _06297_ {u_regfile.read_address[0]$_DFFE_PP_ u_regfile.read_address[9]$_DFFE_PP_}]
set read_data_2 [net_of _06316_ {u_status.read_data[2]$_DFFE_PP_}]
set rdata_0_low [net_of _06307_ {u_regfile.axil_rdata[0]$_DFFE_PP_ u_status.read_data[0]$_DFFE_PP_}]
set rdata_1_next [net_of _06314_ {u_regfile.axil_rdata[1]$_DFFE_PP_ u_status.read_data[1]$_DFFE_PP_}]
set rdata_2_next [net_of _06319_ {u_regfile.axil_rdata[2]$_DFFE_PP_ u_status.read_data[2]$_DFFE_PP_}]

# Spare cells are taken from any group, nearest to the cell that each one drives where that is
# placed already, and else to the centre of the pins that it joins. Each cone is placed from its
# register back, so that the weak spare gates drive short wires and the design's own drivers the
# long ones. A spare's inputs are lifted from their tie cells before they are joined.
set used {}
set used_rows {}
proc spare_free {master} {
  global block used
  set free {}
  foreach inst [$block getInsts] {
    if {[string match eco_spare_* [$inst getName]] && [[$inst getMaster] getName] eq $master \
          && [lsearch -exact $used [$inst getName]] < 0} {
      lappend free $inst
    }
  }
  return $free
}

proc inst_centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc nets_centre {nets} {
  global block used
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match eco_spare_* [$inst getName]] && [lsearch -exact $used [$inst getName]] < 0} {
        continue
      }
      lassign [inst_centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "no placed pin on nets $nets"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc take_spare {master nets role {near ""}} {
  global used used_rows block
  if {$near ne ""} {
    lassign [inst_centre [inst_named $near]] x y
  } else {
    lassign [nets_centre $nets] x y
  }
  set best ""
  set best_distance inf
  foreach inst [spare_free $master] {
    lassign [inst_centre $inst] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $master"
  }
  set name [$best getName]
  lappend used $name
  # the spares stage keeps spare cells and their tie nets out of repair
  $best setDoNotTouch 0
  set group [spare_group $best]
  lappend used_rows [list $name $master $group $role]
  foreach iterm [$best getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
      touch [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  return $best
}

# nets whose pins change, routed again
set touched {}
proc touch {name} {
  global touched
  if {[lsearch -exact $touched $name] < 0} {
    lappend touched $name
  }
}

proc net_named {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setDoNotTouch 0
  return $net
}

# One gate of the change on a spare cell, its pins to nets. HIGH is the tie-high cell of the
# spare's own group.
proc place_gate {master connections {near ""} {role logic}} {
  global block
  set inputs {}
  foreach {pin net} $connections {
    if {$net ne "HIGH"} {
      lappend inputs $net
    }
  }
  set inst [take_spare $master $inputs $role $near]
  foreach {pin net} $connections {
    if {$net eq "HIGH"} {
      set net [group_tie_high [spare_group $inst]]
    }
    touch $net
    [$inst findITerm $pin] connect [net_named $net]
  }
  return $inst
}

# a spare's group is in its name; a tie cell's is that of the spares that it holds
proc spare_group {inst} {
  if {[regexp {^eco_spare_(\d+)_} [$inst getName] -> group]} {
    return $group
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[regexp {^eco_spare_(\d+)_} [[$load getInst] getName] -> group]} {
        return $group
      }
    }
  }
  return "-"
}

proc group_tie_high {group} {
  global block used used_rows
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TIEHIx1_ASAP7_75t_R" && [string match eco_spare_tie* [$inst getName]] \
          && [spare_group $inst] eq $group} {
      if {[lsearch -exact $used [$inst getName]] < 0} {
        lappend used [$inst getName]
        lappend used_rows [list [$inst getName] TIEHIx1_ASAP7_75t_R $group logic]
      }
      return [[[$inst findITerm H] getNet] getName]
    }
  }
  error "spare group $group has no tie-high cell"
}

proc move_pin {instance pin from to} {
  touch $from
  touch $to
  set iterm [pin_on $instance $pin $from]
  $iterm disconnect
  $iterm connect [net_named $to]
}

# a spare tie-high cell near the pins that it holds
proc tie_high {pins} {
  global block
  set nets {}
  foreach {instance pin net} $pins {
    lappend nets $net
  }
  set tie [take_spare TIEHIx1_ASAP7_75t_R $nets logic]
  set tie_net [[$tie findITerm H] getNet]
  foreach {instance pin net} $pins {
    move_pin $instance $pin $net [$tie_net getName]
  }
  return [$tie_net getName]
}

# a new register beside the one whose function it extends: its clock leaf net and scan enable,
# and the next place in that register's scan chain
proc place_register {beside d_net q_net} {
  global block
  set flop [inst_named $beside]
  set clock [[[$flop findITerm CLK] getNet] getName]
  set scan_enable [[[$flop findITerm SE] getNet] getName]
  set previous_q [[[$flop findITerm QN] getNet] getName]
  set next_scan ""
  foreach iterm [[$block findNet $previous_q] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next_scan $iterm
    }
  }
  if {$next_scan eq ""} {
    error "$beside drives no scan input"
  }
  set register [place_gate SDFHx1_ASAP7_75t_R [list CLK $clock D $d_net SE $scan_enable SI $previous_q QN $q_net] \
    [$flop getName]]
  touch $previous_q
  touch $q_net
  $next_scan disconnect
  $next_scan connect [net_named $q_net]
  puts "[$register getName] beside $beside, scan chain $beside -> [$register getName] -> [[$next_scan getInst] getName]"
  return $register
}

global_route -start_incremental

# IRQ_STATUS bit 1 leaves DISCARD out, at the interrupt's edge and in the read value
tie_high [list _21708_ B [lindex $discard_next_low 0] _21707_ C [lindex $discard_next_low 1] \
  _21711_ B [lindex $discard_next_low 2] _21710_ C [lindex $discard_next_low 3]]
tie_high [list _15452_ A [lindex $discard_q_low 0] _15455_ B [lindex $discard_q_low 1] \
  _15454_ C [lindex $discard_q_low 2] _15456_ D [lindex $discard_q_low 3]]

# IRQ_STATUS bit 2, taken at the falling ctl_clk edge like bits 0 and 1
set register [place_register {u_status.irq_status[1]$_DFFE_PP_} eco_irq_discard_d eco_irq_discard_n]
set gate [place_gate AOI22xp5_ASAP7_75t_R [list A1 $ctl_high A2 eco_discard_next_none B1 $ctl_low \
  B2 eco_irq_discard_n Y eco_irq_discard_d] [$register getName]]
set gate [place_gate NOR2xp33_ASAP7_75t_R [list A eco_discard_next_01 B eco_discard_next_23 Y eco_discard_next_none] \
  [$gate getName]]
place_gate NAND2xp5_ASAP7_75t_R [list A [lindex $discard_next_low 0] B [lindex $discard_next_low 1] \
  Y eco_discard_next_01] [$gate getName]
place_gate NAND2xp5_ASAP7_75t_R [list A [lindex $discard_next_low 2] B [lindex $discard_next_low 3] \
  Y eco_discard_next_23] [$gate getName]

# DISCARD in the status read value of IRQ_STATUS
move_pin _15520_ A1 _06552_ eco_status_read_2
set gate [place_gate OAI21xp5_ASAP7_75t_R [list A1 $read_not_status A2 eco_discard_none B $status_read_2 \
  Y eco_status_read_2] _15520_]
set gate [place_gate NOR2xp33_ASAP7_75t_R [list A eco_discard_01 B eco_discard_23 Y eco_discard_none] [$gate getName]]
place_gate NAND2xp5_ASAP7_75t_R [list A [lindex $discard_q_low 0] B [lindex $discard_q_low 1] Y eco_discard_01] \
  [$gate getName]
place_gate NAND2xp5_ASAP7_75t_R [list A [lindex $discard_q_low 2] B [lindex $discard_q_low 3] Y eco_discard_23] \
  [$gate getName]

# IRQ_ENABLE bit 2, loaded and cleared with bits 0 and 1
set register [place_register {u_regfile.irq_enable[1]$_DFFE_PP_} eco_irq_enable_d eco_irq_enable_n]
set gate [place_gate OAI22xp5_ASAP7_75t_R [list A1 eco_enable_load_n A2 $write_data_2_low B1 $enable_update \
  B2 eco_irq_enable_n Y eco_irq_enable_d] [$register getName]]
place_gate NAND2xp5_ASAP7_75t_R [list A $enable_update B $logic_reset_n Y eco_enable_load_n] [$gate getName]

# ctl_irq also rises for DISCARD where it is enabled
move_pin hold5927 A $irq_raised eco_irq_d
set gate [place_gate INVx1_ASAP7_75t_R [list A eco_irq_n Y eco_irq_d] hold5927]
set gate [place_gate AOI21xp5_ASAP7_75t_R [list A1 eco_irq_discard_raised A2 $port_reset_n B $irq_raised Y eco_irq_n] \
  [$gate getName]]
place_gate NOR2xp33_ASAP7_75t_R [list A eco_irq_enable_n B eco_irq_discard_n Y eco_irq_discard_raised] [$gate getName]

# ID 0x4D425202: bit 0 falls and bit 1 rises at word 0
move_pin hold5949 A _06308_ eco_rdata_0
place_gate AOI21xp5_ASAP7_75t_R [list A1 $read_pending A2 $read_id B $rdata_0_low Y eco_rdata_0] hold5949
move_pin hold5944 A $rdata_1_next eco_rdata_1
place_gate AO22x1_ASAP7_75t_R [list A1 $read_pending A2 $read_id B1 $rdata_1_next B2 HIGH Y eco_rdata_1] hold5944

# read bit 2: IRQ_ENABLE bit 2 and IRQ_STATUS bit 2
move_pin hold5948 A $rdata_2_next eco_rdata_2
set gate [place_gate INVx1_ASAP7_75t_R [list A eco_rdata_2_n Y eco_rdata_2] hold5948]
set gate [place_gate AOI21xp5_ASAP7_75t_R [list A1 $read_pending A2 eco_read_2 B $rdata_2_next Y eco_rdata_2_n] \
  [$gate getName]]
set gate [place_gate AO22x1_ASAP7_75t_R [list A1 $read_irq_enable A2 eco_irq_enable B1 $read_irq_status \
  B2 $read_data_2 Y eco_read_2] [$gate getName]]
place_gate INVx1_ASAP7_75t_R [list A eco_irq_enable_n Y eco_irq_enable] [$gate getName]

# only the changed nets are routed again
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "change: [llength $used] spare cells used, [llength $touched] nets routed again"
global_route -end_incremental
route_detail $reports/7_change_drc.rpt
check_antennas -report_file $reports/7_change_antenna.txt
check_placement

save_stage 6_eco final.def
write_verilog $build/final.v

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage 7_change
report_clock_trees 7_change
report_cell_counts $reports/7_change_counts.txt

# the spare cells used, and the changed nets
set out [open $build/spares_used.txt w]
puts $out "# spare cells that the change uses, written by eco/change.tcl"
puts $out [format "%-16s %-24s %5s  %-5s %11s  %s" instance cell group role distance_um joins]
# each with the nearest cell that it is joined to
proc nearest_joined {name} {
  global block used
  set inst [$block findInst $name]
  lassign [inst_centre $inst] x y
  set joins ""
  set best inf
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      set other_name [$other_inst getName]
      if {$other_name eq $name} continue
      set spare [string match eco_spare_* $other_name]
      if {$spare && [lsearch -exact $used $other_name] < 0} continue
      lassign [inst_centre $other_inst] other_x other_y
      # logic of the design first, another spare of the change only where nothing else is joined
      set distance [expr {hypot($other_x - $x, $other_y - $y) + ($spare ? 1e6 : 0)}]
      if {$distance < $best} {
        set best $distance
        set joins $other_name
      }
    }
  }
  return [list [expr {$best >= 1e6 ? $best - 1e6 : $best}] $joins]
}
foreach row $used_rows {
  lassign $row name master group role
  lassign [nearest_joined $name] distance joins
  puts $out [format "%-16s %-24s %5s  %-5s %11.1f  %s" $name $master $group $role $distance $joins]
}
close $out
set out [open $build/changed_nets.txt w]
puts $out "# nets whose pins the change moved, routed again, written by eco/change.tcl"
foreach name [lsort $touched] {
  puts $out $name
}
close $out

# The chain report of scan insertion, with each new register counted in the chain whose scan
# input it is found behind, walking back along the scan path.
proc scan_input_behind {register} {
  global block
  set net [[[inst_named $register] findITerm SI] getNet]
  for {set step 0} {$step < 5000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan path of $register ends at [$net getName] without a driver"
    }
    set next ""
    foreach pin {SI D A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      error "scan path of $register stops at [$driver getName]"
    }
    set net $next
  }
  error "scan path of $register does not reach a port"
}

set added {}
foreach row $used_rows {
  lassign $row name master
  if {$master eq "SDFHx1_ASAP7_75t_R"} {
    dict incr added [scan_input_behind $name]
  }
}
set file [open $::env(START_DIR)/reports/scan_chains.txt]
set chains {}
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
  lassign [regexp -all -inline {\S+} $line] input output flops lockups pairs first last
  if {[dict exists $added $input]} {
    set flops [expr {$flops + [dict get $added $input]}]
  }
  lappend chains [list $input $output $flops $lockups $pairs $first $last]
}
close $file
report_scan_chains $chains $reports/scan_chains.txt
dict for {input count} $added {
  puts "scan chain from $input: $count spare register(s) stitched in"
}

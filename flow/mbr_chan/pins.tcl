# the ports that match, bus bits in index order
proc ports {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

proc lower_half {names} {
  lrange $names 0 [expr {[llength $names] / 2 - 1}]
}

proc upper_half {names} {
  lrange $names [expr {[llength $names] / 2}] end
}

# M6 tracks that the supply straps cover, with two tracks of clearance on each side: at the top
# the straps of its grid run on past the pins in the strip west of the partitions, where one
# track was short of the spacing that a wide strap asks
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strap_bands {}
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend strap_bands [list [expr {[$box yMin] / double($dbu) - 0.128}] [expr {[$box yMax] / double($dbu) + 0.128}]]
      }
    }
  }
}

# Each stretch of edge offers the M4 tracks and the M6 tracks clear of the straps, and its pins
# take evenly spaced ones in order, so that the top can leave every partition on both of its
# east-west layers.
proc place_edge {edge names low high} {
  global dbu strap_bands
  set block [ord::get_db_block]
  set slots {}
  foreach layer {M4 M6} {
    foreach track [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY] {
      set y [expr {double($track) / $dbu}]
      set free [expr {$y >= $low && $y < $high}]
      if {$layer eq "M6"} {
        foreach band $strap_bands {
          if {$y > [lindex $band 0] && $y < [lindex $band 1]} {
            set free 0
          }
        }
      }
      if {$free} {
        lappend slots [list $y $layer]
      }
    }
  }
  set slots [lsort -real -index 0 $slots]
  set x [expr {$edge eq "west" ? 0.0 : [ord::dbu_to_microns [[$block getDieArea] xMax]]}]
  set spread [expr {double([llength $slots]) / [llength $names]}]
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int(($index + 0.5) * $spread)}]] y layer
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# west edge, south to north: transmit half, then receive half, each clock in the middle of its bus
set middle [expr {$height / 2.0}]
set tx_pins [concat [lower_half [ports tx_data*]] tx_clk tx_rst_n tx_valid tx_sof [upper_half [ports tx_data*]]]
set rx_pins [concat [lower_half [ports rx_data*]] rx_clk rx_rst_n rx_valid rx_sof [upper_half [ports rx_data*]]]
place_edge west $tx_pins 0.5 $middle
place_edge west $rx_pins $middle [expr {$height - 0.5}]

# east edge, south to north: return port beside the transmit half, core clock and test in the
# middle, request port beside the receive half
set ret_pins [concat [lower_half [ports ret_rdata*]] ret_valid ret_ready [ports ret_status*] [ports ret_tag*] [upper_half [ports ret_rdata*]]]
set core_pins [concat core_rst_n core_clk scan_clk scan_mode scan_en [ports scan_in*] [ports scan_out*] [ports evt_*]]
set req_pins [concat [lower_half [ports req_wdata*]] req_valid req_ready req_write [ports req_tag*] [ports req_bank*] [ports req_addr*] [upper_half [ports req_wdata*]]]
place_edge east $ret_pins 0.5 [expr {$middle - 1.5}]
place_edge east $core_pins [expr {$middle - 1.5}] [expr {$middle + 1.5}]
place_edge east $req_pins [expr {$middle + 1.5}] [expr {$height - 0.5}]

set placed [concat $tx_pins $rx_pins $ret_pins $core_pins $req_pins]
set signals [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
set missed [lmap port $signals {expr {$port in $placed ? [continue] : $port}}]
if {[llength $missed]} {
  error "pins.tcl: no place for [join $missed]"
}

# pin order as a hand-off view
set order [open $reports/pin_order.txt w]
foreach {edge names} [list west [concat $tx_pins $rx_pins] east [concat $ret_pins $core_pins $req_pins]] {
  foreach name $names {
    set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    puts $order [format "%-5s %-15s %s %8.3f" $edge $name [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
close $order

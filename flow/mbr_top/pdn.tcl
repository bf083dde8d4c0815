add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# own cells: rails on M1 and M2, straps on M5 and M6 as in the partition
# M7 straps join M6 to the M8 mesh and are kept sparse, because M7 also carries the
# north-south bus legs. M8 and M9 carry no signals, so their straps are wide: M9 at the
# kit's 2 um limit, M8 at the 1.7 um that its 1 um spacing for wide straps leaves in a 5.4 um
# pitch. The chiplet's bump map is not given: the bumps are taken on a 40 um grid for each
# net, VDD from (14, 14) and VSS offset by 20 um in both directions, each bump a 16 um pad
# (also assumed) centred on an M9 strap of its own net.
set bump_pitch 40.0
set bump_offset 14.0
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# offsets of upright straps count from the core's west edge, which stands at the strip; the
# straps are kept where they are from the die's edge, clear of the partitions' edges
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
proc from_core {x pitch} {
  global core_x
  expr {fmod($x - $core_x + $pitch, $pitch)}
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [from_core 0.3 5.4]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset [from_core 2.0 10.8]
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$bump_pitch / 2 - 2.0}] -pitch $bump_pitch \
  -offset [from_core $bump_offset $bump_pitch] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the kit's V6 and V8 spacing rules need wider cut pitches than the default arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 straps are their supply pins, reached by the M7 straps above
define_pdn_grid -name partition -macro -cells mbr_chan -voltage_domains CORE -halo 0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# srams: supply pins on M4, under M5 straps of their own at a fifth of the core pitch, because
# each macro draws about as much as 2,000 cells
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# bump points on the L, for the static drop analysis
set bumps [open $reports/bumps.txt w]
puts $bumps "net x_um y_um"
foreach net {VDD VSS} first [list $bump_offset [expr {$bump_offset + $bump_pitch / 2}]] {
  for {set x $first} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
      if {$x >= $notch_x && $y <= $notch_y} continue
      puts $bumps [format "%s %.3f %.3f" $net $x $y]
    }
  }
}
close $bumps

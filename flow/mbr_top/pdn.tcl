add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# own cells: rails on M1 and M2, straps on M5 and M6 as in the partition
# M7 straps join M6 to the M8 mesh and are kept sparse, because M7 also carries the
# north-south bus legs. M8 and M9 carry no signals and form a mesh of their own, sized for the
# SRAMs' current in the Floorplan chapter (section Power grid and IR drop) and not for a bump
# map: M8 at the 1.7 um that its 1 um spacing for wide straps leaves in a 5.4 um pitch, M9 at
# the kit's 2 um limit with 1 um between the nets, so that any 16 um pad lands on two or three
# straps of its own net wherever it falls.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# offsets of upright straps count from the core's west edge; the straps are placed from the
# die's edge
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
proc from_core {x pitch} {
  global core_x
  expr {fmod($x - $core_x + $pitch, $pitch)}
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [from_core 0.3 5.4]
# M6 pairs on the partitions' own phase, which counts from their core's edge 1.08 um in, so that
# in the west strip they keep off the partitions' pins as the partitions' straps do
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset [expr {0.513 + 1.08}]
# one M7 pair stands in the strip west of the partitions, and the others keep 3.5 um and more from
# the partitions' edges, where a pair across an edge met the partitions' own vias closer than
# the V6 spacing
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset [from_core 0.3 10.8]
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset [from_core 1.0 6.0] \
  -starts_with POWER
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
# each macro draws about as much as 2,000 cells. Each also gets M7 straps of its own, at a
# fifth of the core's M7 pitch, from M8 down to the core's M6 straps. Without them the east
# column's macros sat 9 mV below the cells beside them, fed over M6 from the M7 straps on
# either side.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.228 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# bumps of the plan's map, a 40 um grid for each net with VSS moved half a pitch in both
# directions, the two together centred on the die; those over the notch are the sequencer's
set bump_pitch 40.0
set half_pitch [expr {$bump_pitch / 2}]
set bump_x [expr {($width - floor($width / $half_pitch) * $half_pitch) / 2}]
set bump_y [expr {($height - floor($height / $half_pitch) * $half_pitch) / 2}]
set bumps [open $reports/bumps.txt w]
puts $bumps "net x_um y_um"
foreach net {VDD VSS} first_x [list $bump_x [expr {$bump_x + $half_pitch}]] \
  first_y [list $bump_y [expr {$bump_y + $half_pitch}]] {
  for {set x $first_x} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first_y} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
      if {$x >= $notch_x && $y <= $notch_y} continue
      puts $bumps [format "%s %.3f %.3f" $net $x $y]
    }
  }
}
close $bumps

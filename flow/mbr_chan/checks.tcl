set start_db 3_scan.odb
source flow/mbr_chan/setup.tcl

# the cells are not legal yet, so the grid is judged by its own shapes
set faults [concat [check_constraints $modes] [check_macros] [check_supplies {VDD VSS} -floorplanning]]

set out [open $reports/checks.txt w]
puts $out [expr {[llength $faults] ? [join $faults \n] : "constraints, macros and supplies: no fault"}]
close $out
if {[llength $faults]} {
  puts stderr [join $faults \n]
  exit 1
}

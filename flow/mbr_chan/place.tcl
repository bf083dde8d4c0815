set start_db 3_scan.odb
set corners {ss tt ff}
set coupling 1
source flow/mbr_chan/setup.tcl

# lockups and scan output gates stand where the stitch put them
detailed_placement

# port buffers, then slew, load and fanout, scan_en and scan_mode included
estimate_parasitics -placement
buffer_ports
repair_design {*}$repair_design_options
detailed_placement

# setup in both modes, hold is left to the clock tree stage
repair_timing -setup
detailed_placement
check_placement
global_connect

report_stage 3_place
save_stage 3_place 3_place.def

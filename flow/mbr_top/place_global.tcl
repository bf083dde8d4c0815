set start_db 2_floorplan.odb
source flow/mbr_top/setup.tcl

global_placement -timing_driven -density 0.6

save_stage 3_place_global

set start_db 2_floorplan.odb
source flow/mbr_chan/setup.tcl

# A denser placement keeps the FIFO words and their wide buses close, which took about 0.06 mW off
# the full-rate window against 0.68, with less overflow than at 0.92.
global_placement -timing_driven -density 0.80

save_stage 3_place_global

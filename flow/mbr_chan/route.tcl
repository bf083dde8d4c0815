set start_db 4_cts.odb
set corners {ss tt ff}
set coupling 1
source flow/mbr_chan/setup.tcl
estimate_parasitics -placement
read_constraints_on_tree

# global route
# the congestion report is read before detailed routing: a route with overflow stops here
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -verbose -congestion_report_file $reports/5_global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global_route

# repair on global routes
global_route -start_incremental
repair_timing -setup
# RVT delay cells serve hold at about half the area of buffer chains
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5 {*}$repair_hold_options
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_global_route_congestion.rpt

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

save_stage 5_route

set start_db 4_cts.odb
set corners {ss tt ff}
set coupling 1
source flow/mbr_top/setup.tcl
estimate_parasitics -placement
read_constraints_on_tree

# global route
# the congestion report is read before detailed routing: a route with overflow stops here
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose -congestion_report_file $reports/5_global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global_route

# repair on global routes
# Slew and load are mended once more on routed lengths, because nets under case analysis such as
# scan_mode carried no transition at placement and came out slow. Wire length alone is no cause
# here: left to it, the repair buffered 3,866 nets and took 68 ps of setup.
# Hold waits for the ECO stage, on extracted wires and the srams' final clocks: repaired here,
# it took about a thousand delay cells that extraction then showed were not needed.
global_route -start_incremental
repair_design {*}$repair_design_options -max_wire_length 1000
repair_timing -setup
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_global_route_congestion.rpt

# detailed route
route_detail $reports/5_route_drc.rpt
save_stage 5_route


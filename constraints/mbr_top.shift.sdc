# shift mode: the clock muxes pass scan_clk to every domain and every flop shifts
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# the tester holds the functional clocks low while scan_clk shifts; the partitions take them
# raw and mux them inside
set_case_analysis 0 [get_ports {core_clk rx_clk* tx_clk*}]
# the tester holds every reset inactive while scan_clk shifts, and scan_mode holds the
# synchronizers' outputs inactive as well
set_case_analysis 1 [get_ports {core_rst_n ctl_rst_n rx_rst_n* tx_rst_n*}]

# scan_clk reaches every domain through the clock muxes, the partitions' own included
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# the register file's clock root passes scan_clk on to ctl_clk_out
create_generated_clock -name ctl_clk_out -source [get_ports scan_clk] -divide_by 1 [get_ports ctl_clk_out]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The sram has a typical view only. Its slow and fast views are that view scaled by the kit's own spread
# between corners (BUFx4_ASAP7_75t_R's delay tables against typical: slow 1.26 to 1.59, fast 0.68 to 0.78), delays by
# the middle of it and setup and hold checks by its top and 10% more. This derate of 12% covers both ends of the
# spread, and the 10% that a typical-only view carries at the typical corner.
set_timing_derate -cell_delay -early 0.88 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.12 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# tester
set data_inputs [get_ports {rx_valid* rx_sof* rx_data* arr_rvalid arr_rdata* axil_awvalid axil_awaddr*
  axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready scan_in*}]
set data_outputs [get_ports {tx_valid* tx_sof* tx_data* arr_cmd_* arr_wvalid arr_wdata* axil_awready
  axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp* ctl_irq scan_out*}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

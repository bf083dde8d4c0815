# functional mode: the clock muxes pass the functional clocks and the flops ignore scan
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# the tester holds scan_clk low in functional mode
set_case_analysis 0 [get_ports scan_clk]
# each partition gates its scan outputs with scan_mode, which its timing view cannot show
set_case_analysis 0 [get_pins u_chan*/scan_out*]

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]

# ctl_clk is defined on the buffer after the divider register, because a clock on the
# register's own output stops the tree builder; it is forwarded on ctl_clk_out
create_generated_clock -name ctl_clk -source [get_ports core_clk] -divide_by 2 [get_pins *u_ctl_root/Y]
create_generated_clock -name ctl_clk_out -source [get_pins *u_ctl_root/Y] -divide_by 1 [get_ports ctl_clk_out]

# phy clocks pass straight to the partitions
foreach channel {0 1 2 3} {
  create_clock -name rx_clk$channel -period 1000 [get_ports rx_clk$channel]
  create_clock -name tx_clk$channel -period 1000 [get_ports tx_clk$channel]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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
set_load 3.0 [get_ports {tx_valid* tx_sof* tx_data* arr_cmd_* arr_wvalid arr_wdata*}]
set_load 10.0 [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata*
  axil_rresp* ctl_irq ctl_clk_out}]
set_load 5.0 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# phy
foreach channel {0 1 2 3} {
  set outside [at_mean_arrival rx_clk$channel]
  set rx_inputs [get_ports [list rx_valid$channel rx_sof$channel rx_data$channel*]]
  set_input_delay {*}$outside -max 350 $rx_inputs
  set_input_delay {*}$outside -min 0 $rx_inputs

  set outside [at_mean_arrival tx_clk$channel]
  set tx_outputs [get_ports [list tx_valid$channel tx_sof$channel tx_data$channel*]]
  set_output_delay {*}$outside -max 350 $tx_outputs
  set_output_delay {*}$outside -min 0 $tx_outputs
}

# array sequencer
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 [get_ports {arr_rvalid arr_rdata*}]
set_input_delay {*}$outside -min 0 [get_ports {arr_rvalid arr_rdata*}]
set_output_delay {*}$outside -max 400 [get_ports {arr_cmd_* arr_wvalid arr_wdata*}]
set_output_delay {*}$outside -min 0 [get_ports {arr_cmd_* arr_wvalid arr_wdata*}]

# manager, against ctl_clk at the registers
set manager_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready
  axil_arvalid axil_araddr* axil_rready}]
set manager_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid
  axil_rdata* axil_rresp* ctl_irq}]
set outside [at_mean_arrival ctl_clk]
set_input_delay {*}$outside -max 1100 $manager_inputs
set_input_delay {*}$outside -min 0 $manager_inputs
set_output_delay {*}$outside -max 1100 $manager_outputs
set_output_delay {*}$outside -min 0 $manager_outputs

# the manager launches and samples on ctl_clk_out, so the same budgets are checked a
# second time from that clock's edge at the port
set_input_delay -clock ctl_clk_out -max 1100 -add_delay $manager_inputs
set_input_delay -clock ctl_clk_out -min 0 -add_delay $manager_inputs
set_output_delay -clock ctl_clk_out -max 1100 -add_delay $manager_outputs
set_output_delay -clock ctl_clk_out -min 0 -add_delay $manager_outputs

# each reset enters every domain through a two-flop synchronizer of that domain, so it is
# bounded to one period instead of being timed to a clock
set reset_inputs [get_ports {core_rst_n ctl_rst_n rx_rst_n* tx_rst_n*}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# scan
# scan_in only reaches scan data pins, which scan_en holds off in this mode, so the tester
# holds it low
set_case_analysis 0 [get_ports scan_in*]

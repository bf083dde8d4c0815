# times in ps, capacitance in fF

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk -period 1000 [get_ports rx_clk]
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: the clock muxes pass the functional clocks, the clock gates and flops ignore scan
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports {tx_valid tx_sof tx_data[*]}]
set_load 5 [get_ports {req_valid req_write req_tag[*] req_bank[*] req_addr[*] req_wdata[*] ret_ready evt_*}]

source /opt/signoff/sdc.tcl

# phy receive and transmit
# The phy pins are the top's own ports, where the phy's clock and data meet, so these budgets
# count from the clock at the pin and not from the registers' mean arrival. The partition then
# carries the delay of its own tree on these paths, which the top cannot see inside its view.
set_input_delay -clock rx_clk -max 350 [get_ports {rx_valid rx_sof rx_data[*]}]
set_input_delay -clock rx_clk -min 0 [get_ports {rx_valid rx_sof rx_data[*]}]
set_output_delay -clock tx_clk -max 350 [get_ports {tx_valid tx_sof tx_data[*]}]
set_output_delay -clock tx_clk -min 0 [get_ports {tx_valid tx_sof tx_data[*]}]

# core side, registered on both sides of the boundary; every scan chain starts on core_clk
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {req_ready ret_valid ret_status[*] ret_tag[*] ret_rdata[*] scan_in[*]}]
set core_outputs [get_ports {req_valid req_write req_tag[*] req_bank[*] req_addr[*] req_wdata[*] ret_ready evt_*}]
set_input_delay {*}$core_outside -max 500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# resets
# each reset only reaches the two-flop reset synchronizers of its domains, so it is bounded
# to one period instead of being timed to a clock; the input delays give the synchronizers'
# data pins a launching clock, rx_rst_n at the budget of the other PHY inputs
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock rx_clk -max 350 [get_ports rx_rst_n]
set_input_delay -clock rx_clk -min 0 [get_ports rx_rst_n]
set_input_delay -clock tx_clk 0 [get_ports tx_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n tx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n tx_rst_n}]

# clock domain crossings
# rx_clk, tx_clk and core_clk are asynchronous and cross only through Gray pointer synchronizers
# and FIFO words held stable until their pointer is seen, so each crossing is bounded to one
# period, which keeps the pointer bits within one sample of each other
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

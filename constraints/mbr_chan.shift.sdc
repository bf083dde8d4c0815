# times in ps, capacitance in fF

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: the clock muxes pass scan_clk to every domain and every flop shifts
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports {tx_valid tx_sof tx_data[*]}]
set_load 5 [get_ports {req_valid req_write req_tag[*] req_bank[*] req_addr[*] req_wdata[*] ret_ready evt_* scan_out[*]}]

source /opt/signoff/sdc.tcl

# ports, all on scan_clk
set shift_outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports {rx_valid rx_sof rx_data[*] req_ready ret_valid ret_status[*] ret_tag[*] ret_rdata[*] scan_in[*]}]
set shift_outputs [all_outputs]
set_input_delay {*}$shift_outside -max 4000 $shift_inputs
set_input_delay {*}$shift_outside -min 0 $shift_inputs
set_output_delay {*}$shift_outside -max 4000 $shift_outputs
set_output_delay {*}$shift_outside -min 0 $shift_outputs

# the tester holds every reset inactive while scan_clk shifts, and scan_mode holds the
# synchronizers' outputs inactive as well
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n tx_rst_n}]

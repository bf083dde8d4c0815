# The chip is timed on the top's timing model and the black boxes' budgets. The model already
# holds the top's derated delays and the budgets are limits, so nothing here is derated.

# phy reference clocks
# Each PHY launches rx_clk, tx_clk and its rx data from its reference pin through an output
# driver in its library, so its reference edge stands for the ideal rx_clk and tx_clk edge at
# the top's pins, from which the top's constraints count the PHY budgets.
foreach channel {0 1 2 3} {
  create_clock -name ref_clk$channel -period 1000 [get_ports ref_clk$channel]
}

# core_clk
# An ideal edge at the pins of the top and the sequencer, as in the top's model and in the
# arrivals that the sequencer's arcs carry.
create_clock -name core_clk -period 1000 [get_ports core_clk]

set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode
set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]

# variation on the top's model
# The model's setup and hold arcs carry the top's derates, but its clock-to-output arcs are
# written without them (a partition model written at 0.5 and 2.0 had the same output arcs), so
# these are derated here as the top derates its partitions' models. The budgets stay exact.
set_timing_derate -cell_delay -early 0.95 [get_cells u_top]
set_timing_derate -cell_delay -late 1.05 [get_cells u_top]

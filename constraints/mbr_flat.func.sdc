# functional mode of the top with the four partitions read flat; times in ps

# the top's own constraints and port budgets
source constraints/mbr_flat.top.sdc
read_top_constraints constraints/mbr_top.func.sdc

# clock domain crossings inside each partition
# rx_clkN, tx_clkN and core_clk are asynchronous and cross only through the partition's Gray
# pointer synchronizers and the FIFO words that those pointers cover, so each crossing is bounded
# to one period as the partition's own constraints bound it for one channel
foreach channel {0 1 2 3} {
  set rx_clock [get_clocks rx_clk$channel]
  set tx_clock [get_clocks tx_clk$channel]
  set_max_delay 1000 -ignore_clock_latency -from $rx_clock -to [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $rx_clock
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $tx_clock
  set_max_delay 1000 -ignore_clock_latency -from $tx_clock -to [get_clocks core_clk]
  set_false_path -hold -from $rx_clock -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to $rx_clock
  set_false_path -hold -from [get_clocks core_clk] -to $tx_clock
  set_false_path -hold -from $tx_clock -to [get_clocks core_clk]
}

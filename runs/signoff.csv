name,figure,value
mbr_chan,bench_access_rate_pct,100
mbr_chan,bench_cycles,2730
mbr_chan,bench_read_latency_cycles,30
mbr_chan,cell_area_um2,2871.94
mbr_chan,core_area_um2,4529.01
mbr_chan,die_area_um2,4844.64
mbr_chan,excepted_endpoints,596
mbr_chan,exceptions,16
mbr_chan,hold_slack_ns,0.011932
mbr_chan,max_delays_ns,1
mbr_chan,period_ns,1
mbr_chan,power_mw,4.29504
mbr_chan,setup_slack_ns,0.189152
mbr_chan,synth_cells,11159
mbr_chan,timed_endpoints,23171
mbr_chan,wire_length_um,104607

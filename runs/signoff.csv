name,figure,value
mbr_chan,bench_access_rate_pct,100
mbr_chan,bench_cycles,2738
mbr_chan,bench_read_latency_cycles,30
mbr_chan,cell_area_um2,2961.91
mbr_chan,core_area_um2,4527.61
mbr_chan,die_area_um2,4849.24
mbr_chan,excepted_endpoints,574
mbr_chan,exceptions,15
mbr_chan,hold_slack_ns,0.008038
mbr_chan,max_delays_ns,1
mbr_chan,period_ns,1
mbr_chan,power_mw,4.5233
mbr_chan,setup_slack_ns,0.105008
mbr_chan,synth_cells,11962
mbr_chan,timed_endpoints,23182
mbr_chan,wire_length_um,98927.8
mbr_top,bench_access_rate_pct,100
mbr_top,bench_cycles,2738
mbr_top,bench_read_latency_cycles,30
mbr_top,cell_area_um2,2486.28
mbr_top,core_area_um2,53315.8
mbr_top,die_area_um2,53315.8
mbr_top,excepted_endpoints,36
mbr_top,exceptions,11
mbr_top,hold_slack_ns,0.015195
mbr_top,max_delays_ns,1
mbr_top,period_ns,1
mbr_top,power_mw,72.0542
mbr_top,setup_slack_ns,0.155083
mbr_top,synth_cells,12575
mbr_top,timed_endpoints,18905
mbr_top,wire_length_um,289746
mbr_top-eco,bench_access_rate_pct,100
mbr_top-eco,bench_cycles,2738
mbr_top-eco,bench_read_latency_cycles,30
mbr_top-eco,cell_area_um2,2430.03
mbr_top-eco,core_area_um2,53315.8
mbr_top-eco,die_area_um2,53315.8
mbr_top-eco,excepted_endpoints,40
mbr_top-eco,exceptions,11
mbr_top-eco,hold_slack_ns,0.015838
mbr_top-eco,max_delays_ns,1
mbr_top-eco,period_ns,1
mbr_top-eco,power_mw,94.0015
mbr_top-eco,setup_slack_ns,0.146934
mbr_top-eco,synth_cells,12209
mbr_top-eco,timed_endpoints,18795
mbr_top-eco,wire_length_um,296372

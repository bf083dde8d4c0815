run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,hold_buffer_area_um2,hold_buffer_pct,note
001,2026-12-22,2abe4c1,mbr_chan,synthesis,,,,,,2220.9,11154,,,RX_FIFO_DEPTH trial 8/10/12/14; 14 chosen
002,2026-12-22,2abe4c1,mbr_chan,placement,169.3,0.0,2.8,,,2766,,0,0,SS setup core_clk; hold worst at FF with ideal clocks

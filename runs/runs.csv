run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,hold_buffer_area_um2,hold_buffer_pct,note
001,2026-12-22,2abe4c1,mbr_chan,synthesis,,,,,,2220.9,11154,,,RX_FIFO_DEPTH trial 8/10/12/14; 14 chosen
002,2026-12-22,2abe4c1,mbr_chan,placement,169.3,0.0,2.8,,,2766,,0,0,SS setup core_clk; hold worst at FF with ideal clocks
004,2026-12-23,1425f1b,mbr_top,placement,172.2,0.0,1.5,0,,2555.5,12115,9.8,0.38,SS setup core_clk with ideal clocks; 96 SRAM input delay cells; partition from its placed views

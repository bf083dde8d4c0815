run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,hold_buffer_area_um2,hold_buffer_pct,note
001,2026-12-22,2abe4c1,mbr_chan,synthesis,,,,,,2220.9,11154,,,RX_FIFO_DEPTH trial 8/10/12/14; 14 chosen
002,2026-12-22,2abe4c1,mbr_chan,placement,169.3,0.0,2.8,,,2766,,0,0,SS setup core_clk; hold worst at FF with ideal clocks
004,2026-12-23,1425f1b,mbr_top,placement,172.2,0.0,1.5,0,,2555.5,12115,9.8,0.38,SS setup core_clk with ideal clocks; 96 SRAM input delay cells; partition from its placed views
010,2026-12-23,d6c48f8 with the flow uncommitted,mbr_chan,signoff,181.6,0.0,4.6,0,0,3015.2,15325,183.5,6.09,first route and whole sign-off: FAIL on gatesim (test=errors from seed3) and record; 25 passed
011,2026-12-23,d6c48f8 with the flow uncommitted,mbr_chan,route,184.8,0.0,3.0,0,0,3040.1,16316,,,clock gates held to RVT: 1959 hold misses after the tree; rejected; flow figures
012,2026-12-23,d6c48f8 with the flow uncommitted,mbr_chan,route,181.3,0.0,8.6,0,0,2972.5,15240,142.8,4.80,HB delay cells for hold and a second hold repair on extracted wires; slack electrical clocks routing PASS
013,2026-12-23,d6c48f8 with the flow uncommitted,mbr_chan,signoff,181.3,0.0,8.6,0,0,2972.5,15240,142.8,4.80,whole sign-off PASS on the layout of 012; figures recorded (replaced by 014)
014,2026-12-23,3c6b991,mbr_chan,signoff,189.2,0.0,11.9,0,0,2871.9,13593,49.1,1.71,scan chains grouped by clock gate; whole sign-off PASS; figures recorded
015,2026-12-23,next after 3c6b991 (views without scan arcs),mbr_top,placement,60.2,0.0,-0.1,,,,,,,SS setup core_clk with ideal top clocks on the routed partition views (their clock latency now counted)

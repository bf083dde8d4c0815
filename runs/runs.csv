run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,hold_buffer_area_um2,hold_buffer_pct,power_mw,note
001,2026-12-22,2abe4c1,mbr_chan,synthesis,,,,,,2220.9,11154,,,,RX_FIFO_DEPTH trial 8/10/12/14; 14 chosen
002,2026-12-22,2abe4c1,mbr_chan,placement,169.3,0.0,2.8,,,2766,,0,0,,SS setup core_clk; hold worst at FF with ideal clocks
004,2026-12-23,1425f1b,mbr_top,placement,172.2,0.0,1.5,0,,2555.5,12115,9.8,0.38,,SS setup core_clk with ideal clocks; 96 SRAM input delay cells; partition from its placed views
010,2026-12-23,d6c48f8 with the flow uncommitted,mbr_chan,signoff,181.6,0.0,4.6,0,0,3015.2,15325,183.5,6.09,,first route and whole sign-off: FAIL on gatesim (test=errors from seed3) and record; 25 passed
011,2026-12-23,d6c48f8 with the flow uncommitted,mbr_chan,route,184.8,0.0,3.0,0,0,3040.1,16316,,,,clock gates held to RVT: 1959 hold misses after the tree; rejected; flow figures
012,2026-12-23,d6c48f8 with the flow uncommitted,mbr_chan,route,181.3,0.0,8.6,0,0,2972.5,15240,142.8,4.80,,HB delay cells for hold and a second hold repair on extracted wires; slack electrical clocks routing PASS
013,2026-12-23,d6c48f8 with the flow uncommitted,mbr_chan,signoff,181.3,0.0,8.6,0,0,2972.5,15240,142.8,4.80,,whole sign-off PASS on the layout of 012; figures recorded (replaced by 014)
014,2026-12-23,3c6b991,mbr_chan,signoff,189.2,0.0,11.9,0,0,2871.9,13593,49.1,1.71,,scan chains grouped by clock gate; whole sign-off PASS; figures recorded
015,2026-12-23,next after 3c6b991 (views without scan arcs),mbr_top,placement,60.2,0.0,-0.1,,,,,,,,SS setup core_clk with ideal top clocks on the routed partition views (their clock latency now counted)
016,2026-12-23,c66bc81,mbr_chan,signoff,157.8,0.0,11.8,0,0,2933.1,14148,,,,PHY budgets at the pin; M6 strap pitch 5.376 um; whole sign-off PASS
017,2026-12-23,2f86c85,mbr_top,cts,67.1,0.0,12.3,,,,19927,97.4,3.7,,trees levelled by hand; partition spine; SRAM clock buffers; flow figures at SS/FF on estimated wires
018,2026-12-23,2f86c85,mbr_top,route,113.8,0.0,12.8,0,0,,20744,38.3,,,detailed route to no violation after five layouts; flow figures
019,2026-12-23,2f86c85 with the flow uncommitted,mbr_top,signoff,38.4,0.0,11.9,0,0,2696.9,,,,,first whole sign-off FAIL: gatesim structure crossings ir drc parasitics electrical constrained levels; 20 passed
020,2026-12-23,5c35ba8 with the flow uncommitted,mbr_top,signoff,55.2,0.0,11.8,0,0,3055.2,25646,,,,FAIL: crossings ir electrical; 26 passed
021,2026-12-23,5c35ba8 with the flow uncommitted,mbr_top,signoff,67.9,0.0,12.3,0,0,3050.0,25552,,,,FAIL: ir (VDD 2.80%) electrical (port buffers); 27 passed
022,2026-12-23,5c35ba8 with the flow uncommitted,mbr_chan,signoff,,,,0,0,2932.1,14096,19.8,,,pin clearance in microns; FAIL clocks: 73 ps clock slew at TT on a gated clock behind a BUFx4
023,2026-12-23,5c35ba8 with the flow uncommitted,mbr_top,signoff,69.6,0.0,11.6,0,0,3036.1,25510,,,,port buffers and 25 um bumps: IR 1.497%; FAIL drc (69 V5 at the partitions' west edges) levels; 27 passed
024,2026-12-23,8f4e0c2,mbr_chan,signoff,157.1,0.0,11.6,0,0,2933.1,14065,109.3,3.73,,BUFx12 on gated clocks without a tree; whole sign-off PASS; figures recorded
025,2026-12-23,ab07575,mbr_top,signoff,24.2,0.0,12.4,0,0,2997.7,24709,,,,partition edge vias in the abstract; FAIL drc (one V5 at a partition's south edge); 28 passed
026,2026-12-23,5f43e0b,mbr_top,signoff,24.2,0.0,12.4,0,0,2997.7,24709,183.6,6.12,,whole sign-off PASS (29 checks) with the partition of run 024; IR 1.497%; flat timing and project checks pass; figures recorded
027,2026-12-23,3bf966e,mbr_chan,signoff,157.0,0.0,11.6,0,0,2934.5,14097,,,,ECO stage of its own after routing; whole sign-off PASS (28 checks); IR 0.092%
028,2026-12-23,3bf966e,mbr_top,signoff,75.4,0.0,12.6,0,0,2399.3,17720,,,,placer keeps no repair buffers and noise cures off: 4536 buffers and delay cells routed (12115 in run 026); FAIL levels (partition run 027 still running) and record (figures moved); 28 passed
029,2026-12-23,a775520,mbr_top,ir sweep,,,,,,,,,,,bump map moved along the columns over one pitch: VDD 1.35 to 1.70% (share 1.75%); 40 um map per net 2.92% VDD (not judged)
030,2026-12-23,a775520,both,drc draws,,,,,0,,,,,,partition 55 of 55 windows over 4 draws; top at least 224 of 572 over 5 draws; no judged marker
031,2026-12-23,db63005,both,bench,,,,,,,,,,,top mutants 30/30 and 18/20 (92 and 97 proved equivalent); partition 30/30 and 20/20; faults 3 of 3 caught
032,2026-12-23,4d5d7ea,both,signoff,62.7,0.0,12.0,0,0,2409.4,18131,,7.88,,make signoff from an empty build folder: SIGNOFF PASS at both levels (partition 28 checks; top 29); every project check passes; partition setup +157.0 hold +11.6
033,2026-12-23,4d5d7ea,mbr_top,drc draws,,,,,0,,,,,,two further draws on the layout of run 032: at least 184 of 572 windows judged over three draws; no judged marker
034,2026-12-23,2cc3f8e,both,release,62.7,0.0,12.0,0,0,2409.4,18131,,7.88,,make release on a clean clone (53 min): SIGNOFF PASS under --release at both levels (partition 28 checks; top 29); make handoff and handoff-check pass (boundary slacks within 1.9 ps of the top own); layouts as run 032
034,2026-12-23,2cc3f8e,mbr_chan,release,157.0,0.0,11.6,0,0,2934.5,14097,112.2,3.82,,per-level row added later: hold-buffer area and share of the final layout from make check-cells of this build (the layouts of run 032; excerpt 032-cell_shares)
034,2026-12-23,2cc3f8e,mbr_top,release,62.7,0.0,12.0,0,0,2409.4,18131,189.7,7.88,,per-level row added later: hold-buffer area and share of the final layout from make check-cells of this build (the layouts of run 032; excerpt 032-cell_shares)
035,2026-12-23,ae1fce2,mbr_top,drc draws,,,,,0,,,,,,twelve further draws (seeds 3 to 14) on the release layout: at least 329 of 572 windows judged over fifteen draws; no judged marker
036,2026-12-23,916d39f,mbr_chan,crosstalk check,55.3,,-3.1,,,,,,,,make check-xtalk on the release 1.0 layouts (2cc3f8e): setup SS and worst hold with the layout tool's coupling terms (plain +156.5 and +11.6); hold FF fails
036,2026-12-23,916d39f,mbr_top,crosstalk check,-101.3,,-0.2,,,,,,,,make check-xtalk on the release 1.0 layouts: the top on the partition's views with coupling (plain +96.6 and +12.0); setup SS and hold FF fail
036,2026-12-23,916d39f,flat,crosstalk check,-190.1,,-14.5,,,,,,,,make check-xtalk on the release 1.0 layouts: the hierarchy read flat with coupling (plain +96.6 and +11.6); setup SS and hold SS and FF fail
037,2026-12-23,05e12be,mbr_chan,development,119.0,0.0,10.7,0,,2948.5,14119,106.9,3.62,,build F: flow with coupling-aware repairs (record 037); signoff --only slack electrical pass; make check-xtalk partition setup SS +41.8 hold FF +3.3 with coupling
037,2026-12-23,05e12be,mbr_top,development,103.3,0.0,14.0,0,,2395.3,17427,150.2,6.27,,build F: signoff --only slack electrical pass; check-xtalk top on views setup SS +69.0 hold FF +14.1 with coupling; sram skew 50.1 ps at SS
037,2026-12-23,05e12be,flat,development,103.1,,10.7,,,,,,,,build F: make check-flat plain figures; with coupling (check-xtalk) setup SS +32.8 and hold SS/TT/FF +13.0/+9.1/+1.8
037,2026-12-23,05e12be,mbr_top,development,111.5,0.0,14.9,0,,3073.7,24644,143.3,4.66,,build G: build F with the top's noise cures on (record 037): 7200 more cells; check-xtalk flat setup SS +3.0 (tx_data3); cures kept off
038,2026-12-23,05e12be,mbr_chan,release,119.0,0.0,10.7,0,0,2948.5,14119,106.9,3.62,,make release on a clean clone: SIGNOFF PASS under --release (28 checks passed); check-xtalk with coupling setup SS +41.8 hold SS/TT/FF +19.7/+10.6/+3.3; layouts as build F of run 037
038,2026-12-23,05e12be,mbr_top,release,103.3,0.0,14.0,0,0,2395.3,17427,150.2,6.27,,make release on a clean clone: SIGNOFF PASS under --release (29 checks passed); handoff-check 130 passed (boundary slacks within 1.5 ps); check-xtalk top on views setup SS +69.0 hold FF +14.1
038,2026-12-23,05e12be,flat,release,103.1,,10.7,,,,,,,,make check-flat plain (hold SS/TT/FF +35.4/+22.7/+10.7); check-xtalk with coupling setup SS +32.8 and hold SS/TT/FF +13.0/+9.1/+1.8; 12 of 12 crosstalk verdicts pass
038,2026-12-23,05e12be,mbr_top,drc draws,,,,,0,,,,,,four further draws (seeds 1 to 4) on the release 1.1 layout with the release run own draw: at least 221 of 572 windows judged; no judged marker
039,2026-12-24,63693d4,mbr_top,grid baseline,,,,,,,,,,,run 038 sweep outputs read again (record 039): 40 um map VDD 2.925% at u_ra slice 2; most loaded pad 34.3 mA VDD; highest 2.87 mA/um on M8 and 4.07 on M9; hand estimate about 20 mV against 20.5 measured
040,2026-12-24,a2897ca,mbr_top,development,59.8,0.0,31.2,0,,,,,,,build G1: M9 mesh of 2 um straps every 3 um; ECO-stage core_clk SS setup and hold as release 1.1 within 0.2 ps; six positions of the 40 um map 0.78 to 1.41% without the partitions' power (sign-off counted them at 0 mW)
040,2026-12-24,b80c0f7,mbr_top,development,,,,,,,,,,,mesh and spare cells with the first fixes of record 041: 18 positions of both maps 0.711 to 1.411% VDD and 0.744 to 1.205% VSS with the partitions' power
041,2026-12-24,473ee06,mbr_top,development,146.9,0.0,15.7,0,0,2430.0,17859,148.4,6.22,,spare cells and the three scan-input pads: full sign-off passes every check but record (setup moved from 103.3 to 146.9 ps); hold share 6.10% with the spare cells in
041,2026-12-24,473ee06,flat,development,118.5,,10.7,,,,,,,,check-xtalk 12 of 12 after the three scan-input pads: flat setup SS +13.1 and hold SS/TT/FF +12.2/+9.1/+1.9 with coupling; before the pads flat hold SS -0.4 and FF -0.6 at u_return channel 2 tail[3]/SI
042,2026-12-24,473ee06,mbr_chan,release,119.0,0.0,10.7,0,0,2948.5,14119,106.9,3.62,4.389,make release on a clean clone: SIGNOFF PASS under --release (28 checks passed); layout and figures as release 1.1 (same final.gds); check-xtalk with coupling setup SS +41.8 hold FF +3.3
042,2026-12-24,473ee06,mbr_top,release,146.9,0.0,15.7,0,0,2430.0,17859,148.4,6.22,,make release on a clean clone: SIGNOFF PASS under --release (29 checks passed); hold share without the 506 spare cells (6.10% with them); IR 1.012% on the 40 um map; ir-sweep 100 positions within 1.75% (40 um map up to 1.519% VDD and 1.286% VSS); handoff-check 130 passed (within 2.0 ps)
042,2026-12-24,473ee06,flat,release,118.5,,10.7,,,,,,,,make check-flat plain (hold SS/TT/FF +35.4/+22.7/+10.7); check-xtalk with coupling setup SS +13.1 and hold SS/TT/FF +12.2/+9.1/+1.9; 12 of 12 crosstalk verdicts pass
043,2026-12-24,473ee06,mbr_chan,drc draws,,,,,0,,,,,,seeds 11 to 14 with a full sign-off run on the partition's layout (release 1.1's final.gds): 55 of 55 windows judged; no judged marker
043,2026-12-24,473ee06,mbr_top,drc draws,,,,,0,,,,,,seeds 21 to 23 with the release run's own draw on the release 1.2 layout: at least 208 of 572 windows judged; no judged marker
044,2026-12-24,473ee06,mbr_top,drc draws,,,,,0,,,,,,seeds 24 to 35 with seeds 21 to 23 and the release run's own draw on the release 1.2 layout: at least 353 of 572 windows judged; every window of the 23 spare-cell groups judged; no judged marker
045,2026-12-24,dc0edb4,mbr_chan,metal-only change,119.0,0.0,10.7,,,2948.5,14119,106.9,3.62,,unchanged by the change: release 1.2's partition (release 1.1's final.gds) and its sign-off run of that build
045,2026-12-24,dc0edb4,mbr_top,metal-only change,146.9,0.0,15.8,0,0,2430.0,17859,148.4,6.22,94.0,release 1.3 change on release 1.2's routed top: 24 spare cells joined (none as hold delay); signoff/mbr_top_eco.toml SIGNOFF PASS (30 checks); frozen: 0 cells added/removed/moved/resized and 75 nets rerouted; hold share without the 482 unused spare cells; 8 changed DRC windows all judged with no marker
045,2026-12-24,dc0edb4,flat,metal-only change,118.5,,10.7,,,,,,,,make eco-check-flat plain (hold SS/TT/FF +35.4/+22.7/+10.7); eco-check-xtalk with coupling setup SS +13.1 and hold SS/TT/FF +12.2/+9.1/+1.9; 12 of 12 crosstalk verdicts pass; first placement of the change read setup SS +1.4 with coupling
046,2026-12-24,1aa54e9,mbr_chan,release,119.0,0.0,10.7,0,0,2948.5,14119,106.9,3.62,4.389,make release of release 1.3 on a clean clone: SIGNOFF PASS under --release (28 checks passed; lock passed in a second clone); release 1.1's final.gds
046,2026-12-24,1aa54e9,mbr_top,release,146.9,0.0,15.8,0,0,2430.0,17859,148.4,6.22,94.0,make release of release 1.3 on a clean clone: frozen top's final.gds has release 1.2's checksum; changed top SIGNOFF PASS under --release (30 checks passed; lock passed in a second clone); layout checksums equal run 045's; 8 changed DRC windows judged by the release run's draw and seeds 1 and 2; eco-ir-sweep 100 positions within 1.75%; bump and strap currents as release 1.2; eco-handoff-check 130 passed (within 0.82 ps)
046,2026-12-24,1aa54e9,flat,release,118.5,,10.7,,,,,,,,make eco-check-flat plain (hold SS/TT/FF +35.4/+22.7/+10.7); eco-check-xtalk with coupling setup SS +13.1 and hold SS/TT/FF +12.2/+9.1/+1.9; 12 of 12 crosstalk verdicts pass; no scan input within 3 ps of hold
047,2026-12-24,68bee56,mbr_chan,power baseline,,,,,,,,,,5.098,release 1.3 partition (run 046 checksums) over the full-rate window 256 to 2256 ns; 4.389 mW over the whole run
047,2026-12-24,68bee56,mbr_top,power baseline,,,,,,,,,,97.737,release 1.3 changed top over the window with its partitions at 5.098 mW; 94.001 mW over the whole run
048,2026-12-25,84aade5,mbr_top,SRAM port gates,137.1,0.0,8.3,,,,,127.1,5.29,76.161,"sign-off slack, clocks, electrical, power; 68.584 mW over the whole run; 12 of 12 crosstalk verdicts; release 1.3 partition"
049,2026-12-25,b4b19bc,mbr_top,queue and counter gates,128.5,0.0,15.8,,,,,,,74.210,second working tree; flat setup with coupling -13.5 ps on the RA read address with a 15 ps SRAM clock aim
049,2026-12-25,5681236,mbr_top,SRAM aim 5 ps,132.0,0.0,15.7,,,,,158.6,6.54,74.349,RA read address +10.0 ps flat with coupling; 12 of 12 crosstalk verdicts; 23 spare groups
050,2026-12-25,0332191,mbr_chan,partition power,128.0,0.0,10.9,0,0,2901.2,,116.7,4.02,4.642,SIGNOFF PASS with --record in a second working tree; 3.890 mW over the whole run; 10% goal missed by 0.054 mW
051,2026-12-25,d93d708,mbr_top,first release build,101.1,0.0,15.5,,,2475.7,12299,184.5,7.60,72.527,"clean clone; flat setup with coupling -4.5 ps on the RA read address and hold share 7.60% over 7%; SIGNOFF OPEN on levels; stopped in its release-bar runs"
051,2026-12-25,5e00e38,mbr_chan,release build,128.0,0.0,10.9,,0,2901.2,11161,116.7,4.02,4.642,"clean clone; SIGNOFF OPEN with --record on the power goal alone (pending), FAIL under --release; 3.890 mW over the whole run"
051,2026-12-25,5e00e38,mbr_top,release build,120.7,0.0,15.5,,0,2452.7,12299,158.6,6.59,72.490,"clean clone; SIGNOFF OPEN with --record on levels alone; 64.719 mW over the whole run; flat setup with coupling +9.8 ps"
052,2026-12-25,06d0fef,mbr_top,working tree,115.7,0.0,15.3,,0,2529.6,12558,,,73.049,"repaired RTL and SRAM views; stopped: the partition's flow check failed on five unconstrained reset-synchronizer inputs (CI rehearsal); flat with coupling setup -6.4 ps and hold at FF -6.9 ps"
052,2026-12-25,48495fa,mbr_chan,make signoff,127.7,0.0,7.1,,0,2964.4,11444,137.7,4.65,4.720,"clean clone; SIGNOFF OPEN on the power goal alone; 3.953 mW over the whole run; hold register, RX_FIFO_DEPTH 12, outline 4849.2 um2"
052,2026-12-25,48495fa,mbr_top,make signoff,138.8,0.0,15.8,,0,2478.5,12545,132.6,5.45,72.947,"clean clone; SIGNOFF OPEN on levels alone; 65.085 mW over the whole run; flat hold at FF with coupling -0.6 ps, 11 of 12 crosstalk verdicts"
053,2026-12-26,c7fe77a,mbr_top,make signoff,89.5,0.0,14.9,,0,2674.1,13059,301.1,11.46,73.135,"clean clone, stopped after its project checks; SIGNOFF FAIL on clock slew (63.6 ps at the ctl_clk divider); ctl_clk insertion 493.7 ps, hold share 11.46%, flat with coupling setup -66.4 ps and hold -22.6 ps at SS: BUFx4 repeaters on the core_clk trunk; its partition is run 053's"
053,2026-12-26,3bf8bbc,mbr_chan,make signoff,114.2,0.0,11.8,,0,2918.6,11545,99.9,3.42,4.650,"clean clone; SIGNOFF OPEN on the power goal alone; 3.910 mW over the whole run; the hold register loads from the return register's select"
053,2026-12-26,3bf8bbc,mbr_top,make signoff,161.4,0.0,15.2,,0,2549.1,13059,174.3,6.96,72.705,"clean clone; SIGNOFF OPEN on levels alone; 64.935 mW over the whole run; tree of BUFx8 and BUFx12, an HB1 on each of the 520 receive inputs; flat hold at FF with coupling -2.7 ps inside the partition (word_low), 11 of 12 crosstalk verdicts"
054,2026-12-26,3bf8bbc with record 053's shift-path patch,mbr_chan,partition power,,,,,,,,107.4,3.67,4.657,"working tree; the shift-path ECO alone moves the window from 4.650 to 4.657 mW; hold_rdata's flops 29.4 uW with no clock"
054,2026-12-26,3bf8bbc with the shift-path patch and the buffers held,mbr_top,trial,,,,,,,,198.4,7.89,,"working tree, from the clock-tree stage on record 053's placement that read 10.77%: no port buffer becomes a delay cell; 1,855 hold cells inserted"
054,2026-12-26,working tree (hold register ANDed),mbr_chan,partition power,,,,,,,11826,122.8,4.14,4.604,"working tree; hold_rdata's flops 0.1 uW and 263 AND gates 0.8 uW; clock buffers 0.629 mW"
054,2026-12-26,working tree (hold register ANDed),mbr_top,trial,,,,,,,,194.0,7.79,,"working tree on that partition's views with the buffers held"
054,2026-12-26,3a6024b,mbr_chan,make signoff (stopped),105.0,0.0,8.0,,0,2961.9,11962,117.0,3.95,4.523,"clean clone, stopped during the top's sign-off; SIGNOFF PASS; both registers' inputs ANDed; 59.3% at the floorplan"
054,2026-12-26,working tree of 3a6024b,mbr_top,trial,125.2,0.0,15.3,,,2475.8,12575,135.5,5.58,72.063,"working tree on run 054's partition: flat with coupling setup -50.3 ps at SS on the receive input registers and hold -5.5 ps at FF on u_chan2/u_framer.ret_ready; the other 10 crosstalk verdicts pass"
054,2026-12-26,696c0b8,mbr_chan,make signoff,105.0,0.0,8.0,,0,2961.9,11962,117.0,3.95,4.523,"clean clone; SIGNOFF PASS with --record (28 passed) and with --release (29 passed); 3.794 mW over the whole run; both framer registers' data inputs ANDed with their load condition"
054,2026-12-26,696c0b8,mbr_top,make signoff,155.1,0.0,15.2,,0,2486.3,12575,137.0,5.62,72.054,"clean clone; SIGNOFF PASS with --record (29 passed) and with --release (30 passed); 64.354 mW over the whole run; all 12 crosstalk verdicts pass (flat hold at FF +3.5 ps, setup at SS +37.3 ps); buffers held fixed in hold repair"

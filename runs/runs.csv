run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-port-depth2,2026-12-25,0ffb67e,channel_port,synthesis,14,,,,,1125.7,6304,FIFO_DEPTH 2; slack by the synthesis estimate
synth-port-depth3,2026-12-25,0ffb67e,channel_port,synthesis,3,,,,,1314.0,6903,FIFO_DEPTH 3; slack by the synthesis estimate
synth-port-depth4,2026-12-25,0ffb67e,channel_port,synthesis,9,,,,,1522.6,7814,FIFO_DEPTH 4 (RTL default); slack by the synthesis estimate
synth-port-depth5,2026-12-25,0ffb67e,channel_port,synthesis,4,,,,,1702.5,8584,FIFO_DEPTH 5; slack by the synthesis estimate
synth-port-depth6,2026-12-25,0ffb67e,channel_port,synthesis,4,,,,,1891.0,9105,FIFO_DEPTH 6 (chosen); slack by the synthesis estimate
synth-top,2026-12-25,0ffb67e,honolulu_tme,synthesis,1,,,,,46007.4,40320,port as black box; area and cells include 24 fakerams and 8 port boxes; slack by the synthesis estimate; top RTL with uncommitted edits
place-port-noslew,2026-12-25,8d81f2f,channel_port,placement,14.7,0.0,,,,1875,9124,FIFO_DEPTH 4 netlist of synth-port-depth4; SDC as committed; SS ideal clocks; clk_ch +350.8; utilization 60%; instances include taps
place-top-noslew,2026-12-25,8d81f2f,honolulu_tme,placement,-315.1,-48863.3,,,,76654,77802,netlist of synth-top; SDC as committed; 679 clk_core endpoints fail; fakeram addr_in slew 1265 ps; worst clk_ch +262.9; utilization 40%
place-port-slew,2026-12-25,8d81f2f,channel_port,placement,-16.5,-36.9,,,,1876,9149,as place-port-noslew with set_max_transition 320; 4 clk_core endpoints fail on the core_lost adder; clk_ch +312.0
place-top-slew,2026-12-25,8d81f2f,honolulu_tme,placement,-163.3,-1993.0,,47671,,76900,81161,as place-top-noslew with set_max_transition 320 and fakeram inputs at 227 ps in the flow's Liberty copy; 34 clk_core endpoints fail; no slew violation; worst clk_ch +239.8; overflow from a global route of the placement without a clock tree
place-port-inputreg,2026-12-25,6a05e9d,channel_port,placement,219.7,0.0,,,,2501,11304,RTL of 2969ee5 (input registers; FIFO_DEPTH 6) on a 68.742 x 62.64 um core; clk_ch +373.0; utilization 58.1%; 79% on the old 50.274 um core
place-top-inputreg,2026-12-25,6a05e9d,honolulu_tme,placement,-101.6,-1271.2,,59165,,86168,81103,uncommitted split read mux; 39 clk_core endpoints fail (engine copy to staging; remap init_busy to bank wd_in; tracker stage2 to stage3); worst clk_ch +261.7; overflow from a global route without a clock tree
place-port-store,2026-12-25,1abc500,channel_port,placement,220.0,0.0,,,,2353,10618,core inputs stored in the FIFO entries; 64.908 x 62.64 um core; clk_ch +316.8; utilization 57.9%
place-top-landed,2026-12-25,e4d0ec9,honolulu_tme,placement,-83.1,-1011.2,,,,84138,79224,committed top with the port of place-port-store; 10 endpoints remap init_busy to bank wd_in; 29 engine copy to staging (-43.2); worst clk_ch +257.6
place-top-groups,2026-12-25,391c32c,honolulu_tme,placement,31.7,0.0,,55638,,84696,82821,top RTL with bank input groups and engine landing changes; port of place-port-store; worst clk_ch +271.1; pclk +3464.1; overflow M6 25942 M7 16363 M2 5346 M4 4369 M3 2074 M5 1544 from a global route without a clock tree
place-top-model-rules,2026-12-25,b2d389c,honolulu_tme,placement,-23.5,-53.7,,,,84757,,top RTL with the Murphi models' rules (landing flush; traffic wait after the commit; engine-idle table writes; record load cycle); synthesis 42318 cells; port of place-port-store; 3 clk_core endpoints fail (remap spare to bank addr_in); worst clk_ch +255.6; pclk +3768.7; utilization 44.4%
route-port-first,2026-12-25,244cf2e,channel_port,GDS,194.7,0.0,,101,0,2589,,flow of the working tree before c99ef7b; chains not stitched; hold margin 15 ps; 2002 hold buffers; flow report after routing
route-port-stitched,2026-12-25,e890002,channel_port,GDS,194.7,0.0,,,0,,,flow of the working tree before c99ef7b; chains stitched; hold margin 15 ps; 4495 hold buffers (17% of cell area)
signoff-port-1,2026-12-25,285ed63,channel_port,signoff,22.3,0.0,2.6,5,0,2577,24334,SIGNOFF PASS after the mutant row was removed; 2248 hold buffers (8.4%); utilization 64% final; build/signoff/channel_port
place-top-column,2026-12-25,244cf2e,honolulu_tme,placement,-139.6,-173.0,,108,,,,layout scripts of the working tree; west port column at x 4.896 um so the channel pin buffers stand at the die edge; overflow 56228 before (M6 26284 M7 16637); global route of the placement without a tree
cts-top-bufx,2026-12-25,244cf2e,honolulu_tme,clock tree,22.0,0.0,15.0,12109,,,,layout scripts of the working tree; placed port views; 16064 hold buffers of which about 14000 on channel inputs; overflow from a global route of the tree database
cts-top-hb,2026-12-25,244cf2e,honolulu_tme,clock tree,7.5,0.0,10.0,280,,,,layout scripts of the working tree; HB delay cells freed for repair; hold margin 10 ps; 5305 hold cells
route-top-1,2026-12-25,244cf2e,honolulu_tme,GDS,-86.7,-320.3,7.7,462,0,,,layout scripts of the working tree; routed port views and GDS of 08:17; 4 endpoints fail (scan_in to ports 2 and 3); overflow over the adjusted capacity with free tracks left
route-top-3,2026-12-25,244cf2e,honolulu_tme,GDS,-56.0,-128.7,10.4,357,0,9610,74883,layout scripts of the working tree; staging SRAMs 20 um above port 0; scan input nets on M6-M7 at double width; sign-off setup -54 ps and shift hold -503 ps (scan_clk buffered as data); SRAM clock buffers over slew
route-top-5,2026-12-25,1004307,honolulu_tme,GDS,-50.3,-149.6,10.8,365,0,9631,74341,own scan_clk tree; SRAM clock buffers kept; lost port buffers put back; sign-off slack and electrical: setup -50.2 ps on 4 scan_in endpoints; hold +7.8 ps in every mode; electrical passes; 8406 hold cells (6.6% of area); SLVT 5.5%; flat check: setup -69.8 ps on scan_in[6] at SS; clk_core insertion 506 ps; skew 343 ps with the ports channel flops counted
route-top-6,2026-12-25,0f8cae0,honolulu_tme,GDS,-43.3,-134.1,10.0,566,0,9624,74052,scan input nets at three times the width (tree script of the working tree); sign-off slack and electrical: setup -42.1 ps on 4 scan_in endpoints; hold +7.6 ps in every mode; electrical passes; flat check: setup -56.2 ps on ch3_wd_ready into port 3 (channel budgets counted from the port's registers flat; hold padding of about 270 ps at SS); insertion 516 ps
signoff-top-1,2026-12-25,849f5c4,honolulu_tme,signoff,,,-3.3,,0,,,working tree after 849f5c4; whole run stopped after its findings; FF hold -3.3 ps at staging SRAM wd_in (2 endpoints); IR VDD 2.20% (limit 2%); equiv error on the ports' rewired scan_in pins; slack setup and electrical passed
signoff-top-2,2026-12-25,84466d7,honolulu_tme,signoff,,,,335,0,,,working tree after 84466d7 (strap change of 7108606); route ECO (420 hold buffers); PDN M7 and SRAM M5 doubled; slack and IR pass; 3 pins at 365 ps slew behind ECO hold buffers
signoff-top-3,2026-12-25,d55e054,honolulu_tme,signoff,,,,,0,,,working tree after d55e054 (strap change of 7108606); design repair after the ECO without margin; 2 pins at 326 ps slew
route-top-7,2026-12-25,16f4caa,honolulu_tme,GDS,37.8,0.0,,441,,,,fresh build; port views with clk_ch arcs counted from the mean register arrival (b44acde); hold buffers 1138 after the tree + 2396 after global routing + 270 after detailed routing; flat timing on this layout: func SS setup +46.5 ps and FF hold +5.8 ps; port sign-off failed power (scan_clk pin read against the shift period) and so ir and record; top sign-off stopped during drc after every other check but levels and record had ended: all passed but sdc (scan budget of 0 ns in func mode)
route-port-2,2026-12-25,16802a1,channel_port,GDS,15.0,0.0,,10,,,,port func SDC with scan_clk at the core period; 2176 + 492 hold buffers; overflow is the tracks over the adjusted capacity in the first global route
route-top-8,2026-12-25,067494f,honolulu_tme,GDS,7.9,0.0,,416,,,,scan pins 94.1 ps outside the block in func mode; routed port of route-port-2; hold buffers 1175 + 2467 + 365
signoff-port-2,2026-12-25,067494f,channel_port,signoff,15.2,0.0,5.1,,0,2611,12850,SIGNOFF PASS; 4 threads; power 2.949 mW; utilization 64.7%; build/signoff/channel_port
signoff-top-4,2026-12-25,067494f,honolulu_tme,signoff,35.3,0.0,4.6,,0,9256,69718,--record; 8 threads; failed only sdc and levels on their stale pending rows; power 204.78 mW with the ports at their own run's power
signoff-top-5,2026-12-25,067494f,honolulu_tme,signoff,35.3,0.0,4.6,,0,9256,69718,rows removed; failed levels (the port's GDS merged again after the port's run) and record (power 181.18 mW without the ports)
signoff-port-3,2026-12-25,067494f,channel_port,signoff,15.2,0.0,5.1,,0,2611,12850,SIGNOFF PASS on the GDS as merged again; 8 threads
signoff-top-6,2026-12-25,067494f,honolulu_tme,signoff,35.3,0.0,4.6,,0,9256,69718,SIGNOFF PASS; 8 threads; levels and record pass; power 204.78 mW
route-port-3,2026-12-25,827a66e,channel_port,GDS,15.0,0.0,,10,,,,fresh clone built by make signoff; same stage figures as route-port-2 (2176 + 492 hold buffers)
route-top-9,2026-12-25,827a66e,honolulu_tme,GDS,49.5,0.0,,596,,,,fresh clone built by make signoff; 32 scan chains of 1590 to 1592 flops and 40 lockups; hold buffers 1004 + 2152 + 302
signoff-port-4,2026-12-25,827a66e,channel_port,signoff,15.2,0.0,5.1,,0,2611,12850,SIGNOFF PASS; --record; 8 threads; make signoff in a fresh clone; power 2.949 mW
signoff-top-7,2026-12-25,827a66e,honolulu_tme,signoff,54.7,0.0,4.7,,0,9099,68984,SIGNOFF PASS; --record; 8 threads; make signoff in a fresh clone (87 minutes in all; every own step passed); power 204.8 mW
signoff-port-5,2026-12-26,5195509,channel_port,signoff,15.2,0.0,5.1,,0,2611,12850,SIGNOFF PASS; 8 threads; make signoff in a fresh clone; same figures as signoff-port-4
signoff-top-8,2026-12-26,5195509,honolulu_tme,signoff,54.7,0.0,4.7,,0,9099,68984,SIGNOFF PASS with record compared; 8 threads; make signoff in a fresh clone (97 minutes in all; every own step passed)
route-port-4,2026-12-26,6f57926,channel_port,GDS,15.0,0.0,,10,,,,fresh clone built by make signoff; port flow unchanged; same stage figures as route-port-3
route-top-10,2026-12-26,6f57926,honolulu_tme,GDS,54.2,0.0,,479,,,,fresh clone built by make signoff; three unloaded repeaters removed before detailed placement; hold buffers 1117 + 1932 + 302
signoff-port-6,2026-12-26,6f57926,channel_port,signoff,15.2,0.0,5.1,,0,2611,12850,SIGNOFF PASS; --record; 8 threads; make signoff in a fresh clone; same figures as signoff-port-5
signoff-top-9,2026-12-26,6f57926,honolulu_tme,signoff,53.0,0.0,6.4,,0,9046.6,68541,SIGNOFF PASS; --record; 8 threads; make signoff in a fresh clone (103 minutes in all; every own step passed); power 204.85 mW
route-port-5,2026-12-26,3c91ca7,channel_port,GDS,19.2,0.0,,6,,,,fresh clone built by make signoff; PLACE_DENSITY 0.64; hold buffers 1751 + 176
route-top-11,2026-12-26,3c91ca7,honolulu_tme,GDS,25.3,0.0,,509,,,,fresh clone built by make signoff; route ECO on the extracted wires of each corner with 5 ps; hold buffers 1348 + 2376 + 306
signoff-port-7,2026-12-26,3c91ca7,channel_port,signoff,20.5,0.0,2.2,,0,2550.6,12057,SIGNOFF PASS; --record; 8 threads; make signoff in a fresh clone; release 1.0; power 2.348 mW at SS
signoff-top-10,2026-12-26,3c91ca7,honolulu_tme,signoff,40.6,0.0,2.8,,0,9347.5,69735,SIGNOFF PASS; --record; 8 threads; make signoff in a fresh clone (93 minutes in all; every own step passed); release 1.0; power 195.50 mW at SS
trial-port-budget5,2026-12-26,68d7ce5,channel_port,signoff slack,19.9,0.0,2.3,,,2537.8,11917,release 1.0 flow with core_* -min 5; sign-off slack and electrical only; hold buffers 1609 + 178 = 1787 (150.0 um2)
trial-top-budget5,2026-12-26,68d7ce5,honolulu_tme,signoff slack,25.6,0.0,12.1,,,8933.4,66764,on trial-port-budget5's views; sign-off slack and electrical only; hold buffers 2852 (181.0 um2); flat setup +5.7 ps at SS (host_req_addr[35] to u_front_end.head_set[7])
trial-port-budget30,2026-12-26,68d7ce5,channel_port,signoff slack,20.4,0.0,0.6,,,2484.1,11325,uncommitted trial: core_* -min 30; electrical failed (193 inputs without a buffer); hold buffers 964 + 231 = 1195 (96.7 um2)
trial-top-budget30,2026-12-26,68d7ce5,honolulu_tme,signoff slack,34.9,0.0,8.5,,,9197.9,69775,uncommitted trial: on trial-port-budget30's views with the core launch buffers; hold buffers 3917; flat earliest core_* 6.0 ps at FF (u_port[0] write data)
trial-port-floor,2026-12-26,8d36cf7,channel_port,signoff slack,25.7,0.0,7.5,3,,2499.3,11389,core_* -min 30 and every input buffered; hold buffers 374 + 201 = 575 (45.2 um2); power 2.326 mW at SS (sign-off power check)
trial-top-floor,2026-12-26,8d36cf7,honolulu_tme,signoff slack,28.5,0.0,11.4,,,9273.0,69321,on trial-port-floor's views with the hold floor and the core launch buffers (152); hold buffers 4141 (263.1 um2); flat setup +9.4 ps at SS; power without macros 21.97 mW at SS
trial-top-setup-margin,2026-12-26,4d26c47,honolulu_tme,signoff slack,55.8,0.0,12.0,,,9091.0,68409,as trial-top-floor with SETUP_SLACK_MARGIN 30; hold buffers 3998 (254.7 um2); flat setup +36.3 ps at SS; hold +7.5 ps at FF; earliest core_* 32.8 ps at FF
route-port-6,2026-12-26,6bf3656,channel_port,GDS,17.2,0.0,,4,,,,fresh clone built by make signoff; core_* -min 30; every input buffered (657); hold buffers 374 + 201; slack and overflow at global route
route-top-12,2026-12-26,6bf3656,honolulu_tme,GDS,62.0,0.0,,359,,,,fresh clone built by make signoff; views with the core_* hold floor; 152 core launch buffers; SETUP_SLACK_MARGIN 30; hold buffers 1884 + 1748 + 366; slack and overflow at global route
signoff-port-8,2026-12-26,6bf3656,channel_port,signoff,25.7,0.0,7.5,,0,2499.3,11389,SIGNOFF PASS; --record; 8 threads; make signoff in a fresh clone; release 1.1; power 2.326 mW at SS; hold buffers 575 (45.2 um2)
signoff-top-11,2026-12-26,6bf3656,honolulu_tme,signoff,55.8,0.0,12.0,,0,9091.0,68409,SIGNOFF PASS; --record; 8 threads; make signoff in a fresh clone (101 minutes in all; every own step passed); release 1.1; power 194.55 mW at SS; hold buffers 3998 (254.7 um2); flat setup +36.3 ps and hold +7.5 ps; earliest core_* 32.8 ps at FF
route-port-7,2026-12-26,7dd7fc6,channel_port,GDS,,,,,,,,fresh clone built by make signoff for release 1.2; DEF byte for byte that of route-port-6
route-top-13,2026-12-26,7dd7fc6,honolulu_tme,GDS,,,,,,,,fresh clone built by make signoff for release 1.2; the frozen top; DEF byte for byte that of route-top-12
eco-top-1,2026-12-26,7dd7fc6,honolulu_tme_eco,ECO,,,,,0,9109.0,68557,SWAP_MAX by ECO on route-top-13; 17 registers changed and 17 added; 308 cone gates; 383 cells added and 235 removed; 0 moved or resized; 758 nets routed again with 0 router violations; worst setup before repair -217.6 ps into response_data[10] (estimated wires)
signoff-port-9,2026-12-26,7dd7fc6,channel_port,signoff,25.7,0.0,7.5,,0,2499.3,11389,SIGNOFF PASS; --record; 8 threads; make signoff in a fresh clone; release 1.2; as signoff-port-8
signoff-top-eco-1,2026-12-26,7dd7fc6,honolulu_tme_eco,signoff,55.9,0.0,12.0,,0,9109.0,68557,SIGNOFF PASS (30 passed); --record; 8 threads; make signoff in a fresh clone (115 minutes in all; every own step passed); release 1.2; power 194.58 mW at SS; frozen: 383 added; 235 removed; 0 resized; 0 moved; 1031 nets rerouted; flat setup +36.8 ps and hold +7.5 ps; earliest core_* 32.9 ps at FF
route-port-8,2026-12-27,37d944c,channel_port,GDS,,,,,,,,first release build of release 1.3 in a fresh clone; stopped: sign-off's structure and equiv failed on core_ready; core_req_credit and core_wd_credit; whose output buffer drove its own input under the port's name in the written netlist
route-port-9,2026-12-27,b832d9f,channel_port,GDS,,,,,,,11414,fresh clone built by make signoff for release 1.3; from the RTL; 660 port buffers
route-top-14,2026-12-27,b832d9f,honolulu_tme,GDS,,,,,,,69715,fresh clone built by make signoff for release 1.3; from the RTL with SWAP_MAX; the reset gates and the selection budget
signoff-port-10,2026-12-27,b832d9f,channel_port,signoff,24.1,0.0,6.7,,0,2501.4,11414,SIGNOFF PASS (27 passed); --record; 8 threads; make signoff in a fresh clone (107 minutes in all); release 1.3; power 2.345 mW at SS; hold buffers 586 (48.2 um2); mutants 29 of 30 and 20 of 20 (survivor 11)
signoff-top-12,2026-12-27,b832d9f,honolulu_tme,signoff,32.5,0.0,10.8,,0,9252.1,69715,SIGNOFF PASS (29 passed); --record; 8 threads; make signoff in a fresh clone; release 1.3; power 195.34 mW at SS; hold buffers 4052 (248.2 um2); flat setup +19.5 ps and hold +6.7 ps; earliest core_* 33.4 ps at FF; mutants 29 of 30 and 18 of 20 (survivors 1; 98; 107); own step own-four-state-netlist failed its start check (fixed in a802ae6)
trial-port-req12,2026-12-27,bbb79a0,channel_port,GDS,23.5,0.0,,,0,,,request FIFO 12 and FIFO_DEPTH 6; 4 threads; slack and DRC from the flow's own report; placed 64.2% against 58% (floorplan check MISS); routed 66.7%; synthesis 9931 cells with 5376 registers
trial-top-req12,2026-12-27,bbb79a0,honolulu_tme,GDS,36.4,0.0,,,0,,,with the views of trial-port-req12; 8 threads; slack and DRC from the flow's own report
trial-port-req12-fifo5,2026-12-27,639135d,channel_port,GDS,19.8,0.0,8.1,,0,2482,,request FIFO 12 and FIFO_DEPTH 5; 8 threads; slack and DRC from the flow's own report; placed 58.5%; routed 61%; 12392 standard cells with taps; synthesis 9393 cells with 4856 registers
trial-top-req12-fifo5,2026-12-27,639135d,honolulu_tme,GDS,29.0,0.0,11.1,,0,,,with the views of trial-port-req12-fifo5; 8 threads; slack and DRC from the flow's own report; 87604 standard cells with taps; synthesis 42457 cells
route-port-10,2026-12-27,a5f63a8,channel_port,GDS,,,,,,,11694,fresh clone built by make signoff for release 1.4; from the RTL; request FIFO 12 and FIFO_DEPTH 5
route-top-15,2026-12-27,a5f63a8,honolulu_tme,GDS,,,,,,,67716,fresh clone built by make signoff for release 1.4; from the RTL
signoff-port-11,2026-12-27,a5f63a8,channel_port,signoff,22.1,0.0,8.0,,0,2461.4,11694,SIGNOFF PASS (27 passed); --record; 8 threads; make signoff in a fresh clone (103 minutes in all); release 1.4; power 2.396 mW at SS; hold buffers 770 (62.3 um2); mutants 29 of 30 and 20 of 20 (survivor 11); placed utilization 58.5%
signoff-top-13,2026-12-27,a5f63a8,honolulu_tme,signoff,22.2,0.0,11.0,,0,9217.9,67716,SIGNOFF PASS (29 passed); --record; 8 threads; make signoff in a fresh clone; release 1.4; power 195.23 mW at SS; hold buffers 4555 (289.5 um2); flat setup +17.7 ps and hold +7.9 ps; earliest core_* 36.8 ps at FF; mutants 28 of 30 and 18 of 20 (survivors 1; 2; 98; 107); every own step passed
rebuild-top-r14,2026-12-27,a084bef,honolulu_tme,GDS,29.0,0.0,11.1,,0,,,the release 1.4 layout built again (layout inputs of a5f63a8); 8 threads; slack and DRC from the flow's own report; own clock-tree check on its sign-off netlists and parasitics (--only parasitics): every clk_core sink at SS 600.4 ps and skew 117.2 ps (MISS); FF 400.6 ps and 71.8 ps
trial-top-sram-feed,2026-12-27,d82e0a2,honolulu_tme,GDS,30.4,0.0,11.1,,0,,,from the placement of rebuild-top-r14 with the SRAM clock buffers fed by SRAM_FEED_REACH 100 (BUFx12f); the port unchanged; 8 threads; slack and DRC from the flow's own report; 435 hold buffers in the route ECO; own clock-tree check (--only parasitics): every clk_core sink at SS 566.1 ps and skew 85.2 ps; FF 380.8 ps and 53.7 ps
route-port-11,2026-12-27,ada5440,channel_port,GDS,,,,,,,11694,fresh clone built by make signoff for release 1.5; from the RTL; the layout of route-port-10 again
route-top-16,2026-12-27,ada5440,honolulu_tme,GDS,,,,,,,67002,fresh clone built by make signoff for release 1.5; from the RTL; SRAM clock buffers fed by SRAM_FEED_REACH 100 (BUFx12f)
signoff-port-12,2026-12-27,ada5440,channel_port,signoff,22.1,0.0,8.0,,0,2461.4,11694,SIGNOFF PASS (26 passed; lock not applicable: no lock files beside the clone); --record; 8 threads; make signoff in a fresh clone (82 minutes in all); release 1.5; power 2.396 mW at SS; hold buffers 770 (62.3 um2); mutants 30 of 30 and 20 of 20; placed utilization 58.5%
signoff-top-14,2026-12-27,ada5440,honolulu_tme,signoff,22.0,0.0,11.1,,0,9051.6,67002,SIGNOFF PASS (28 passed; lock not applicable: no lock files beside the clone); --record; 8 threads; make signoff in a fresh clone; release 1.5; power 195.20 mW at SS; hold buffers 4279 (264.8 um2); flat setup +17.4 ps and hold +7.9 ps; earliest core_* 36.4 ps at FF; clk_core over every sink 566.1 ps and 85.2 ps at SS and 380.8 ps and 53.7 ps at FF; mutants 29 of 30 and 19 of 20 (survivors 2; 107); every own step passed
signoff-port-13,2026-12-28,b218d0e,channel_port,signoff,22.1,0.0,8.0,,0,2461.4,11694,SIGNOFF PASS (28 passed; lock compared); 8 threads; make signoff in a fresh clone (115 minutes in all beside .ci/run); the RTL and layout inputs of release 1.5 with the new register read-out and aged-pair tests; mutants 30 of 30 and 20 of 20
signoff-top-15,2026-12-28,b218d0e,honolulu_tme,signoff,22.0,0.0,11.1,,0,9051.6,67002,SIGNOFF PASS (30 passed; lock compared); 8 threads; make signoff in a fresh clone; power 195.20 mW at SS; mutants 29 of 30 and 19 of 20 (survivors 2; 107); coverage 99.884% lines and 99.58% branches; bench runs 47 s in all; every own step passed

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

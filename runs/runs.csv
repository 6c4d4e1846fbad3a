run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-port-depth2,2026-12-25,0ffb67e,channel_port,synthesis,14,,,,,1125.7,6304,FIFO_DEPTH 2; slack by the synthesis estimate
synth-port-depth3,2026-12-25,0ffb67e,channel_port,synthesis,3,,,,,1314.0,6903,FIFO_DEPTH 3; slack by the synthesis estimate
synth-port-depth4,2026-12-25,0ffb67e,channel_port,synthesis,9,,,,,1522.6,7814,FIFO_DEPTH 4 (RTL default); slack by the synthesis estimate
synth-port-depth5,2026-12-25,0ffb67e,channel_port,synthesis,4,,,,,1702.5,8584,FIFO_DEPTH 5; slack by the synthesis estimate
synth-port-depth6,2026-12-25,0ffb67e,channel_port,synthesis,4,,,,,1891.0,9105,FIFO_DEPTH 6 (chosen); slack by the synthesis estimate
synth-top,2026-12-25,0ffb67e,honolulu_tme,synthesis,1,,,,,46007.4,40320,port as black box; area and cells include 24 fakerams and 8 port boxes; slack by the synthesis estimate; top RTL with uncommitted edits

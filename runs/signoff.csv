name,figure,value
channel_port,bench_host_accept_per_kcycle,999
channel_port,bench_swap_cycles,4447
channel_port,cell_area_um2,2499.29
channel_port,core_area_um2,4065.84
channel_port,die_area_um2,4346.01
channel_port,excepted_endpoints,5587
channel_port,exceptions,20
channel_port,hold_slack_ns,0.007501
channel_port,max_delays_ns,2.191
channel_port,period_ns,0.941
channel_port,power_mw,2.3261
channel_port,setup_slack_ns,0.025745
channel_port,synth_cells,9250
channel_port,timed_endpoints,18079
channel_port,wire_length_um,93785.6
honolulu_tme,bench_host_accept_per_kcycle,999
honolulu_tme,bench_swap_cycles,4447
honolulu_tme,cell_area_um2,9091.04
honolulu_tme,core_area_um2,191602
honolulu_tme,die_area_um2,193600
honolulu_tme,excepted_endpoints,6201
honolulu_tme,exceptions,25
honolulu_tme,hold_slack_ns,0.01198
honolulu_tme,max_delays_ns,12.191
honolulu_tme,period_ns,0.941
honolulu_tme,power_mw,194.551
honolulu_tme,setup_slack_ns,0.055757
honolulu_tme,synth_cells,42538
honolulu_tme,timed_endpoints,58099
honolulu_tme,wire_length_um,1.55159e+06
honolulu_tme_eco,bench_host_accept_per_kcycle,999
honolulu_tme_eco,bench_swap_cycles,4447
honolulu_tme_eco,cell_area_um2,9109.03
honolulu_tme_eco,core_area_um2,191602
honolulu_tme_eco,die_area_um2,193600
honolulu_tme_eco,excepted_endpoints,6201
honolulu_tme_eco,exceptions,25
honolulu_tme_eco,hold_slack_ns,0.011985
honolulu_tme_eco,max_delays_ns,12.191
honolulu_tme_eco,period_ns,0.941
honolulu_tme_eco,power_mw,194.576
honolulu_tme_eco,setup_slack_ns,0.055871
honolulu_tme_eco,synth_cells,42719
honolulu_tme_eco,timed_endpoints,58167
honolulu_tme_eco,wire_length_um,1.55709e+06

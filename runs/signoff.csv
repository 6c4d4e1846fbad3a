name,figure,value
channel_port,bench_host_accept_per_kcycle,999
channel_port,bench_swap_cycles,4447
channel_port,bench_workload_mixed_end_ns,27076
channel_port,cell_area_um2,2461.38
channel_port,core_area_um2,4065.84
channel_port,die_area_um2,4346.01
channel_port,excepted_endpoints,5718
channel_port,exceptions,20
channel_port,hold_slack_ns,0.007953
channel_port,max_delays_ns,2.191
channel_port,period_ns,0.941
channel_port,power_mw,2.39603
channel_port,setup_slack_ns,0.022065
channel_port,synth_cells,9393
channel_port,timed_endpoints,17447
channel_port,wire_length_um,94715.5
honolulu_tme,bench_host_accept_per_kcycle,999
honolulu_tme,bench_swap_cycles,4447
honolulu_tme,bench_workload_mixed_end_ns,27076
honolulu_tme,cell_area_um2,9051.64
honolulu_tme,core_area_um2,191602
honolulu_tme,die_area_um2,193600
honolulu_tme,excepted_endpoints,6209
honolulu_tme,exceptions,25
honolulu_tme,hold_slack_ns,0.011079
honolulu_tme,max_delays_ns,12.191
honolulu_tme,period_ns,0.941
honolulu_tme,power_mw,195.203
honolulu_tme,setup_slack_ns,0.021969
honolulu_tme,synth_cells,42425
honolulu_tme,timed_endpoints,58225
honolulu_tme,wire_length_um,1.49549e+06

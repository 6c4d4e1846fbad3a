source constraints/honolulu_tme.func.sdc

# A source latency beyond both insertion targets
set_clock_latency -source 700 [get_clocks {clk_core clk_ch*}]

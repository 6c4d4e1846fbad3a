source constraints/honolulu_tme.func.sdc

# A setup uncertainty of two core periods, which no path meets
set_clock_uncertainty -setup 1882 [get_clocks clk_core]

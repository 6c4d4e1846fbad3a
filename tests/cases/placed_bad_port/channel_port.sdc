create_clock -name clk_core -period 941 [get_ports clk_core]
set_input_delay -clock clk_core 300 [get_ports core_req_fifo_valid]

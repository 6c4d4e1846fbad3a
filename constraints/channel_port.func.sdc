source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_ch -period 1250 [get_ports clk_ch]
# The top feeds this pin from its core clock root, so in functional mode it runs at the core clock's
# period (Honolulu-TME plan, Scan). The root muxes select the mission clocks under the case analysis
# below, so the clock times no path here.
create_clock -name scan_clk -period 941 [get_ports scan_clk]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -setup 37.5 [get_clocks clk_ch]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ch}]

# MODE
# In functional mode the root muxes select the mission clocks and every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# SLEW LIMITS
# The cells' Liberty limit of 320 ps, set in the SDC so that placement repair works to it and sign-off
# holds every net to it at every corner.
set_max_transition 320 [current_design]

# CORE INTERFACE
# The top registers both ends of every core_* wire and takes half the period for its side.
set core_inputs [get_ports -filter "direction == input" {core_*}]
set scan_inputs [get_ports -filter "direction == input" {scan_in*}]
set core_outputs [get_ports -filter "direction == output" {core_* scan_out*}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 471 [concat $core_inputs $scan_inputs]
# The top launches every core_* input from its own registers, so their earliest arrival is a promise of
# the top: 30 ps after the mean clock arrival at the port's registers. In release 1.0 the write data
# arrived 34.8 ps after it at the earliest copy at FF, and the top now clocks its other launchers later
# to join them; 4.8 ps are kept for a rebuilt top. The port's view holds the top to it, and the hold
# uncertainty stays whole (Honolulu-TME plan, Core-side budget).
set_input_delay {*}$core_outside -min 30 $core_inputs
# The scan inputs keep 0. The outputs keep 0 too: no output path of the port needs a hold buffer for it,
# and the top repairs the hold of its own capture registers once.
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 471 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# CHANNEL INTERFACE
set channel_inputs [get_ports {ch_req_ready ch_wd_ready ch_rd_valid ch_rd_data* ch_rd_tag*}]
set channel_outputs [get_ports {ch_req_valid ch_req_addr* ch_req_tag* ch_req_op* ch_req_attr* ch_req_mig ch_wd_valid ch_wd_data* ch_rd_ready}]
set channel_outside [at_mean_arrival clk_ch]
set_input_delay {*}$channel_outside -max 500 $channel_inputs
set_input_delay {*}$channel_outside -min 0 $channel_inputs
set_output_delay {*}$channel_outside -max 500 $channel_outputs
set_output_delay {*}$channel_outside -min 0 $channel_outputs

# RESETS
# Both resets assert asynchronously into their synchronizers, which release them on a clock edge; the
# bound keeps the assertion within one period of the domain, and removal needs no check.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_ch_n]
set_false_path -hold -from [get_ports {rst_core_n rst_ch_n}] ;# asynchronous assertion, released by synchronizers

# CROSSINGS FROM CLK_CORE TO CLK_CH
# Gray pointers and flush handshake levels enter two-flop synchronizers, and FIFO words are read only after
# the write pointer that covers them has been synchronized. Each path is held to one core period so that
# the pointer bits and the words arrive well inside a sampling cycle; hold is meaningless across the clocks.
set core_launched [get_cells {u_request_fifo.u_write_pointer.gray* u_write_data_fifo.u_write_pointer.gray*
    u_read_data_fifo.u_read_pointer.gray* u_core_handshake.request* u_core_handshake.acknowledge*
    u_request_fifo.g_entry*.entry* u_write_data_fifo.g_entry*.entry*}]
set_max_delay 941 -ignore_clock_latency -from $core_launched -to [get_clocks clk_ch]
set_false_path -hold -from $core_launched -to [get_clocks clk_ch] ;# synchronized or qualified crossing

# CROSSINGS FROM CLK_CH TO CLK_CORE
set channel_launched [get_cells {u_request_fifo.u_read_pointer.gray* u_write_data_fifo.u_read_pointer.gray*
    u_read_data_fifo.u_write_pointer.gray* u_channel_handshake.request* u_channel_handshake.acknowledge*
    u_read_data_fifo.g_entry*.entry*}]
set_max_delay 941 -ignore_clock_latency -from $channel_launched -to [get_clocks clk_core]
set_false_path -hold -from $channel_launched -to [get_clocks clk_core] ;# synchronized or qualified crossing

# SCAN CHAINS
# Where a chain passes between the trees it goes through a lockup latch, which the launching tree clocks,
# and the latch and the scan input beyond it form a crossing that scan_en never selects in this mode. The
# path is bounded like the other crossings. That every scan flop takes D alone here, and that the latches
# reach only SI pins, is proved on the final netlist by scripts/proofs/func_ignores_scan.tcl (make
# prove-func-cuts). The latches come with the chains, after placement, so the section acts only once they
# are there.
set lockups [get_cells -quiet -filter "ref_name =~ DLLx*" *]
if {[llength $lockups]} {
    set_max_delay 941 -ignore_clock_latency -from $lockups -to [get_clocks {clk_core clk_ch}]
    set_false_path -hold -from $lockups ;# chain crossing between the trees, never selected with scan_en at 0
}

source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
foreach channel {0 1 2 3 4 5 6 7} {
    create_clock -name clk_ch$channel -period 1250 [get_ports clk_ch$channel]
}
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -setup 37.5 [get_clocks clk_ch*]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# In functional mode the root muxes select the mission clocks and every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# VARIATION
# The fakerams have a typical view only, so they carry 10% where the cells carry 5%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# SLEW LIMITS
# The cells' Liberty limit of 320 ps, set in the SDC so that placement repair works to it and sign-off
# holds every net to it at every corner. It also binds the fakerams' inputs, which their Liberty's 227 ps
# does not reach, because the timer applies that library default to outputs only. set_max_transition takes
# no pins, so the flow puts 227 ps on the input pins of its own copy of their Liberty.
set_max_transition 320 [current_design]

# HOST INTERFACE
set host_outside [at_mean_arrival clk_core]
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$host_outside -max 425 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max 425 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# CHANNEL INTERFACES
# Each channel's pins run straight to the ch_* pins of its port, whose registers sit on that port's clock.
foreach channel {0 1 2 3 4 5 6 7} {
    set channel_outside [at_mean_arrival clk_ch$channel]
    set channel_inputs [get_ports -filter "direction == input" ch${channel}_*]
    set channel_outputs [get_ports -filter "direction == output" ch${channel}_*]
    set_input_delay {*}$channel_outside -max 500 $channel_inputs
    set_input_delay {*}$channel_outside -min 0 $channel_inputs
    set_output_delay {*}$channel_outside -max 500 $channel_outputs
    set_output_delay {*}$channel_outside -min 0 $channel_outputs
}

# APB INTERFACE
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN INTERFACE
# Outside shift the chains are idle, because scan_en holds every flop on D, and the chip holds the scan
# pins. They are still timed on the core clock, so that every link from the pins to the ports stays
# constrained, with 10% of the core period outside the block each way; the 600 um from the scan pins to
# the far ports takes the rest.
set scan_outside [at_mean_arrival clk_core]
set_input_delay {*}$scan_outside -max 94.1 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 94.1 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# RESETS
# Every reset asserts asynchronously into the synchronizers of the domains it resets (inside the ports for
# the channel resets), which release it on a clock edge. The bound keeps the assertion within one period of
# its domain, and removal needs no check.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_ch*_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports {rst_core_n rst_ch*_n apb_presetn}] ;# asynchronous assertion, released by synchronizers

# CROSSINGS BETWEEN PCLK AND CLK_CORE
# The register block passes each access by a toggle through a two-flop synchronizer, with address and
# data held from the toggle until the acknowledge, the response from one core cycle after the toggle
# (an answer may turn into an error then), and the APB reset level through a plain synchronizer. Each path is held to one core period; hold is meaningless across the clocks.
set apb_launched [get_cells {u_registers.u_apb.request_toggle* u_registers.u_apb.access_*
    u_registers.u_pclk_reset.reset_n_sync*}]
set_max_delay 941 -ignore_clock_latency -from $apb_launched -to [get_clocks clk_core]
set_false_path -hold -from $apb_launched -to [get_clocks clk_core] ;# synchronized toggle, held words

# The acknowledge toggle and the held response return to pclk the same way.
set core_launched [get_cells {u_registers.u_core.acknowledge_toggle* u_registers.u_core.response_*}]
set_max_delay 941 -ignore_clock_latency -from $core_launched -to [get_clocks pclk]
set_false_path -hold -from $core_launched -to [get_clocks pclk] ;# synchronized toggle, held words

# SCAN CHAINS
# Where a chain passes between the core and APB trees, or out of a port, it goes through a lockup latch,
# which the launching tree clocks, and the latch and the scan input beyond it form a path that scan_en
# never selects in this mode. The path is bounded like the other crossings. That every scan flop takes D
# alone here, and that the latches reach only SI pins and the ports' scan inputs, is proved on the final
# netlists by scripts/proofs/func_ignores_scan.tcl (make prove-func-cuts-top and prove-func-cuts). The
# latches come with the chains, after placement, so the section acts only once they are there.
set lockups [get_cells -quiet -filter "ref_name =~ DLLx*" *]
if {[llength $lockups]} {
    set_max_delay 941 -ignore_clock_latency -from $lockups -to [get_clocks {clk_core pclk}]
    set_false_path -hold -from $lockups ;# chain crossing between the trees, never selected with scan_en at 0
}

source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# In shift mode every root mux, the ports' too, selects scan_clk and every scan flop takes SI. The channel
# clocks and resets run straight into the ports, whose views show them only on the channel clock, so the
# tester holds the clocks low and the resets released.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports clk_ch*]
set_case_analysis 1 [get_ports rst_ch*_n]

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

# SCAN INTERFACE
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# FUNCTIONAL INTERFACES
# The tester holds the functional pins during shift. With scan_en at 1 no scan flop captures an input, and
# no output is observed, so these pins carry no timed path in this mode.
set functional_inputs [get_ports {host_req_valid host_req_addr* host_req_tag* host_req_op* host_req_attr*
    ch*_req_ready ch*_wd_ready ch*_rd_valid ch*_rd_data* ch*_rd_tag*
    apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set functional_outputs [get_ports -filter "direction == output" {host_* ch*_* apb_*}]
set_input_delay {*}$scan_outside -max 3000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 3000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs
set_false_path -from $functional_inputs ;# scan_en selects SI, so no flop captures a functional input in shift
set_false_path -to $functional_outputs ;# functional outputs are not observed during shift

# RESETS
# The core and APB resets assert asynchronously into their synchronizers, which release them on a clock
# edge. The bound keeps the assertion within one period of the domain, and removal needs no check.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports {rst_core_n apb_presetn}] ;# asynchronous assertion, released by synchronizers

# CLOCK TREES
# Each register of the top hangs below one root mux. The ports' registers hang below their own muxes, which
# take scan_clk at the ports' own pins.
proc tree_registers {root} {
    set registers {}
    foreach register [all_registers -cells] {
        dict set registers [get_full_name $register] $register
    }
    set found {}
    foreach cell [get_fanout -flat -only_cells -from [get_pins $root/Y]] {
        set name [get_full_name $cell]
        if {[dict exists $registers $name]} {
            lappend found [dict get $registers $name]
        }
    }
    return $found
}

proc data_pins {registers} {
    get_pins -of_objects $registers -filter "lib_pin_name == D"
}

set core_tree [tree_registers u_core_clock_mux.u_mux]
set apb_tree [tree_registers u_apb_clock_mux.u_mux]

# FUNCTIONAL PATHS BETWEEN TREES
# scan_en holds SI selected at every scan flop, so a D pin captures nothing here. Timed, the paths from
# another tree would only be hold paths across the skew between the trees. That every scan flop takes SI
# alone in this mode is proved on each level's final netlist by scripts/proofs/shift_selects_scan.tcl
# (make prove-shift-cuts and prove-shift-cuts-top).
set_false_path -from $apb_tree -to [data_pins $core_tree] ;# scan_en holds SI selected, D captures nothing
set_false_path -from $core_tree -to [data_pins $apb_tree] ;# scan_en holds SI selected, D captures nothing

# The ports' core_* registers sit on the ports' own trees in this mode, while their timing views show them
# on the clk_core pin, which the top's tree drives. The views hold no arc from an input to an output, so
# these paths end at the ports' registers and clock gates, or start at the top's registers. The same
# proofs show on both levels that each of those flops takes SI alone and each gate is held open.
set_false_path -to [get_pins -filter "direction == input" u_port*/core_*] ;# port registers take SI, so their D pins capture nothing
set_false_path -through [get_pins -filter "direction == output" u_port*/core_*] ;# top registers take SI, so their D pins capture nothing

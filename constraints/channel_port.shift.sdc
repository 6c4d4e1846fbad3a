source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# In shift mode both root muxes select scan_clk and every scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# SCAN INTERFACE
# The top threads the port's chains into its own and takes 30% of the shift period on each side.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# FUNCTIONAL INTERFACES
# The tester holds the functional pins during shift. With scan_en at 1 no scan flop captures an input, and
# no output is observed, so these pins carry no timed path in this mode.
set functional_inputs [get_ports -filter "direction == input" {core_* ch_*}]
set functional_outputs [get_ports -filter "direction == output" {core_* ch_*}]
set_input_delay {*}$scan_outside -max 3000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 3000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs
set_false_path -from $functional_inputs ;# scan_en selects SI, so no flop captures a functional input in shift
set_false_path -to $functional_outputs ;# functional outputs are not observed during shift

# RESETS
# Both resets assert asynchronously into their synchronizers, which release them on a clock edge; the
# bound keeps the assertion within one period of the domain, and removal needs no check.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_ch_n]
set_false_path -hold -from [get_ports {rst_core_n rst_ch_n}] ;# asynchronous assertion, released by synchronizers

# CLOCK TREES
# Each register hangs below one root mux, and in this mode both trees carry scan_clk with different
# insertion delays.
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
set channel_tree [tree_registers u_channel_clock_mux.u_mux]

# FUNCTIONAL PATHS BETWEEN TREES
# scan_en holds SI selected at every scan flop, so a D pin captures nothing here. Timed, the paths from
# the other tree would only be hold paths across the skew between the two trees. That every scan flop
# takes SI alone in this mode is proved on the final netlist by scripts/proofs/shift_selects_scan.tcl
# (make prove-shift-cuts).
set_false_path -from $channel_tree -to [data_pins $core_tree] ;# scan_en holds SI selected, D captures nothing
set_false_path -from $core_tree -to [data_pins $channel_tree] ;# scan_en holds SI selected, D captures nothing

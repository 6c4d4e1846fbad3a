# LIBRARIES
# CORNERS holds one name, so the view gets that corner's delays alone.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)

# ROUTED PORT
# The constraints are the functional ones without the input driver, because the driver's delay would go
# into every arc of the view, where the top adds its own.
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_DIR)/channel_port.sdc
set_propagated_clock [all_clocks]

# TIMING VIEW
# The arcs start at the clock pins, so no source latency goes into them.
set_clock_latency -source 0 [all_clocks]

# The specification counts each channel's budgets from the mean clock arrival at the registers that the
# channel meets, and those registers all stand inside the port, so the top has no clk_ch register of its
# own to count from. The timer writes every arc from the clock pin, with the port's clk_ch tree inside
# it, and ignores source latency there. The mean is therefore written beside the view, and the make step
# that follows moves the clk_ch arcs to it (scripts/reference_view.py). clk_core keeps its tree in the
# arcs, since the top balances its own tree against it.
# The core_* inputs' hold arcs are raised afterwards to the top's promise, which counts from the mean
# clk_core arrival at the port's registers, so that mean is written beside the view too.
foreach clock {clk_ch clk_core} {
  set mean [mean_clock_arrival $clock]
  puts "$clock mean arrival at the port's registers, $corner corner: $mean"
  set handle [open $::env(ABSTRACT_DIR)/channel_port_$corner.${clock}_mean w]
  puts $handle $mean
  close $handle
}
write_timing_model -corner $corner $::env(ABSTRACT_DIR)/channel_port_$corner.model.lib

# PHYSICAL VIEW
# M1 to M5 are closed over the whole port, so the top routes across it on M6 and M7 only.
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/channel_port.lef
}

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
write_timing_model -corner $corner $::env(ABSTRACT_DIR)/channel_port_$corner.lib

# PHYSICAL VIEW
# M1 to M5 are closed over the whole port, so the top routes across it on M6 and M7 only.
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/channel_port.lef
}

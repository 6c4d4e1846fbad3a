# LIBRARIES
# CORNERS holds one name, so the view gets that corner's delays alone.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)

# PLACED PORT
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(ABSTRACT_DIR)/channel_port.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# TIMING VIEW
# Clocks are ideal until the port has its tree, and no source latency goes into the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner $::env(ABSTRACT_DIR)/channel_port_$corner.lib

# PHYSICAL VIEW
# M1 to M5 are closed over the whole port, so the top routes across it on M6 and M7 only.
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/channel_port.lef
}

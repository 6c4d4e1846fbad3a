# LIBRARIES
# CORNERS holds one name, so the view gets that corner's delays alone.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)

# ROUTED TOP
# The ports and SRAMs are read through their own views. The constraints are the functional ones
# without the input driver, whose delay would otherwise go into every arc, where the chip adds its own.
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_DIR)/honolulu_tme.sdc
set_propagated_clock [all_clocks]

# TIMING VIEW
# Every arc starts at a clock pin of the top, with the top's own trees inside it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner $::env(VIEWS_DIR)/honolulu_tme_$corner.lib

# PHYSICAL VIEW
# Written once, with the slow corner's session.
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/honolulu_tme.lef
}

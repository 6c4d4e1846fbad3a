source $::env(PROJECT_FLOW)/scripts/top_constraints.tcl

# LONG NETS
# The scan inputs cross the die to the far ports in under 300 ps. Setup repair on the global routes may
# give such late nets wider wires with free tracks beside them, up to four times the least width.
set_opt_config -wide_late_nets 4

source $::env(PROJECT_FLOW)/scripts/shift_scenes.tcl

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

global_route -start_incremental
source $::env(PROJECT_FLOW)/scripts/top_port_buffers.tcl
detailed_placement
global_route -end_incremental

source $::env(PROJECT_FLOW)/scripts/top_reports.tcl
report_top_timing 5_1_grt

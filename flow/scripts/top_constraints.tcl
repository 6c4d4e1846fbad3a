# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which the SDC finds only once the tree
# stands, so every stage after it reads the SDC afresh. The SDC written by the flow also drops the
# bounds through the scan lockups. scan_en is left free in the flow, so that repair sees hold on the scan
# paths, which sign-off times in shift mode on the same trees.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# The scan clock is declared for the tree and its repair only; it runs in shift alone.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_groups -asynchronous -group [get_clocks scan_clk] -group [get_clocks {clk_core pclk clk_ch*}]

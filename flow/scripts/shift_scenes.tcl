# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean arrival of the built tree, so the committed SDC is read again
# once the tree exists. The flow's own copy still holds the ideal-clock delays. Naming the mode replaces
# the first one, which keeps the flow's corner scenes; the flow writes this mode's constraints.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# SHIFT MODE
# Shift paths are timed beside the functional ones, in scenes of their own, because the trees meet on
# scan_clk there and their hold differs from the functional hold.
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene slow_shift -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene fast_shift -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

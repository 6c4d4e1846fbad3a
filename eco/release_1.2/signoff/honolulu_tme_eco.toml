include = ["signoff/honolulu_tme.limits.toml", "signoff/honolulu_tme_common.toml", "signoff/honolulu_tme_eco_frozen.toml"]
design = "$build/eco/honolulu_tme_eco.json"
patience = 3

[vars]
build = "build"
layout = "$build/honolulu_tme_eco/results"
port = "$build/channel_port"

[files]
synth = "$build/eco/synth/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# FROZEN
# The ECO of release 1.2 edits the routed release 1.1 top. Only the changed registers' cones, their
# clock and scan connections and the fill under them may differ.
[frozen]
start = "$build/honolulu_tme/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the old cones of the changed registers, which nothing reads after it, and adds the new registers to the clk_core tree at the leaves of their neighbours (the list is in signoff/honolulu_tme_eco_frozen.toml)"

# GOALS
# The patch's synthesized cones hold 325 cells (308 gates and 17 registers, results/eco_cones.json).
# Repair may add a quarter on top for the new nets' buffers, and no start cell may move.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 406

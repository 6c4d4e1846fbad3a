export DESIGN_NAME = channel_port
export DESIGN_NICKNAME = channel_port
export PLATFORM = asap7
export PROJECT_FLOW ?= $(CURDIR)/flow

# LIBRARIES
# RVT first, as in synthesis; timing repair may take LVT and SLVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# FLOORPLAN
# Synthesis gives 1865 um2 with 12 request entries and FIFO_DEPTH 5, and the scan flops add about 354 um2
# (4852 DFFHQNx1 to SDFHx1). With the taps and placement repair that is 58% of a 64.908 x 62.64 um core. The core height leaves the
# west edge's 622 pins at two M4 tracks (59.7 um) room for corner keep-outs, so the port grew in width
# only. The core keeps 1.08 um to the die on every side, so the M5 straps stop short of the north pins.
export DIE_AREA = 0 0 67.068 64.80
export CORE_AREA = 1.08 1.08 65.988 63.72
export IO_CONSTRAINTS = $(PROJECT_FLOW)/scripts/port_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 1.0
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/scripts/scan_swap.tcl
export PDN_TCL = $(PROJECT_FLOW)/scripts/port_pdn.tcl

# PLACEMENT
# Registered ports need no buffer, so the flow's port buffering is off and only the ports that meet
# logic are buffered, by the hook ahead of placement repair, once the chains are stitched.
export DONT_BUFFER_PORTS = 1
export PRE_RESIZE_TCL = $(PROJECT_FLOW)/scripts/port_buffers.tcl
# At 0.68 the placer packed the cells toward the pin edges and left the south-east fifth of the core
# empty. Near the 58% utilization the cells fill the core, the paths from the west pins are shorter,
# and hold repair needs about a quarter fewer buffers at the same wire length.
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/scripts/placed_reports.tcl

# CLOCK TREE
# The tree is timed with the committed constraints, read again in the hook once it is built, and the
# clock wires are estimated on M5, where they will run. The root muxes are not copied, because the shift
# constraints find each tree by its mux, and copies would load the clock pins past the slew limit.
export FUNC_SDC = $(PROJECT_FLOW)/../constraints/channel_port.func.sdc
export SHIFT_SDC = $(PROJECT_FLOW)/../constraints/channel_port.shift.sdc
export PRE_CTS_TCL = $(PROJECT_FLOW)/scripts/tree_estimate.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_gate_clones
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW)/scripts/tree_repair.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# ROUTING
# Repair after global routing sees the shift mode as well, in scenes of its own.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/scripts/shift_scenes.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# STAGE DEPENDENCIES
# The flow's own rules do not list these hooks, so a change to them would not rerun their stage.
$(RESULTS_DIR)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL) $(DESIGN_CONFIG)
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(RESULTS_DIR)/3_4_place_resized.odb: $(PRE_RESIZE_TCL)
$(RESULTS_DIR)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(PROJECT_FLOW)/scripts/shift_scenes.tcl $(FUNC_SDC) $(SHIFT_SDC)
$(RESULTS_DIR)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL)

export DESIGN_NAME = honolulu_tme
export DESIGN_NICKNAME = honolulu_tme
export PLATFORM = asap7
export PROJECT_FLOW ?= $(CURDIR)/flow
export PORT_ABSTRACT ?= $(CURDIR)/build/channel_port/abstract
export SRAM_LIBERTY ?= $(CURDIR)/build/honolulu_tme/liberty
export PORT_GDS ?= $(PORT_ABSTRACT)/../results/6_final.gds

# LIBRARIES
# RVT first, as in synthesis; timing repair may take LVT and SLVT. The port is a hard macro with a
# Liberty view per corner. The SRAMs' Liberty is the flow's copy, with their slew limit on the inputs.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAMS = fakeram_256x128 fakeram7_256x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(PORT_ABSTRACT)/channel_port.lef
SRAM_LIBS = $(foreach sram,$(SRAMS),$(SRAM_LIBERTY)/$(sram).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PORT_ABSTRACT)/channel_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PORT_ABSTRACT)/channel_port_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PORT_ABSTRACT)/channel_port_typical.lib

# The platform bars every cell of fractional drive. The HB delay cells are freed for hold repair, mostly
# on the channel inputs, where one HB4 does the work of three buffers. Override keeps the platform's own
# list, which is read later, from replacing this one.
FRACTIONAL_CELLS = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
	INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7*
export override DONT_USE_CELLS = $(FRACTIONAL_CELLS) SDF* ICG*

# FLOORPLAN
# The die is the L: a 440 um square without its north-east quarter, which the CXL controller takes.
# The core keeps 1.08 um to every edge, the notch's included, for the pins.
export DIE_AREA = 0 0 440 0 440 220 220 220 220 440 0 440
export CORE_AREA = 1.08 1.08 438.91 1.08 438.91 218.92 218.92 218.92 218.92 438.91 1.08 438.91
export IO_CONSTRAINTS = $(PROJECT_FLOW)/scripts/top_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 2.0
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/scripts/top_macros.tcl
# The placer keeps cells this far from every block. The platform's 10 um would close the ports' 12 um
# channels and the SRAMs' pin channels, where repair and hold buffers must go.
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(PROJECT_FLOW)/scripts/top_pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/scripts/unloaded_cells.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/scripts/placed_reports.tcl

# CLOCK TREE
# The SRAMs' clock pins are taken off before the tree and joined to its register leaves after it. The
# SDC is read again on the built tree, under a name of its own because the flow unsets SDC_FILE, and
# timing is repaired only then.
export PRE_CTS_TCL = $(PROJECT_FLOW)/scripts/top_tree_before.tcl
export POST_CTS_TCL = $(PROJECT_FLOW)/scripts/top_tree.tcl
export TOP_FLOW_SDC := $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
# Distance from an SRAM clock pin beyond which its buffer is fed one level above the leaf drivers' feeds
# (top_tree.tcl). On placement estimates, a leaf-level feed 80 to 90 um away clocked an SRAM about 20 ps
# after the flops' median, and one 115 to 195 um away 45 to 50 ps after it; a feed one level up 145 to
# 240 um away clocked it within 3 ps of the median.
export SRAM_FEED_REACH = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 50
export HOLD_SLACK_MARGIN = 10
# Rebuilt on the port's views with the core_* promise, the top's worst setup path was a host input into
# u_front_end.head_set, with more hold delay on it than in release 1.0, and +25.6 to +28.5 ps against
# +40.6 ps. Repaired with 30 ps of setup in hand, the same build kept +55.8 ps (run record Core-side
# hold budget).
export SETUP_SLACK_MARGIN = 30
# Buffers in series at each leaf that clocks the launchers of the ports' core inputs (core_launch.tcl)
export CORE_LAUNCH_BUFFERS = 2

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/scripts/top_global_route_before.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/scripts/top_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_FLOW)/scripts/top_constraints.tcl
# Hold misses that only extracted wires show are repaired on the routed database. The ECO reads the
# extraction at each corner, as sign-off does, so 5 ps in hand covers the wires that it routes again.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_FLOW)/scripts/route_eco.tcl
export ECO_CONSTRAINTS = $(PROJECT_FLOW)/scripts/top_constraints.tcl
export ECO_HOLD_MARGIN = 5

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(PROJECT_FLOW)/scripts/top_constraints.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_FLOW)/scripts/top_final.tcl

# GDS
# The ports go in as hardened blocks. Until the routed port has a GDS, the merge is told to let its
# cell stay empty, and the make says so.
ifneq ($(wildcard $(PORT_GDS)),)
export ADDITIONAL_GDS = $(PORT_GDS)
else
$(warning The port's GDS $(PORT_GDS) is missing: channel_port stays an empty cell in the top's GDS.)
export GDS_ALLOW_EMPTY = fakeram.* channel_port
endif

# STAGE DEPENDENCIES
# The flow's own rules do not list these hooks, so a change to them would not rerun their stage.
$(RESULTS_DIR)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL) $(PROJECT_FLOW)/scripts/top_layout.tcl $(DESIGN_CONFIG)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(PROJECT_FLOW)/scripts/top_layout.tcl $(MACRO_PLACEMENT_TCL)
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(RESULTS_DIR)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL)
$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(PROJECT_FLOW)/scripts/top_constraints.tcl \
	$(PROJECT_FLOW)/scripts/top_reports.tcl $(PROJECT_FLOW)/scripts/top_port_buffers.tcl \
	$(PROJECT_FLOW)/scripts/core_launch.tcl
$(RESULTS_DIR)/5_1_grt.odb: $(POST_GLOBAL_ROUTE_TCL) $(PROJECT_FLOW)/scripts/top_constraints.tcl \
	$(PROJECT_FLOW)/scripts/top_port_buffers.tcl
$(RESULTS_DIR)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL)
$(LOG_DIR)/6_report.log: $(PRE_FINAL_REPORT_TCL) $(POST_FINAL_REPORT_TCL)

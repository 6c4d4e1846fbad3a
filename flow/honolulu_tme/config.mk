export DESIGN_NAME = honolulu_tme
export DESIGN_NICKNAME = honolulu_tme
export PLATFORM = asap7
export PROJECT_FLOW ?= $(CURDIR)/flow
export PORT_ABSTRACT ?= $(CURDIR)/build/channel_port/abstract
export SRAM_LIBERTY ?= $(CURDIR)/build/honolulu_tme/liberty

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
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/scripts/placed_reports.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# STAGE DEPENDENCIES
# The flow's own rules do not list these hooks, so a change to them would not rerun their stage.
$(RESULTS_DIR)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL) $(PROJECT_FLOW)/scripts/top_layout.tcl $(DESIGN_CONFIG)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(PROJECT_FLOW)/scripts/top_layout.tcl
$(RESULTS_DIR)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)

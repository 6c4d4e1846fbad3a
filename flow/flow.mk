FLOW_LEVELS := channel_port honolulu_tme

SYNTH_NETLIST_channel_port ?= $(BUILD)/channel_port/synth/synth.v
SYNTH_NETLIST_honolulu_tme ?= $(BUILD)/honolulu_tme/synth/synth.v
FLOW_SDC_channel_port ?= constraints/channel_port.func.sdc
FLOW_SDC_honolulu_tme ?= constraints/honolulu_tme.func.sdc

flow_results = $(BUILD)/$(1)/results
PORT_ABSTRACT := $(BUILD)/channel_port/abstract
PORT_ABSTRACT_FILES := $(PORT_ABSTRACT)/channel_port.lef $(PORT_ABSTRACT)/channel_port_slow.lib \
	$(PORT_ABSTRACT)/channel_port_typical.lib $(PORT_ABSTRACT)/channel_port_fast.lib
SRAM_LIBERTY := $(BUILD)/honolulu_tme/liberty
SRAM_LIBERTY_FILES := $(foreach sram,fakeram_256x128 fakeram7_256x256 fakeram_256x64,$(SRAM_LIBERTY)/$(sram).lib)

# The open flow, with the project's tool and a fixed thread count so that runs repeat
# $(1) level, $(2) further variables and targets
define flow_make
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(FLOW_TOOL_VARS) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk PROJECT_FLOW=$(CURDIR)/flow \
	PORT_ABSTRACT=$(abspath $(PORT_ABSTRACT)) SRAM_LIBERTY=$(abspath $(SRAM_LIBERTY)) \
	NUM_CORES=$(FLOW_THREADS) SDC_FILE=$(CURDIR)/$(FLOW_SDC_$(1)) \
	WORK_HOME=$(abspath $(BUILD))/$(1) RESULTS_DIR=$(abspath $(BUILD))/$(1)/results \
	LOG_DIR=$(abspath $(BUILD))/$(1)/logs REPORTS_DIR=$(abspath $(BUILD))/$(1)/reports \
	OBJECTS_DIR=$(abspath $(BUILD))/$(1)/objects \
	-o $(abspath $(BUILD))/$(1)/results/1_2_yosys.v -o $(abspath $(BUILD))/$(1)/results/1_2_yosys.sdc $(2)
endef

# NETLIST INTO THE FLOW
# The netlist comes from our own synthesis, so the flow's synthesis step only reads it into a database.
# A new netlist or SDC reruns every stage. The flow itself decides which later stages a changed script
# or setting reruns, so it is asked every time, unless FLOW_STAGES is set empty. Asked again, the flow
# merges a finished level's GDS anew, with a new date in it.
FLOW_STAGES ?= flow-stages
.PHONY: flow-stages
define level_rules
$(call flow_results,$(1))/1_synth.odb: $(SYNTH_NETLIST_$(1)) $(FLOW_SDC_$(1))
	mkdir -p $(call flow_results,$(1))
	cp $(SYNTH_NETLIST_$(1)) $(call flow_results,$(1))/1_2_yosys.v
	cp $(FLOW_SDC_$(1)) $(call flow_results,$(1))/1_2_yosys.sdc
	$(call flow_make,$(1),do-1_synth)

$(call flow_results,$(1))/3_place.odb: $(call flow_results,$(1))/1_synth.odb $(FLOW_STAGES)
	$(call flow_make,$(1),place)

$(call flow_results,$(1))/4_cts.odb: $(call flow_results,$(1))/3_place.odb $(FLOW_STAGES)
	$(call flow_make,$(1),cts)

$(call flow_results,$(1))/5_route.odb: $(call flow_results,$(1))/4_cts.odb $(FLOW_STAGES)
	$(call flow_make,$(1),route)

$(call flow_results,$(1))/6_final.def: $(call flow_results,$(1))/5_route.odb $(FLOW_STAGES)
	$(call flow_make,$(1),finish)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# PORT
.PHONY: place-port cts-port route-port final-port abstract-port
place-port: $(call flow_results,channel_port)/3_place.odb
cts-port: $(call flow_results,channel_port)/4_cts.odb
route-port: $(call flow_results,channel_port)/5_route.odb
final-port: $(call flow_results,channel_port)/6_final.def

# One LEF, and one Liberty file for each of the slow, typical and fast corners, each written from the
# routed port in a session with that corner alone, from the SDC without set_driving_cell.
abstract-port: $(PORT_ABSTRACT_FILES)

$(PORT_ABSTRACT)/channel_port.sdc: $(call flow_results,channel_port)/6_final.def $(FLOW_SDC_channel_port)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(FLOW_SDC_channel_port) > $@

# The clk_ch arcs then count from the mean arrival at the port's channel registers, as the channel
# budgets do (scripts/reference_view.py). The core_* inputs' hold arcs are raised to the top's promise:
# an arrival no earlier than the port's minimum input delay after its mean clk_core arrival, less the
# hold uncertainty that the top's own check adds (Honolulu-TME plan, Core-side budget). Both figures are
# read from the committed SDCs, and a missing one stops the make.
PORT_CORE_INPUT_MIN = $(shell sed -n 's/^set_input_delay .* -min \([0-9.]*\) $$core_inputs$$/\1/p' constraints/channel_port.func.sdc)
TOP_CORE_HOLD_UNCERTAINTY = $(shell sed -n 's/^set_clock_uncertainty -hold \([0-9.]*\) \[\(all_clocks\|get_clocks .*clk_core.*\)\]$$/\1/p' constraints/honolulu_tme.func.sdc)
$(PORT_ABSTRACT)/channel_port_%.lib: $(PORT_ABSTRACT)/channel_port.sdc flow/scripts/port_abstract.tcl \
		scripts/reference_view.py constraints/honolulu_tme.func.sdc
	@test -n "$(PORT_CORE_INPUT_MIN)" -a -n "$(TOP_CORE_HOLD_UNCERTAINTY)" || \
		{ echo "no core_* minimum input delay in the port's SDC, or no clk_core hold uncertainty in the top's"; exit 1; }
	$(call flow_make,channel_port,CORNERS=$* ABSTRACT_DIR=$(abspath $(PORT_ABSTRACT)) \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/port_abstract.tcl RUN_LOG_NAME_STEM=abstract_$* run)
	python3 scripts/reference_view.py --clock clk_ch --mean $$(cat $(PORT_ABSTRACT)/channel_port_$*.clk_ch_mean) \
		--floor-pins 'core_*' --floor-clock clk_core \
		--floor-value $$(python3 -c 'import sys; print(float(sys.argv[1]) + $(PORT_CORE_INPUT_MIN) - $(TOP_CORE_HOLD_UNCERTAINTY))' \
			$$(cat $(PORT_ABSTRACT)/channel_port_$*.clk_core_mean)) \
		--note "The channel budgets count from there, at the port and at the top; the core_* hold floor is the top's promise." \
		$(PORT_ABSTRACT)/channel_port_$*.model.lib $@

$(PORT_ABSTRACT)/channel_port.lef: $(PORT_ABSTRACT)/channel_port_slow.lib

# TOP
# The clock tree, routing and final stages use the rules of both levels above. Global routing is a
# target of its own, since overflow and timing are judged there before detailed routing.
.PHONY: place-top cts-top grt-top route-top final-top
place-top: $(call flow_results,honolulu_tme)/3_place.odb
cts-top: $(call flow_results,honolulu_tme)/4_cts.odb
grt-top: $(call flow_results,honolulu_tme)/5_1_grt.odb
route-top: $(call flow_results,honolulu_tme)/5_route.odb
final-top: $(call flow_results,honolulu_tme)/6_final.def

$(call flow_results,honolulu_tme)/5_1_grt.odb: $(call flow_results,honolulu_tme)/4_cts.odb $(FLOW_STAGES)
	$(call flow_make,honolulu_tme,grt)

$(call flow_results,honolulu_tme)/1_synth.odb: $(PORT_ABSTRACT_FILES) $(SRAM_LIBERTY_FILES)

# The fakerams' Liberty gives its 227 ps slew limit only as default_max_transition, which the timer
# applies to outputs. The top reads a copy with that limit on every input pin as well, so that repair
# holds the SRAMs' inputs to it.
$(SRAM_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed 's/^\( *\)direction : input;/&\n\1max_transition : 0.227;/' $< > $@

# HAND-OFF VIEWS
# Each level's GDS, LEF, Liberty for each corner, netlist, sign-off's parasitics for each corner and the
# constraints of both modes, in build/views/LEVEL, from the databases that sign-off judged. The port's LEF
# and Liberty are the views that the top was built with. The top's are written like the port's, one
# corner a session from the SDC without set_driving_cell, with every arc counted from the top's clock pins.
# The views are copied with FLOW_STAGES empty, since asking the flow again would merge the GDS anew.
VIEWS := $(BUILD)/views
TOP_VIEWS := $(BUILD)/honolulu_tme/views
TOP_VIEW_FILES := $(TOP_VIEWS)/honolulu_tme_slow.lib $(TOP_VIEWS)/honolulu_tme_typical.lib \
	$(TOP_VIEWS)/honolulu_tme_fast.lib
VIEW_CORNERS := SS TT FF

# The timer's abstract closes every layer over the whole 440 um square. The chip may use the notch and
# route over the block above M7, so the top's LEF is closed only over the L (DIE_AREA) on M1 to M7.
TOP_OUTLINE := 0_0_440_220 0_220_220_440
TOP_LAYERS := M1 M2 M3 M4 M5 M6 M7

$(TOP_VIEWS)/honolulu_tme.sdc: $(call flow_results,honolulu_tme)/6_final.def $(FLOW_SDC_honolulu_tme)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(FLOW_SDC_honolulu_tme) > $@

$(TOP_VIEWS)/honolulu_tme_%.lib: $(TOP_VIEWS)/honolulu_tme.sdc flow/scripts/top_views.tcl
	$(call flow_make,honolulu_tme,CORNERS=$* VIEWS_DIR=$(abspath $(TOP_VIEWS)) \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/top_views.tcl RUN_LOG_NAME_STEM=views_$* run)

# $(1) level, $(2) folder of its LEF and Liberty, $(3) what the views are for
define copy_views
mkdir -p $(VIEWS)/$(1)
python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print("Sign-off verdict of", r["name"] + ":", r["verdict"])' \
	$(BUILD)/signoff/$(1)/report.json > $(VIEWS)/$(1)/README
cp $(call flow_results,$(1))/6_final.gds $(VIEWS)/$(1)/$(1).gds
cp $(call flow_results,$(1))/6_final.v $(VIEWS)/$(1)/$(1).v
$(foreach corner,$(VIEW_CORNERS),cp $(BUILD)/signoff/$(1)/parasitics/$(corner).spef $(VIEWS)/$(1)/$(1)_$(corner).spef
)
cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(2)/$(1).lef $(VIEWS)/$(1)/
for corner in slow typical fast; do cp $(2)/$(1)_$$corner.lib $(VIEWS)/$(1)/; done
printf '%s\n' "Written by make views at commit $$(git rev-parse --short HEAD) from the layout in $(BUILD)." "$(3)" \
	>> $(VIEWS)/$(1)/README
cat $(VIEWS)/$(1)/README
endef

.PHONY: views views-copy
views:
	$(MAKE) --no-print-directory FLOW_STAGES= views-copy

views-copy: $(PORT_ABSTRACT_FILES) $(TOP_VIEW_FILES) $(call flow_results,honolulu_tme)/6_final.def
	rm -rf $(VIEWS)
	$(call copy_views,channel_port,$(PORT_ABSTRACT),These views are for building honolulu_tme. The clk_ch arcs count from the mean arrival at the port's channel registers.)
	$(call copy_views,honolulu_tme,$(TOP_VIEWS),These are the block's views for the chip.)
	python3 scripts/lef_outline.py $(TOP_VIEWS)/honolulu_tme.lef $(VIEWS)/honolulu_tme/honolulu_tme.lef \
		$(foreach rect,$(TOP_OUTLINE),--rect "$(subst _, ,$(rect))") --layers "$(TOP_LAYERS)"
	ls -l $(VIEWS)/channel_port $(VIEWS)/honolulu_tme

# PICTURES AND CHECKS
# The router draws no pictures, so OpenROAD draws them from the DEF written after detailed placement.
LAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(wildcard $(PORT_ABSTRACT)/channel_port.lef)

# ImageMagick reduces the picture to 16 colours, which keeps it under 200 KB for runs/.
# $(1) level, $(2) DEF, $(3) picture
define layout_image
QT_QPA_PLATFORM=offscreen LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$(2) IMAGE_FILE=$(abspath $(3:.png=_full.png)) \
	openroad -no_init -no_splash -exit flow/scripts/layout_image.tcl
convert $(3:.png=_full.png) -colors 16 $(3)
endef

$(BUILD)/%/reports/placed.png: $(BUILD)/%/results/3_place.odb flow/scripts/layout_image.tcl
	$(call layout_image,$*,$(BUILD)/$*/results/3_place.def,$@)

$(BUILD)/%/reports/final.png: $(BUILD)/%/results/6_final.def flow/scripts/layout_image.tcl
	$(call layout_image,$*,$(BUILD)/$*/results/6_final.def,$@)

.PHONY: images final-images check-floorplan
images: $(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/reports/placed.png)
final-images: $(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/reports/final.png)

check-floorplan: $(foreach level,$(FLOW_LEVELS),check-floorplan-$(level))

check-floorplan-%:
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$(BUILD)/$*/results/3_place.def CONFIG_FILE=flow/$*/config.mk \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

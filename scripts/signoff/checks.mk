# OWN SIGN-OFF CHECKS
# The targets that the sign-off command does not measure, each judged on the final layouts.
CHECKS_OUT ?= $(BUILD)/own-checks
CHECK_THREADS ?= 2
CHECK_MODES := func shift
CHECK_CORNERS := SS FF

# TARGETS
CORE_INSERTION_PS := 600
CORE_SKEW_PS := 100
CHANNEL_INSERTION_PS := 350
CHANNEL_SKEW_PS := 80
HOLD_AREA_PCT := 10
SLVT_PCT := 32
PORT_UTILIZATION_PCT := 58
PORT_UTILIZATION_TOLERANCE := 2
CHANNEL_MAX_UM := 12

# INPUTS
# The layouts are the flow's final DEFs. Netlists and parasitics are those that the sign-off exported
# and extracted from them, so that their net names agree; its SPEF of each corner lies in parasitics/.
# The layouts are inputs and never targets here, because the flow's own rules build them.
PORT_SIGNOFF ?= $(BUILD)/signoff/channel_port
TOP_SIGNOFF ?= $(BUILD)/signoff/honolulu_tme
PORT_DEF ?= $(BUILD)/channel_port/results/6_final.def
PORT_PLACED_DEF ?= $(BUILD)/channel_port/results/3_place.def
TOP_DEF ?= $(BUILD)/honolulu_tme/results/6_final.def
PORT_NETLIST ?= $(PORT_SIGNOFF)/layout/final.v
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
PORT_PARASITICS ?= $(PORT_SIGNOFF)/parasitics
TOP_PARASITICS ?= $(TOP_SIGNOFF)/parasitics
PORT_VIEWS ?= $(BUILD)/channel_port/abstract
HOLD_PATTERN ?= hold[0-9]*

# LIBRARIES
# The timer drops the clock arc of an ICG whose test enable is held at 1, which leaves the registers
# behind it untimed in shift. The sessions read copies of the flop libraries without that arc condition.
CHECK_LIBERTY := $(CHECKS_OUT)/liberty
check_seq_libs = $(foreach vt,R L SL,$(CHECK_LIBERTY)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
check_libs = $(foreach vt,R L SL,$(foreach group,AO OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_211120.lib.gz) \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz) $(call check_seq_libs,$(1)) $(MACRO_LIBS)
port_view = $(PORT_VIEWS)/channel_port_$(if $(filter SS,$(1)),slow,fast).lib
CHECK_SEQ_LIBS := $(foreach corner,$(CHECK_CORNERS),$(call check_seq_libs,$(corner)))

$(CHECK_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@

CHECK_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(MACRO_LEFS) $(PORT_VIEWS)/channel_port.lef

define newline


endef

check_router = $(ROUTER) -no_init -no_splash -threads $(CHECK_THREADS) -exit

# Every check prints its lines and passes without a miss, and one whose results are missing fails. A bad
# case must give results with a miss.
# $(1) result files
check_verdict = cat $(1) && ! grep -q '^MISS' $(1)
check_misses = cat $(1) && grep -q '^MISS' $(1)

# A session that fails leaves its results out, which fails the check, and the other sessions go on.
# $(1) log
session_failed = { echo "session failed, see $(1):"; tail -n 20 $(1); }

.PHONY: own-checks own-checks-bad
own-checks: own-flat-timing own-clock-trees own-hold-buffers own-slvt own-unloaded own-port-floorplan own-four-state \
	own-four-state-netlist own-latency own-clock-slew
own-checks-bad: own-flat-timing-bad own-core-budget-bad own-clock-trees-bad own-hold-buffers-bad own-slvt-bad own-unloaded-bad own-port-floorplan-bad \
	own-four-state-bad own-four-state-registers-bad own-four-state-netlist-bad own-latency-bad own-clock-slew-bad

# FLAT TIMING AND CLOCK TREES
# One session for each mode and corner, on the top's netlist with the port's netlist in every copy.
# $(1) mode, $(2) corner, $(3) results folder, $(4) top SDC, $(5) port SDC if not the committed one
define flat_session
@mkdir -p $(3) && echo "flat session $(1) $(2) on $(4), log in $(3)/session.log"
@LIB_FILES="$(call check_libs,$(2))" MODE=$(1) CORNER=$(2) RESULTS=$(3) \
	TOP_NETLIST=$(TOP_NETLIST) PORT_NETLIST=$(PORT_NETLIST) \
	TOP_SPEF=$(TOP_PARASITICS)/$(2).spef PORT_SPEF=$(PORT_PARASITICS)/$(2).spef \
	TOP_SDC=$(4) PORT_SDC=$(if $(5),$(5),constraints/channel_port.$(1).sdc) \
	CORE_INSERTION_PS=$(CORE_INSERTION_PS) CORE_SKEW_PS=$(CORE_SKEW_PS) \
	CHANNEL_INSERTION_PS=$(CHANNEL_INSERTION_PS) CHANNEL_SKEW_PS=$(CHANNEL_SKEW_PS) \
	$(check_router) scripts/signoff/flat_timing.tcl > $(3)/session.log 2>&1 || $(call session_failed,$(3)/session.log)
endef

FLAT_RESULTS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS_OUT)/flat/$(mode).$(corner)/timing.txt \
	$(CHECKS_OUT)/flat/$(mode).$(corner)/budgets.txt))
CLOCK_RESULTS := $(foreach corner,$(CHECK_CORNERS),$(CHECKS_OUT)/flat/func.$(corner)/clocks.txt)

.PHONY: own-flat-sessions own-flat-timing own-clock-trees own-flat-timing-bad own-core-budget-bad own-clock-trees-bad
own-flat-sessions: $(CHECK_SEQ_LIBS)
	@rm -rf $(CHECKS_OUT)/flat
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
		$(call flat_session,$(mode),$(corner),$(CHECKS_OUT)/flat/$(mode).$(corner),constraints/honolulu_tme.$(mode).sdc)$(newline)))

own-flat-timing: own-flat-sessions
	@echo "flat timing of $(TOP_NETLIST) with $(PORT_NETLIST) in each u_port, parasitics from $(TOP_PARASITICS) and $(PORT_PARASITICS)"
	@$(call check_verdict,$(FLAT_RESULTS))

own-clock-trees: own-flat-sessions
	@$(call check_verdict,$(CLOCK_RESULTS))

own-flat-timing-bad: $(call check_seq_libs,SS)
	$(call flat_session,func,SS,$(CHECKS_OUT)/bad/flat_timing,tests/cases/flat_timing_bad/honolulu_tme.func.sdc)
	@$(call check_misses,$(CHECKS_OUT)/bad/flat_timing/timing.txt)

# A port SDC that takes a core_* promise later than the top's earliest arrival must fail the budget check.
CORE_BUDGET_BAD := $(CHECKS_OUT)/bad/core_budget
own-core-budget-bad: $(call check_seq_libs,FF)
	@mkdir -p $(CORE_BUDGET_BAD)
	sed 's/-min [0-9.]* $$core_inputs/-min 60 $$core_inputs/' constraints/channel_port.func.sdc > $(CORE_BUDGET_BAD)/channel_port.func.sdc
	grep -q -- '-min 60 $$core_inputs' $(CORE_BUDGET_BAD)/channel_port.func.sdc
	$(call flat_session,func,FF,$(CORE_BUDGET_BAD),constraints/honolulu_tme.func.sdc,$(CORE_BUDGET_BAD)/channel_port.func.sdc)
	@$(call check_misses,$(CORE_BUDGET_BAD)/budgets.txt)

own-clock-trees-bad: $(call check_seq_libs,SS)
	$(call flat_session,func,SS,$(CHECKS_OUT)/bad/clock_trees,tests/cases/clock_trees_bad/honolulu_tme.func.sdc)
	@$(call check_misses,$(CHECKS_OUT)/bad/clock_trees/clocks.txt)

# HOLD BUFFERS AND SLVT SHARE
# $(1) DEF, $(2) results folder
define census_session
@mkdir -p $(2) && echo "cell census of $(1)"
@LEF_FILES="$(CHECK_LEFS)" DEF_FILE=$(1) RESULTS=$(2) HOLD_PATTERN="$(HOLD_PATTERN)" HOLD_AREA_PCT=$(HOLD_AREA_PCT) \
	SLVT_PCT=$(SLVT_PCT) $(check_router) scripts/signoff/cell_census.tcl > $(2)/session.log 2>&1 || \
	$(call session_failed,$(2)/session.log)
endef

# One hold session for each level, mode and corner; the top reads the port's timing view of the corner.
# $(1) level, $(2) mode, $(3) corner, $(4) DEF, $(5) parasitics folder, $(6) further libraries
define hold_session
@echo "hold session $(1) $(2) $(3)"
@LIB_FILES="$(call check_libs,$(3)) $(6)" LEF_FILES="$(CHECK_LEFS)" DEF_FILE=$(4) MODE=$(2) CORNER=$(3) \
	RESULTS=$(CHECKS_OUT)/hold SPEF=$(5)/$(3).spef SDC=constraints/$(1).$(2).sdc \
	$(check_router) scripts/signoff/hold_summary.tcl > $(CHECKS_OUT)/hold/$(1).$(2).$(3).log 2>&1 || \
	$(call session_failed,$(CHECKS_OUT)/hold/$(1).$(2).$(3).log)
endef

HOLD_RESULTS := $(foreach level,channel_port honolulu_tme,$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	$(CHECKS_OUT)/hold/hold.$(level).$(mode).$(corner).tsv)))

.PHONY: own-census own-hold-sessions own-hold-buffers own-slvt own-hold-buffers-bad own-slvt-bad
own-census:
	@rm -rf $(CHECKS_OUT)/census
	$(call census_session,$(PORT_DEF),$(CHECKS_OUT)/census/channel_port)
	$(call census_session,$(TOP_DEF),$(CHECKS_OUT)/census/honolulu_tme)

own-hold-sessions: $(CHECK_SEQ_LIBS)
	@rm -rf $(CHECKS_OUT)/hold && mkdir -p $(CHECKS_OUT)/hold
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
		$(call hold_session,channel_port,$(mode),$(corner),$(PORT_DEF),$(PORT_PARASITICS),)$(newline)))
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
		$(call hold_session,honolulu_tme,$(mode),$(corner),$(TOP_DEF),$(TOP_PARASITICS),$(call port_view,$(corner)))$(newline)))

own-hold-buffers: own-census own-hold-sessions
	@python3 scripts/signoff/hold_table.py --census $(CHECKS_OUT)/census --hold $(HOLD_RESULTS) \
		> $(CHECKS_OUT)/hold/summary.txt; table=$$?; cat $(CHECKS_OUT)/hold/summary.txt; \
		$(call check_verdict,$(CHECKS_OUT)/census/channel_port/hold_area.txt $(CHECKS_OUT)/census/honolulu_tme/hold_area.txt) \
		&& exit $$table

own-slvt: own-census
	@$(call check_verdict,$(CHECKS_OUT)/census/channel_port/slvt.txt $(CHECKS_OUT)/census/honolulu_tme/slvt.txt)

.PHONY: own-unloaded own-unloaded-bad
own-unloaded: own-census
	@$(call check_verdict,$(CHECKS_OUT)/census/channel_port/unloaded.txt $(CHECKS_OUT)/census/honolulu_tme/unloaded.txt)

# The bad layouts are edited copies of the port's, in the check folder.
# $(1) case
define edited_port
@rm -rf $(CHECKS_OUT)/bad/$(1) && mkdir -p $(CHECKS_OUT)/bad/$(1)
@LEF_FILES="$(CHECK_LEFS)" DEF_FILE=$(PORT_DEF) OUTPUT=$(CHECKS_OUT)/bad/$(1)/channel_port.def \
	$(check_router) tests/cases/$(1)/edit.tcl > $(CHECKS_OUT)/bad/$(1)/edit.log 2>&1 || \
	$(call session_failed,$(CHECKS_OUT)/bad/$(1)/edit.log)
endef

own-hold-buffers-bad:
	$(call edited_port,hold_buffers_bad)
	$(call census_session,$(CHECKS_OUT)/bad/hold_buffers_bad/channel_port.def,$(CHECKS_OUT)/bad/hold_buffers_bad/census)
	@$(call check_misses,$(CHECKS_OUT)/bad/hold_buffers_bad/census/hold_area.txt)

own-slvt-bad:
	$(call edited_port,slvt_bad)
	$(call census_session,$(CHECKS_OUT)/bad/slvt_bad/channel_port.def,$(CHECKS_OUT)/bad/slvt_bad/census)
	@$(call check_misses,$(CHECKS_OUT)/bad/slvt_bad/census/slvt.txt)

own-unloaded-bad:
	$(call edited_port,unloaded_bad)
	$(call census_session,$(CHECKS_OUT)/bad/unloaded_bad/channel_port.def,$(CHECKS_OUT)/bad/unloaded_bad/census)
	@$(call check_misses,$(CHECKS_OUT)/bad/unloaded_bad/census/unloaded.txt)

# PORT UTILIZATION AND CHANNELS
# The plan sets the port's outline at 58% utilization of its placed cells, so that figure is judged on
# the placed DEF. The tree, hold buffers and lockups come on top of it, and the channels are read on the
# top's final DEF.
# $(1) DEF, $(2) flow settings, $(3) result
define floorplan_session
@mkdir -p $(dir $(3)) && echo "floorplan check of $(1)"
@LEF_FILES="$(CHECK_LEFS)" DEF_FILE=$(1) CONFIG_FILE=$(2) RESULT=$(3) \
	PORT_UTILIZATION_PCT=$(PORT_UTILIZATION_PCT) PORT_UTILIZATION_TOLERANCE=$(PORT_UTILIZATION_TOLERANCE) \
	CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) $(check_router) scripts/signoff/port_floorplan.tcl > $(3).log 2>&1 || \
	$(call session_failed,$(3).log)
endef

.PHONY: own-port-floorplan own-port-floorplan-bad
own-port-floorplan:
	@rm -rf $(CHECKS_OUT)/floorplan
	$(call floorplan_session,$(PORT_PLACED_DEF),flow/channel_port/config.mk,$(CHECKS_OUT)/floorplan/channel_port.txt)
	$(call floorplan_session,$(TOP_DEF),flow/honolulu_tme/config.mk,$(CHECKS_OUT)/floorplan/honolulu_tme.txt)
	@echo "utilization tolerance: the specification gives none, so +-$(PORT_UTILIZATION_TOLERANCE) points are taken"
	@$(call check_verdict,$(CHECKS_OUT)/floorplan/channel_port.txt $(CHECKS_OUT)/floorplan/honolulu_tme.txt)

own-port-floorplan-bad:
	@rm -rf $(CHECKS_OUT)/bad/port_floorplan && mkdir -p $(CHECKS_OUT)/bad/port_floorplan
	@LEF_FILES="$(CHECK_LEFS)" DEF_FILE=$(PORT_DEF) OUTPUT=$(CHECKS_OUT)/bad/port_floorplan/channel_port.def \
		$(check_router) tests/cases/port_floorplan_bad/edit.tcl > $(CHECKS_OUT)/bad/port_floorplan/edit_port.log 2>&1 || \
		$(call session_failed,$(CHECKS_OUT)/bad/port_floorplan/edit_port.log)
	@LEF_FILES="$(CHECK_LEFS)" DEF_FILE=$(TOP_DEF) OUTPUT=$(CHECKS_OUT)/bad/port_floorplan/honolulu_tme.def \
		$(check_router) tests/cases/port_floorplan_bad/edit.tcl > $(CHECKS_OUT)/bad/port_floorplan/edit_top.log 2>&1 || \
		$(call session_failed,$(CHECKS_OUT)/bad/port_floorplan/edit_top.log)
	$(call floorplan_session,$(CHECKS_OUT)/bad/port_floorplan/channel_port.def,flow/channel_port/config.mk,$(CHECKS_OUT)/bad/port_floorplan/channel_port.txt)
	$(call floorplan_session,$(CHECKS_OUT)/bad/port_floorplan/honolulu_tme.def,flow/honolulu_tme/config.mk,$(CHECKS_OUT)/bad/port_floorplan/honolulu_tme.txt)
	@$(call check_misses,$(CHECKS_OUT)/bad/port_floorplan/channel_port.txt)
	@$(call check_misses,$(CHECKS_OUT)/bad/port_floorplan/honolulu_tme.txt)

# FOUR-STATE RESET AND LATENCY SIMULATIONS
# The top's RTL with the SRAM and cell models, and the bench of these checks. A patch in a bad case is
# applied to a copy of the RTL in the check folder.
TOP_BENCH_MODELS = $(filter tb/models/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/honolulu_tme.json))

# $(1) test, $(2) run folder, $(3) patch or nothing
define top_simulation
@rm -rf $(2) && mkdir -p $(2)
$(if $(3),@mkdir -p $(2)/rtl && cp -r rtl/. $(2)/rtl/ && patch -s -d $(2) -p1 < $(3))
@printf '%s\n' $(if $(3),$(patsubst rtl/%,$(2)/rtl/%,$(TOP_RTL)),$(TOP_RTL)) $(TOP_BENCH_MODELS) scripts/signoff/top_bench.sv > $(2)/files.f
@echo "simulation +test=$(1), log in $(2)/run.log"
@$(call simulate_rtl,$(2)/files.f,top_bench,+test=$(1),$(2)/run.log,600); \
	grep -E '^(ok|MISS) |^ ' $(2)/run.log > $(2)/result.txt; cat $(2)/result.txt
endef

bench_passed = tail -n 1 $(1)/run.log | grep -qx "BENCH PASS"

.PHONY: own-four-state own-latency own-four-state-bad own-four-state-registers-bad own-latency-bad
own-four-state:
	$(call top_simulation,control,$(CHECKS_OUT)/sim/control)
	@$(call bench_passed,$(CHECKS_OUT)/sim/control)

own-latency:
	$(call top_simulation,latency,$(CHECKS_OUT)/sim/latency)
	@$(call bench_passed,$(CHECKS_OUT)/sim/latency)

own-four-state-bad:
	$(call top_simulation,control,$(CHECKS_OUT)/bad/four_state,tests/cases/four_state_bad/front_end.patch)
	@! $(call bench_passed,$(CHECKS_OUT)/bad/four_state)
	@grep -q '^MISS' $(CHECKS_OUT)/bad/four_state/result.txt

# A sample-merge register that keeps its unknown start through the reset gives SMP_DROP an unknown count.
own-four-state-registers-bad:
	$(call top_simulation,control,$(CHECKS_OUT)/bad/four_state_registers,tests/cases/mutant_clash_reset/tracker_sample_merge.patch)
	@! $(call bench_passed,$(CHECKS_OUT)/bad/four_state_registers)
	@grep -q '^MISS SMP_DROP ' $(CHECKS_OUT)/bad/four_state_registers/result.txt

own-latency-bad:
	$(call top_simulation,latency,$(CHECKS_OUT)/bad/latency,tests/cases/latency_bad/transport.patch)
	@! $(call bench_passed,$(CHECKS_OUT)/bad/latency)
	@grep -q '^MISS' $(CHECKS_OUT)/bad/latency/result.txt

# FOUR-STATE RESET ON THE NETLISTS
# The control test of the same bench on the sign-off netlists, with the port's netlist in every u_port.
# The cells come from the kit's models through the scan simulation's list, which adds the LVT and SLVT
# copies, and the SRAMs from the bench's models. The run starts with every flop and latch unknown.
NETLIST_CELLS := $(BUILD)/scan/cells.f
NETLIST_SRAM_MODELS = $(filter tb/models/fakeram%,$(TOP_BENCH_MODELS))
NETLIST_SIMULATION_SECONDS ?= 600

# $(1) run folder, $(2) top netlist
define netlist_simulation
@printf '%s\n' $$(cat $(NETLIST_CELLS)) $(NETLIST_SRAM_MODELS) $(PORT_NETLIST) $(2) scripts/signoff/top_bench.sv > $(1)/files.f
@echo "simulation +test=control of $(2) with $(PORT_NETLIST), log in $(1)/run.log"
@$(call simulate_netlist_bench,$(1)/files.f,top_bench,+test=control,$(1)/run.log,$(NETLIST_SIMULATION_SECONDS)) || \
	$(call session_failed,$(1)/run.log); grep -E '^(ok|MISS) |^ ' $(1)/run.log > $(1)/result.txt; cat $(1)/result.txt
endef

# The bad netlist is a copy of the top's in which the flop of host_req_ready takes its own QN as data.
FOUR_STATE_BAD := $(CHECKS_OUT)/bad/four_state_netlist

.PHONY: own-four-state-netlist own-four-state-netlist-bad
own-four-state-netlist: $(NETLIST_CELLS)
	@rm -rf $(CHECKS_OUT)/sim/netlist && mkdir -p $(CHECKS_OUT)/sim/netlist
	$(call netlist_simulation,$(CHECKS_OUT)/sim/netlist,$(TOP_NETLIST))
	@$(call bench_passed,$(CHECKS_OUT)/sim/netlist)

own-four-state-netlist-bad: $(NETLIST_CELLS)
	@rm -rf $(FOUR_STATE_BAD) && mkdir -p $(FOUR_STATE_BAD)
	@python3 tests/cases/four_state_netlist_bad/hold_register.py $(TOP_NETLIST) $(FOUR_STATE_BAD)/honolulu_tme.v \
		u_front_end.host_req_ready
	$(call netlist_simulation,$(FOUR_STATE_BAD),$(FOUR_STATE_BAD)/honolulu_tme.v)
	@! $(call bench_passed,$(FOUR_STATE_BAD))
	@grep -q '^MISS host_req_ready is unknown' $(FOUR_STATE_BAD)/result.txt
	@grep -q '^MISS host_req_ready never rose' $(FOUR_STATE_BAD)/result.txt

# CLOCK-PIN SLEW
# The requirements ask for this measurement only where an SDC sets a clock-path transition limit; each
# session reports whether its SDC sets one.
# $(1) level, $(2) mode, $(3) corner, $(4) DEF, $(5) parasitics folder, $(6) further libraries, $(7) SDC, $(8) result
define clock_slew_session
@mkdir -p $(dir $(8)) && echo "clock slew session $(1) $(2) $(3) on $(7)"
@LIB_FILES="$(call check_libs,$(3)) $(6)" LEF_FILES="$(CHECK_LEFS)" DEF_FILE=$(4) MODE=$(2) CORNER=$(3) \
	RESULT=$(8) SPEF=$(5)/$(3).spef SDC=$(7) $(check_router) scripts/signoff/clock_slew.tcl > $(8).log 2>&1 || \
	$(call session_failed,$(8).log)
endef

CLOCK_SLEW_RESULTS := $(foreach level,channel_port honolulu_tme,$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	$(CHECKS_OUT)/clock_slew/$(level).$(mode).$(corner).txt)))

.PHONY: own-clock-slew-sessions own-clock-slew own-clock-slew-bad
own-clock-slew-sessions: $(CHECK_SEQ_LIBS)
	@rm -rf $(CHECKS_OUT)/clock_slew
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
		$(call clock_slew_session,channel_port,$(mode),$(corner),$(PORT_DEF),$(PORT_PARASITICS),,constraints/channel_port.$(mode).sdc,$(CHECKS_OUT)/clock_slew/channel_port.$(mode).$(corner).txt)$(newline)))
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
		$(call clock_slew_session,honolulu_tme,$(mode),$(corner),$(TOP_DEF),$(TOP_PARASITICS),$(call port_view,$(corner)),constraints/honolulu_tme.$(mode).sdc,$(CHECKS_OUT)/clock_slew/honolulu_tme.$(mode).$(corner).txt)$(newline)))

own-clock-slew: own-clock-slew-sessions
	@$(call check_verdict,$(CLOCK_SLEW_RESULTS))

own-clock-slew-bad: $(call check_seq_libs,SS)
	$(call clock_slew_session,channel_port,func,SS,$(PORT_DEF),$(PORT_PARASITICS),,tests/cases/clock_slew_bad/channel_port.func.sdc,$(CHECKS_OUT)/bad/clock_slew/result.txt)
	@$(call check_misses,$(CHECKS_OUT)/bad/clock_slew/result.txt)

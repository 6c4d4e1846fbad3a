SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
comma := ,

include tools/tools.mk

# SOURCES
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PORT_RTL := $(call design_files,designs/channel_port.json)
TOP_RTL := $(call design_files,designs/honolulu_tme.json)

# SYNTHESIS
PORT_SYNTH ?= $(BUILD)/channel_port/synth
TOP_SYNTH := $(BUILD)/honolulu_tme/synth
PORT_PARAMETERS ?=

.PHONY: synth synth-port synth-top
synth: synth-port synth-top

synth-port: $(PORT_SYNTH)/synth.v

$(PORT_SYNTH)/synth.v: $(PORT_RTL) constraints/channel_port.func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,channel_port,$(PORT_SYNTH),constraints/channel_port.func.sdc,$(PORT_RTL),-parameters "$(PORT_PARAMETERS)")

# The port stays a black box with its RTL ports until its timing views are built.
synth-top: $(TOP_SYNTH)/synth.v

$(TOP_SYNTH)/synth.v: $(TOP_RTL) constraints/honolulu_tme.func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,honolulu_tme,$(TOP_SYNTH),constraints/honolulu_tme.func.sdc,$(TOP_RTL),-blackbox channel_port -macro_libs "$(MACRO_LIBS)" -macro_lefs "$(MACRO_LEFS)")

# EQUIVALENCE
PORT_EQUIVALENCE ?= $(BUILD)/channel_port/equivalence

.PHONY: equiv-port
equiv-port: $(PORT_SYNTH)/synth.v
	$(call check_equivalence,channel_port,$(PORT_EQUIVALENCE),$(PORT_SYNTH)/synth.v,$(PORT_SYNTH)/stages,$(PORT_RTL),$(PORT_EQUIVALENCE_JOB),$(PORT_PARAMETERS))

# The last netlist of the port's flow in CI is the placed one, with its stitched chains, compared in
# functional mode (scan_en and test_mode held at 0) without the scan outputs.
PORT_PLACED_NETLIST := $(BUILD)/channel_port/placed/channel_port.v

.PHONY: equiv-port-placed
$(PORT_PLACED_NETLIST): $(BUILD)/channel_port/results/3_place.odb
	$(call write_placed_netlist,$(BUILD)/channel_port/results/3_place.odb,$@)

equiv-port-placed: $(PORT_PLACED_NETLIST)
	$(call check_placed_equivalence,channel_port,$(BUILD)/channel_port/equivalence-placed,$(PORT_PLACED_NETLIST),$(PORT_RTL),$(PORT_PLACED_EQUIVALENCE_JOB),$(PLACED_LIBS),scan_out)

# TESTBENCH
.PHONY: bench
bench:
	$(call run_signoff,signoff/channel_port.toml,$(BUILD)/signoff/port-bench,--only lock$(comma)design$(comma)bench)
	$(call run_signoff,signoff/honolulu_tme.toml,$(BUILD)/signoff/top-bench,--only lock$(comma)design$(comma)bench)

# FOUR-STATE BENCH
# The same runs with unknown start values, so a control output that stays unknown after reset fails.
BENCH_FILES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/honolulu_tme.json)
BENCH_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/honolulu_tme.json)

.PHONY: bench-4state
bench-4state:
	mkdir -p $(BUILD)/bench-4state
	printf '%s\n' $(BENCH_FILES) > $(BUILD)/bench-4state/files.f
	$(call simulate_four_state,$(BUILD)/bench-4state/files.f,tb_top,$(BENCH_RUNS),$(BUILD)/bench-4state)

# PROTOCOL CASES ON A WEAKER RULE
# Each patch gives a copy of the RTL the weaker rule of one row in the design review, and the bench run
# named with it must fail on it. The windows of rows M2, M3, M6 and M7 lie inside the top, where the bench
# can't aim, so a proof on the units stands as their test: it must pass on the RTL and fail on the patch
# (scripts/proofs/protocol). CASE=NAME runs one of them.
PROTOCOL_CASES := landing_bad:reset_channel idle_bad:reset_core early_beats_bad:reset_core flag_bypass_bad:copy \
	table_write_bad:home pin_reset_bad:reset_assert
PROTOCOL_PROOF_CASES := staging_reuse_bad:prove-case-m2 landing_bad:prove-case-m3 flag_bypass_bad:prove-case-m6 \
	offer_mark_bad:prove-case-m7
CASE ?= $(sort $(foreach case,$(PROTOCOL_CASES) $(PROTOCOL_PROOF_CASES),$(firstword $(subst :, ,$(case)))))

# $(1) NAME:RUN pairs, each run on a copy of the RTL with the patches of tests/cases/NAME
define run_bench_cases
for case in $(1); do \
	  name=$${case%%:*}; run=$${case#*:}; dir=$(BUILD)/cases/$$name; \
	  rm -rf $$dir && mkdir -p $$dir/rtl && cp -r rtl/. $$dir/rtl/; \
	  for patch in tests/cases/$$name/*.patch; do patch -s -d $$dir -p1 < $$patch || exit 1; done; \
	  printf '%s\n' $(BENCH_FILES) | sed "s#^rtl/#$$dir/rtl/#" > $$dir/files.f; \
	  $(call simulate_case,$$dir/files.f,tb_top,+test=$$run,$$dir/run.log,900); \
	  if tail -n 1 $$dir/run.log | grep -qx "BENCH FAIL"; then \
	    echo "$$name +test=$$run: BENCH FAIL, $$(grep -m 1 'BENCH ERROR' $$dir/run.log)"; \
	  else \
	    echo "$$name +test=$$run: no BENCH FAIL, see $$dir/run.log"; failed="$$failed $$name"; \
	  fi; \
	done
endef

.PHONY: bench-cases-bad
bench-cases-bad:
	@failed=""; \
	$(call run_bench_cases,$(foreach name,$(CASE),$(filter $(name):%,$(PROTOCOL_CASES)))); \
	for case in $(foreach name,$(CASE),$(filter $(name):%,$(PROTOCOL_PROOF_CASES))); do \
	  echo "$${case%%:*}: $${case#*:}"; \
	  $(MAKE) --no-print-directory $${case#*:} || failed="$$failed $${case%%:*}"; \
	done; \
	if [ -n "$$failed" ]; then echo "PROTOCOL CASES NOT CAUGHT:$$failed"; exit 1; fi; \
	echo "PROTOCOL CASES CAUGHT: $(CASE)"

# FAULTS FOR ONE RUN
# One-line faults of the RTL that only one directed run of the testbench catches, each with that run.
BENCH_FAULT_CASES := mutant_aged_credit:stall

.PHONY: bench-faults-bad
bench-faults-bad:
	@failed=""; \
	$(call run_bench_cases,$(BENCH_FAULT_CASES)); \
	if [ -n "$$failed" ]; then echo "FAULT CASES NOT CAUGHT:$$failed"; exit 1; fi; \
	echo "FAULT CASES CAUGHT: $(foreach case,$(BENCH_FAULT_CASES),$(firstword $(subst :, ,$(case))))"

# COVERAGE
# Lines and branches of the RTL that the testbench reaches, at least 90% at each level since RTL freeze.
.PHONY: coverage
coverage:
	$(call run_signoff,signoff/channel_port.toml,$(BUILD)/signoff/port-coverage,--only coverage)
	$(call run_signoff,signoff/honolulu_tme.toml,$(BUILD)/signoff/top-coverage,--only coverage)

# MUTANTS
.PHONY: mutants
mutants:
	$(call run_signoff,signoff/channel_port.toml,$(BUILD)/signoff/port-mutants,--only mutants)
	$(call run_signoff,signoff/honolulu_tme.toml,$(BUILD)/signoff/top-mutants,--only mutants)

# EARLY CONSTRAINT CHECKS
# Each level is judged on its netlist, since CI runs this before placement and a placed layout left in
# build/ may be older than the RTL. A placed DEF given as PORT_EARLY or TOP_EARLY adds the tap rule.
PORT_EARLY ?= $(PORT_SYNTH)/synth.v
TOP_EARLY ?= $(TOP_SYNTH)/synth.v

.PHONY: early
early: $(PORT_EARLY) $(TOP_EARLY)
	$(call run_signoff,signoff/channel_port.toml,$(BUILD)/signoff/port-early,--early $(PORT_EARLY))
	$(call run_signoff,signoff/honolulu_tme.toml,$(BUILD)/signoff/top-early,--early $(TOP_EARLY))

# In CI the port is judged on the DEF that it placed and the top, which CI does not place, on its netlist
# with the port's views.
.PHONY: early-ci
early-ci: $(BUILD)/channel_port/results/3_place.odb $(TOP_SYNTH)/synth.v
	$(call run_signoff,signoff/channel_port.toml,$(BUILD)/signoff/port-early,--early $(BUILD)/channel_port/results/3_place.def)
	$(call run_signoff,signoff/honolulu_tme.toml,$(BUILD)/signoff/top-early,--early $(TOP_SYNTH)/synth.v)

# MODELS
.PHONY: model
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
model:
	@echo "model/murphi/model.mk is missing" >&2; exit 1
endif

# LAYOUT
# flow/flow.mk holds the floorplan, placement, routing and abstract steps of both levels (place-port,
# place-top), which take the netlists above. The flow reads the functional constraints.
# One placement run at a time takes 8 of the machine's 15 cores.
FLOW_THREADS := 8
SYNTH_NETLIST_channel_port := $(PORT_SYNTH)/synth.v
SYNTH_NETLIST_honolulu_tme := $(TOP_SYNTH)/synth.v
FLOW_SDC_channel_port := constraints/channel_port.func.sdc
FLOW_SDC_honolulu_tme := constraints/honolulu_tme.func.sdc

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
.PHONY: place-port place-top
place-port place-top:
	@echo "flow/flow.mk is missing" >&2; exit 1
endif

# SIGN-OFF
# The port runs first, since the top's check of its levels reads the port's report. The routed
# databases come from the flow's final stage. The project's own checks, the scan shift simulations and
# the shift-cut proofs follow, each with its bad case, and every step runs even when one before it fails.
# SIGNOFF_FLAGS=--record writes the figures of both runs to runs/signoff.csv.
# The steps after the two runs take the layouts as they stand (FLOW_STAGES empty): asking the flow again
# would merge the port's GDS anew, and the top's run would then find no port run on that GDS.
SIGNOFF_FLAGS ?=
ifneq ($(wildcard scripts/signoff/checks.mk),)
include scripts/signoff/checks.mk
include scripts/signoff/integration.mk
endif
ifneq ($(wildcard tests/scan/scan.mk),)
include tests/scan/scan.mk
endif

SIGNOFF_STEPS := own-checks own-checks-bad check-floorplan-channel_port check-floorplan-honolulu_tme check-floorplan-bad \
	scan-sim-port scan-sim-top scan-sim-bad scan-sim-top-bad scan-length-bad prove-shift-cuts \
	prove-shift-cuts-top prove-shift-cuts-bad prove-shift-cuts-top-bad prove-func-cuts prove-func-cuts-top prove-func-cuts-bad \
	prove-mutants prove-mutants-bad bench-cases-bad bench-faults-bad bench-port-pins bench-port-pins-bad prove-reset-one-edge \
	prove-reset-one-edge-bad prove-reset-arrival-bounded prove-reset-arrival-bad

define run_signoff_steps
for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory FLOW_STAGES= $$step || failed="$$failed $$step"; done
endef

.PHONY: signoff signoff-steps
signoff: $(BUILD)/channel_port/results/6_final.def $(PORT_ABSTRACT_FILES) $(BUILD)/honolulu_tme/results/6_final.def
	failed=""; \
	$(call run_signoff,signoff/channel_port.toml,$(BUILD)/signoff/channel_port,$(SIGNOFF_FLAGS)) || failed="$$failed channel_port"; \
	$(call run_signoff,signoff/honolulu_tme.toml,$(BUILD)/signoff/honolulu_tme,$(SIGNOFF_FLAGS)) || failed="$$failed honolulu_tme"; \
	$(run_signoff_steps); \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi; echo "ALL SIGN-OFF STEPS PASSED"

# The steps alone, on the layouts and sign-off folders of a finished run.
signoff-steps:
	failed=""; $(run_signoff_steps); \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi; echo "ALL SIGN-OFF STEPS PASSED"

# PLACED DESIGN GATE
# The placed port must have every endpoint constrained, every SDC name matched, every macro legal and
# every supply pin connected. The timer only warns for a name that matches nothing, so the log is read.
PLACED_LIBS = $(foreach vt,R L SL,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2201*.lib*) \
	$(filter-out %250407.lib.gz,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2111*.lib.gz)))

# $(1) DEF, $(2) SDC, $(3) log
define check_placed
LEF_FILES="$(LAYOUT_LEFS)" LIB_FILES="$(PLACED_LIBS)" DEF_FILE=$(1) SDC_FILE=$(2) \
	openroad -no_init -no_splash -exit scripts/check_placed.tcl 2>&1 | grep -v STA-1212 | tee $(3) && \
	! grep -q "STA-[0-9]*\].* not found" $(3)
endef

.PHONY: check-placed-port check-placed-bad
check-placed-port: $(BUILD)/channel_port/results/3_place.odb
	$(call check_placed,$(BUILD)/channel_port/results/3_place.def,constraints/channel_port.func.sdc,$(BUILD)/channel_port/reports/check_placed.log)

# The gate must refuse the bad case in tests/cases: an SDC that names a missing port and clocks half
# the registers.
check-placed-bad: $(BUILD)/channel_port/results/3_place.odb
	mkdir -p $(BUILD)/checks
	! ( $(call check_placed,$(BUILD)/channel_port/results/3_place.def,tests/cases/placed_bad_port/channel_port.sdc,$(BUILD)/checks/check_placed_bad.log) )

# The floorplan check must refuse its bad case in tests/cases too.
.PHONY: check-floorplan-bad
check-floorplan-bad:
	mkdir -p $(BUILD)/checks
	! LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=tests/cases/floorplan_bad_port/channel_port.def \
		CONFIG_FILE=tests/cases/floorplan_bad_port/config.mk \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/checks/check_floorplan_bad.log 2>&1
	grep -q "missed" $(BUILD)/checks/check_floorplan_bad.log

# SHIFT-MODE CUTS
# The shift constraints cut the functional D pins of scan flops, and at the top the ports' pins. The proof
# shows on a level's final netlist that every scan flop takes SI alone in shift and every clock gate is
# held open, and at the top that the ports' outputs reach only D pins and gate enables. It must fail on a
# copy with one SE pin tied low, and on a top with a port output on an SRAM's write enable.
# $(1) level, $(2) netlist, $(3) log, $(4) macro libraries, $(5) partition cells
define prove_shift_cuts
mkdir -p $(dir $(3)) && LIB_FILES="$(PLACED_LIBS) $(4)" NETLIST=$(2) DESIGN=$(1) SHIFT_SDC=constraints/$(1).shift.sdc \
	$(if $(5),PARTITIONS="$(5)" PARTITION_PINS="core_*") \
	$(ROUTER) -no_init -no_splash -exit scripts/proofs/shift_selects_scan.tcl > $(3) 2>&1 && \
	grep -q "^SHIFT CUT PROOF PASSED" $(3)
endef

.PHONY: prove-shift-cuts prove-shift-cuts-top prove-shift-cuts-bad prove-shift-cuts-top-bad
prove-shift-cuts-top: $(BUILD)/honolulu_tme/results/6_final.def
	$(call prove_shift_cuts,honolulu_tme,$(BUILD)/honolulu_tme/results/6_final.v,$(BUILD)/proofs/shift_honolulu_tme.log,$(MACRO_LIBS) $(PORT_ABSTRACT)/channel_port_slow.lib,channel_port)

prove-shift-cuts: $(BUILD)/channel_port/results/6_final.def
	$(call prove_shift_cuts,channel_port,$(BUILD)/channel_port/results/6_final.v,$(BUILD)/proofs/shift_channel_port.log)

# At the top, a port output that reaches an SRAM's write enable must fail the partition boundary check.
prove-shift-cuts-top-bad: $(BUILD)/honolulu_tme/results/6_final.def
	mkdir -p $(BUILD)/proofs
	python3 tests/cases/shift_proof_bad/port_to_sram.py $(BUILD)/honolulu_tme/results/6_final.v $(BUILD)/proofs/shift_top_bad.v
	! ( $(call prove_shift_cuts,honolulu_tme,$(BUILD)/proofs/shift_top_bad.v,$(BUILD)/proofs/shift_top_bad.log,$(MACRO_LIBS) $(PORT_ABSTRACT)/channel_port_slow.lib,channel_port) )
	grep -q "^FAIL .* reaches .*/we_in of fakeram" $(BUILD)/proofs/shift_top_bad.log

prove-shift-cuts-bad: $(BUILD)/channel_port/results/6_final.def
	mkdir -p $(BUILD)/proofs
	python3 tests/cases/shift_proof_bad/tie_enable_low.py $(BUILD)/channel_port/results/6_final.v $(BUILD)/proofs/shift_bad.v
	! ( $(call prove_shift_cuts,channel_port,$(BUILD)/proofs/shift_bad.v,$(BUILD)/proofs/shift_bad.log) )
	grep -q "^FAIL .*/SE is 0 in shift" $(BUILD)/proofs/shift_bad.log

# FUNCTIONAL-MODE CUTS
# The functional constraints cut hold from the lockup latches. The proof shows on a level's final netlist
# that every scan flop takes D alone in functional mode and that the lockups and the level's scan inputs
# reach only SI pins and partitions' scan inputs, and must fail on a copy with one SE pin tied high.
# $(1) level, $(2) netlist, $(3) log, $(4) macro and partition libraries, $(5) partition cells
define prove_func_cuts
mkdir -p $(dir $(3)) && LIB_FILES="$(PLACED_LIBS) $(4)" NETLIST=$(2) DESIGN=$(1) FUNC_SDC=constraints/$(1).func.sdc \
	PARTITIONS="$(5)" $(ROUTER) -no_init -no_splash -exit scripts/proofs/func_ignores_scan.tcl > $(3) 2>&1 && \
	grep -q "^FUNCTIONAL CUT PROOF PASSED" $(3)
endef

.PHONY: prove-func-cuts prove-func-cuts-top prove-func-cuts-bad
prove-func-cuts-top: $(BUILD)/honolulu_tme/results/6_final.def
	$(call prove_func_cuts,honolulu_tme,$(BUILD)/honolulu_tme/results/6_final.v,$(BUILD)/proofs/func_honolulu_tme.log,$(MACRO_LIBS) $(PORT_ABSTRACT)/channel_port_slow.lib,channel_port)

prove-func-cuts: $(BUILD)/channel_port/results/6_final.def
	$(call prove_func_cuts,channel_port,$(BUILD)/channel_port/results/6_final.v,$(BUILD)/proofs/func_channel_port.log)

prove-func-cuts-bad: $(BUILD)/channel_port/results/6_final.def
	mkdir -p $(BUILD)/proofs
	python3 tests/cases/func_proof_bad/tie_enable_high.py $(BUILD)/channel_port/results/6_final.v $(BUILD)/proofs/func_bad.v
	! ( $(call prove_func_cuts,channel_port,$(BUILD)/proofs/func_bad.v,$(BUILD)/proofs/func_bad.log) )
	grep -q "^FAIL .*/SE is 1 in functional mode" $(BUILD)/proofs/func_bad.log

# MUTANT EQUIVALENCE PROOFS
# The top's surviving mutants 106 and 28, each against its patch in tests/cases, and the cases that must
# fail (scripts/proofs/mutants/mutants.mk).
include scripts/proofs/mutants/mutants.mk
include scripts/proofs/protocol/protocol_m2_m7.mk
include scripts/proofs/protocol/protocol_m3_m6.mk
include scripts/proofs/reset_arrival/reset_arrival.mk
include tests/reset_pins/reset_pins.mk

# RESET AT ONE EDGE
# Every handshake flop of the register block must take each reset at one edge (scripts/proofs/reset_one_edge.tcl).
# The bad case lets the core side's handshake take the synchronized core reset directly, and must fail.
RESET_EDGE_OUT := $(BUILD)/proofs/reset_one_edge

# $(1) folder holding rtl/, $(2) output folder
define prove_reset_one_edge
mkdir -p $(2) && RTL_ROOT=$(1) OUT=$(2) yosys -q -l $(2)/yosys.log -c scripts/proofs/reset_one_edge.tcl > $(2)/run.log 2>&1; \
	status=$$?; tail -n 3 $(2)/run.log; exit $$status
endef

.PHONY: prove-reset-one-edge prove-reset-one-edge-bad prove-reset-arrival-bad
prove-reset-one-edge:
	$(call prove_reset_one_edge,.,$(RESET_EDGE_OUT)/rtl)
	grep -q "^RESET EDGE PROOF PASSED" $(RESET_EDGE_OUT)/rtl/run.log

prove-reset-one-edge-bad:
	rm -rf $(RESET_EDGE_OUT)/bad && mkdir -p $(RESET_EDGE_OUT)/bad && cp -r rtl $(RESET_EDGE_OUT)/bad/
	patch -s -d $(RESET_EDGE_OUT)/bad -p1 < tests/cases/reset_edge_bad/register_block.patch
	! ( $(call prove_reset_one_edge,$(RESET_EDGE_OUT)/bad,$(RESET_EDGE_OUT)/bad-run) )
	grep -q "u_core.acknowledge_toggle" $(RESET_EDGE_OUT)/bad-run/run.log

# The bounded reset arrival check must find the counterexample on the same bad case.
prove-reset-arrival-bad:
	@mkdir -p $(RESET_ARRIVAL_OUT)
	RESET_ARRIVAL_DEPTH=60 $(RESET_ARRIVAL_PROOF) tests/cases/reset_edge_bad/register_block.patch \
		$(RESET_ARRIVAL_OUT)/bad $(RESET_ARRIVAL_SECONDS); test $$? -eq 1

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: bench coverage mutants synth place-port abstract-port check-placed-port check-placed-bad \
	check-floorplan-channel_port check-floorplan-bad early-ci equiv-port-placed prove-shift-cuts \
	prove-shift-cuts-bad prove-func-cuts prove-func-cuts-bad scan-sim-port scan-sim-bad scan-length-bad \
	prove-mutants prove-mutants-bad bench-cases-bad bench-faults-bad bench-port-pins bench-port-pins-bad prove-reset-one-edge \
	prove-reset-one-edge-bad prove-reset-arrival-bounded prove-reset-arrival-bad own-four-state own-four-state-bad \
	own-four-state-registers-bad

# TOOLS
SYNTHESIS := gatesyn
EQUIVALENCE := eqcheck
SIMULATOR := poppy
ROUTER := laypnr
SIGNOFF := signoff
THREADS ?= 4
SIGNOFF_THREADS ?= $(THREADS)

# The stock flow runs on the router in place of openroad, with the netlist of our own synthesis.
ROUTER_EXE := $(shell command -v $(ROUTER))
FLOW_TOOL_VARS = OPENROAD_EXE=$(ROUTER_EXE) PNR_TOOL=$(ROUTER)

# LIBRARIES
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# The first flavour gives the flops; SLVT is left to timing repair, which the 32% share bounds.
SYNTH_VTS ?= R L
ss_libs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)
SYNTH_LIBS := $(call ss_libs,$(SYNTH_VTS))
SYNTH_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,$(SYNTH_VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

MACROS := fakeram_256x128 fakeram7_256x256 fakeram_256x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# The platform's own bars, then every flop without a scan twin. DFFASRHQNx1 stays for the reset
# synchronizers, which are kept out of the chains.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHLx* DLLx*

# SYNTHESIS
# $(1) top, $(2) output folder, $(3) constraints, $(4) sources, $(5) further words for tools/synth.tcl
define synthesize
mkdir -p $(2)
$(SYNTHESIS) tools/synth.tcl -top $(1) -out $(2) -sdc $(3) -threads $(THREADS) \
		-libs "$(SYNTH_LIBS)" -lefs "$(SYNTH_LEFS)" -dont_use "$(SYNTH_DONT_USE)" \
		-files "$(4)" $(5) 2>&1 | tee $(2)/synth.log
endef

# EQUIVALENCE
PORT_EQUIVALENCE_JOB := tools/eqcheck_port.yaml
PORT_PLACED_EQUIVALENCE_JOB := tools/eqcheck_port_placed.yaml

# The checker refuses paths through links and inputs in its working folder, so it runs in the real
# folder of $(2) with its inputs in in/ below it.
# $(1) top, $(2) check folder, $(3) netlist, $(4) stages folder, $(5) sources, $(6) job file,
# $(7) top parameters as NAME=VALUE
define check_equivalence
rm -rf $(2)/in && mkdir -p $(2)/in/lib
cp $(SYNTH_LIBS) $(2)/in/lib/
cp $(3) $(2)/in/net.v
cp -r $(4) $(2)/in/stages
$(SYNTHESIS) ref --top $(1) $(foreach parameter,$(7),-G $(parameter)) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) -o $(2)/in/ref.v \
		--findings $(2)/in/findings.txt $(5)
cd $$(realpath $(2)) && $(EQUIVALENCE) --config $(CURDIR)/$(6) 2>&1 | tee check.log
endef

# SIGN-OFF
# $(1) configuration, $(2) output folder, $(3) further words
define run_signoff
$(SIGNOFF) run $(1) -D build=$(BUILD) -j $(SIGNOFF_THREADS) --out $(2) $(3)
endef

# NETLIST OF A PLACED DATABASE
# $(1) database, $(2) netlist
define write_placed_netlist
mkdir -p $(dir $(2))
printf 'read_db %s\nwrite_verilog %s\nexit\n' $(1) $(2) > $(2).tcl
$(ROUTER) -no_init -no_splash -exit $(2).tcl
endef

# EQUIVALENCE OF A PLACED NETLIST
# As check_equivalence, with the libraries of every flavour that timing repair may use. The scan outputs
# carry the chains, which the RTL ties low, so they are taken off both sides.
# $(1) top, $(2) check folder, $(3) netlist, $(4) sources, $(5) job file, $(6) libraries, $(7) scan outputs
define check_placed_equivalence
rm -rf $(2)/in && mkdir -p $(2)/in/lib
cp $(6) $(2)/in/lib/
python3 scripts/strip_outputs.py $(3) $(2)/in/net.v $(7)
$(SYNTHESIS) ref --top $(1) $(foreach lib,$(6),--lib $(lib)) $(foreach port,$(7),--remove-port $(port)) \
		-o $(2)/in/ref.v --findings $(2)/in/findings.txt $(4)
cd $$(realpath $(2)) && $(EQUIVALENCE) --config $(CURDIR)/$(5) 2>&1 | tee check.log
endef

# FOUR-STATE SIMULATION
# Every bench run in the simulator, from unknown flop and memory contents; any failure stops the loop.
# $(1) file list, $(2) bench top, $(3) plusargs, $(4) log folder
define simulate_four_state
mkdir -p $(4)
for run in $(3); do \
	timeout 300 $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 $$run +period_ns=0.941 > $(4)/$${run#+test=}.log 2>&1 || exit 1; \
	tail -n 1 $(4)/$${run#+test=}.log | grep -qx "BENCH PASS" || exit 1; \
	echo "$$run: BENCH PASS"; \
done
endef

# GATE-LEVEL SIMULATION
# Four states, without the cells' timing.
# $(1) file list, $(2) bench top, $(3) plusargs, $(4) log, $(5) time limit in seconds
define simulate_netlist
timeout $(5) $(SIMULATOR) sim -nospecify --threads 2 -f $(1) --top $(2) $(3) > $(4) 2>&1
endef

# RTL SIMULATION
# Four states from unknown flop contents, one run.
# $(1) file list, $(2) bench top, $(3) plusargs, $(4) log, $(5) time limit in seconds
define simulate_rtl
timeout $(5) $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps $(3) > $(4) 2>&1
endef

# GATE-LEVEL RTL BENCH
# An RTL bench on a netlist, four states without the cells' timing. GATE_NETLIST leaves out the bench's
# probes of inner signals, which a netlist does not keep.
# $(1) file list, $(2) bench top, $(3) plusargs, $(4) log, $(5) time limit in seconds
define simulate_netlist_bench
timeout $(5) $(SIMULATOR) sim -nospecify --threads 2 -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps \
	+define+GATE_NETLIST $(3) > $(4) 2>&1
endef

# ONE BENCH RUN ON A CASE
# As the RTL simulation, held to the project's thread count.
# $(1) file list, $(2) bench top, $(3) plusargs, $(4) log, $(5) time limit in seconds
define simulate_case
timeout $(5) $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps $(3) > $(4) 2>&1
endef

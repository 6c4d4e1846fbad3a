# SCAN SHIFT SIMULATION
# Each level's routed netlist shifts a pattern through every chain in the order that the layout wrote.
# A placed netlist can stand in, given as SCAN_PORT_NETLIST or SCAN_TOP_NETLIST, since the order is
# written at placement.
SCAN_BUILD := $(BUILD)/scan
SCAN_PORT_NETLIST ?= $(BUILD)/channel_port/results/6_final.v
SCAN_TOP_NETLIST ?= $(BUILD)/honolulu_tme/results/6_final.v
SCAN_PORT_CHAINS ?= $(BUILD)/channel_port/results/scan_chains.txt
SCAN_TOP_CHAINS ?= $(BUILD)/honolulu_tme/results/scan_chains.txt
SCAN_BENCH := tests/scan/scan_shift.sv

# The flow's last stage writes the netlist beside the DEF.
$(BUILD)/%/results/6_final.v: $(BUILD)/%/results/6_final.def ;

$(BUILD)/honolulu_tme/placed/honolulu_tme.v: $(BUILD)/honolulu_tme/results/3_place.odb
	$(call write_placed_netlist,$<,$@)

# CELL MODELS
# The kit models the RVT cells only. The LVT and SLVT cells that repair places behave alike, so they are
# copies under their own names, without the primitives that the RVT files already declare.
SCAN_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_GROUPS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
SCAN_SRAM_MODELS := $(foreach sram,fakeram_256x128 fakeram7_256x256 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/verilog/$(sram).v)

$(SCAN_BUILD)/cells.f: tests/scan/scan.mk
	mkdir -p $(SCAN_BUILD)/cells
	for group in $(SCAN_CELL_GROUPS); do \
		for flavour in L SL; do \
			awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
				$(SCAN_CELL_MODELS)/asap7sc7p5t_$$group.v | \
				sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" > $(SCAN_BUILD)/cells/$${group%%_*}_$$flavour.v; \
		done; \
	done
	printf '%s\n' $(foreach group,$(SCAN_CELL_GROUPS),$(SCAN_CELL_MODELS)/asap7sc7p5t_$(group).v) \
		$(SCAN_CELL_MODELS)/empty.v $(foreach group,$(SCAN_CELL_GROUPS),$(foreach flavour,L SL,\
		$(SCAN_BUILD)/cells/$(firstword $(subst _, ,$(group)))_$(flavour).v)) > $@

# CHAIN LENGTHS
# No chain may hold more than 2,500 scan flops (the design review, R11), counted through the partitions.
SCAN_CHAIN_LIMIT := 2500

$(SCAN_BUILD)/port_lengths.txt: $(SCAN_PORT_CHAINS) tests/scan/chain_lengths.py
	mkdir -p $(@D)
	python3 tests/scan/chain_lengths.py $(SCAN_PORT_CHAINS) $@ --limit $(SCAN_CHAIN_LIMIT) 2>&1 | tee $(SCAN_BUILD)/port_lengths.log

$(SCAN_BUILD)/top_lengths.txt: $(SCAN_TOP_CHAINS) $(SCAN_PORT_CHAINS) tests/scan/chain_lengths.py
	mkdir -p $(@D)
	python3 tests/scan/chain_lengths.py $(SCAN_TOP_CHAINS) $@ --partition $(SCAN_PORT_CHAINS) --limit $(SCAN_CHAIN_LIMIT) 2>&1 | tee $(SCAN_BUILD)/top_lengths.log

# The bound must refuse the port's own chains when it is set below their length.
.PHONY: scan-length-bad
scan-length-bad: $(SCAN_PORT_CHAINS) tests/scan/chain_lengths.py
	mkdir -p $(SCAN_BUILD)/bad
	! python3 tests/scan/chain_lengths.py $(SCAN_PORT_CHAINS) $(SCAN_BUILD)/bad/short_lengths.txt --limit 1000 \
		> $(SCAN_BUILD)/bad/short_lengths.log 2>&1
	grep -q '^FAIL 4 chains hold more than 1000 flops' $(SCAN_BUILD)/bad/short_lengths.log

# BROKEN CHAIN
# A copy of the port netlist whose chain 1 is cut in the middle, with that flop's SI tied low.
SCAN_BAD_NETLIST := $(SCAN_BUILD)/bad/channel_port.v

$(SCAN_BAD_NETLIST): $(SCAN_PORT_NETLIST) $(SCAN_PORT_CHAINS) tests/scan/cut_link.py
	mkdir -p $(@D)
	python3 tests/scan/cut_link.py $(SCAN_PORT_NETLIST) $(SCAN_PORT_CHAINS) $@ --chain 1

# A copy of the top netlist whose chain 5 is cut among the top's own flops.
SCAN_TOP_BAD_NETLIST := $(SCAN_BUILD)/top_bad/honolulu_tme.v

$(SCAN_TOP_BAD_NETLIST): $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) tests/scan/cut_link.py
	mkdir -p $(@D)
	python3 tests/scan/cut_link.py $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $@ --chain 5

# RUNS
# The simulator's own command comes from the tool include.
scan_simulator = $(if $(value simulate_netlist),,$(error simulate_netlist, which runs the simulator, is not defined))

# $(1) run folder, $(2) netlists and models, $(3) bench top
define scan_file_list
mkdir -p $(1)
printf '%s\n' $$(cat $(SCAN_BUILD)/cells.f) $(2) $(SCAN_BENCH) tests/scan/$(3).sv > $(1)/files.f
endef

.PHONY: scan-sim-port scan-sim-top scan-sim-bad scan-sim-top-bad
scan-sim-port: $(SCAN_BUILD)/cells.f $(SCAN_PORT_NETLIST) $(SCAN_BUILD)/port_lengths.txt $(SCAN_BENCH) tests/scan/port_bench.sv
	$(scan_simulator)
	$(call scan_file_list,$(SCAN_BUILD)/port,$(SCAN_PORT_NETLIST),port_bench)
	$(call simulate_netlist,$(SCAN_BUILD)/port/files.f,port_bench,+chain_lengths=$(SCAN_BUILD)/port_lengths.txt,$(SCAN_BUILD)/port/shift.log,600) || \
		{ tail -n 20 $(SCAN_BUILD)/port/shift.log; exit 1; }
	grep '^chain\|SCAN SHIFT' $(SCAN_BUILD)/port/shift.log
	grep -qx 'SCAN SHIFT PASS' $(SCAN_BUILD)/port/shift.log

scan-sim-top: $(SCAN_BUILD)/cells.f $(SCAN_PORT_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_BUILD)/top_lengths.txt $(SCAN_BENCH) tests/scan/top_bench.sv
	$(scan_simulator)
	$(call scan_file_list,$(SCAN_BUILD)/top,$(SCAN_SRAM_MODELS) $(SCAN_PORT_NETLIST) $(SCAN_TOP_NETLIST),top_bench)
	$(call simulate_netlist,$(SCAN_BUILD)/top/files.f,top_bench,+chain_lengths=$(SCAN_BUILD)/top_lengths.txt,$(SCAN_BUILD)/top/shift.log,1800) || \
		{ tail -n 20 $(SCAN_BUILD)/top/shift.log; exit 1; }
	grep '^chain\|SCAN SHIFT' $(SCAN_BUILD)/top/shift.log
	grep -qx 'SCAN SHIFT PASS' $(SCAN_BUILD)/top/shift.log

# The broken netlist must fail, and on the cut chain: a run that stops for another reason fails the target.
scan-sim-bad: $(SCAN_BUILD)/cells.f $(SCAN_BAD_NETLIST) $(SCAN_BUILD)/port_lengths.txt $(SCAN_BENCH) tests/scan/port_bench.sv
	$(scan_simulator)
	$(call scan_file_list,$(SCAN_BUILD)/bad,$(SCAN_BAD_NETLIST),port_bench)
	! $(call simulate_netlist,$(SCAN_BUILD)/bad/files.f,port_bench,+chain_lengths=$(SCAN_BUILD)/port_lengths.txt,$(SCAN_BUILD)/bad/shift.log,600)
	grep '^chain\|SCAN SHIFT' $(SCAN_BUILD)/bad/shift.log
	grep -q '^chain 1: .* FAIL$$' $(SCAN_BUILD)/bad/shift.log
	grep -q 'SCAN SHIFT FAIL' $(SCAN_BUILD)/bad/shift.log

scan-sim-top-bad: $(SCAN_BUILD)/cells.f $(SCAN_PORT_NETLIST) $(SCAN_TOP_BAD_NETLIST) $(SCAN_BUILD)/top_lengths.txt $(SCAN_BENCH) tests/scan/top_bench.sv
	$(scan_simulator)
	$(call scan_file_list,$(SCAN_BUILD)/top_bad,$(SCAN_SRAM_MODELS) $(SCAN_PORT_NETLIST) $(SCAN_TOP_BAD_NETLIST),top_bench)
	! $(call simulate_netlist,$(SCAN_BUILD)/top_bad/files.f,top_bench,+chain_lengths=$(SCAN_BUILD)/top_lengths.txt,$(SCAN_BUILD)/top_bad/shift.log,1800)
	grep '^chain\|SCAN SHIFT' $(SCAN_BUILD)/top_bad/shift.log
	grep -q '^chain 5: .* FAIL$$' $(SCAN_BUILD)/top_bad/shift.log
	grep -q 'SCAN SHIFT FAIL' $(SCAN_BUILD)/top_bad/shift.log

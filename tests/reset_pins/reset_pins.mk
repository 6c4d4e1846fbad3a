# PORT PINS UNDER THE CORE RESET
# +test=reset_assert with the core-side pins of every port instance watched as well (tb/port_pins.sv).
# The sign-off's bench may not reach inside the design, so this bench stands outside its list. The bad
# case runs it on a copy of rtl/ whose core_ready is not gated by the reset, and must fail on that pin.
PORT_PINS_OUT := $(BUILD)/bench-port-pins

# $(1) run folder, $(2) patch or nothing
define port_pins_bench
rm -rf $(1) && mkdir -p $(1)
$(if $(2),mkdir -p $(1)/rtl && cp -r rtl/. $(1)/rtl/ && patch -s -d $(1) -p1 < $(2))
printf '%s\n' $(BENCH_FILES) tb/port_pins.sv $(if $(2),| sed "s#^rtl/#$(1)/rtl/#") > $(1)/files.f
$(call simulate_case,$(1)/files.f,port_pins_bench,+test=reset_assert +period_ns=0.941,$(1)/run.log,900) || true
endef

.PHONY: bench-port-pins bench-port-pins-bad
bench-port-pins:
	$(call port_pins_bench,$(PORT_PINS_OUT))
	if tail -n 1 $(PORT_PINS_OUT)/run.log | grep -qx "BENCH PASS"; then echo "bench-port-pins: BENCH PASS"; \
	else grep "still high at the first edge after [1-9]" $(PORT_PINS_OUT)/run.log; echo "bench-port-pins: no BENCH PASS, see $(PORT_PINS_OUT)/run.log"; exit 1; fi

bench-port-pins-bad:
	$(call port_pins_bench,$(PORT_PINS_OUT)-bad,tests/cases/core_pin_reset_bad/core_side.patch)
	tail -n 1 $(PORT_PINS_OUT)-bad/run.log | grep -qx "BENCH FAIL"
	grep -m 1 "core_ready" $(PORT_PINS_OUT)-bad/run.log

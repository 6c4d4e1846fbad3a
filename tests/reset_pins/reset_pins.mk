# PORT PINS UNDER THE CORE RESET
# +test=reset_assert with the core-side pins of every port instance watched as well (tb/port_pins.sv).
# The sign-off's bench may not reach inside the design, so this bench stands outside its list.
PORT_PINS_OUT := $(BUILD)/bench-port-pins

.PHONY: bench-port-pins
bench-port-pins:
	mkdir -p $(PORT_PINS_OUT)
	printf '%s\n' $(BENCH_FILES) tb/port_pins.sv > $(PORT_PINS_OUT)/files.f
	$(call simulate_case,$(PORT_PINS_OUT)/files.f,port_pins_bench,+test=reset_assert +period_ns=0.941,$(PORT_PINS_OUT)/run.log,900); \
	if tail -n 1 $(PORT_PINS_OUT)/run.log | grep -qx "BENCH PASS"; then echo "bench-port-pins: BENCH PASS"; \
	else grep "still high at the first edge after [1-9]" $(PORT_PINS_OUT)/run.log; echo "bench-port-pins: no BENCH PASS, see $(PORT_PINS_OUT)/run.log"; exit 1; fi

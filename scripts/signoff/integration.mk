# Read after checks.mk, whose inputs, libraries and session helpers these targets take.

# CLOCK INSERTION FOR THE CHIP
# Each clock's arrival at its sinks from the block's pin, flat across the hierarchy, in one session for
# each mode and corner. The inputs are those of the own checks (checks.mk), so the figures come from
# the netlists and parasitics that sign-off wrote. INSERTION_OUT=DIR puts the results elsewhere.
INSERTION_OUT ?= $(BUILD)/integration/insertion

# $(1) mode, $(2) corner, $(3) result
define insertion_session
@mkdir -p $(dir $(3)) && echo "insertion session $(1) $(2), log in $(3).log"
@LIB_FILES="$(call check_libs,$(2))" MODE=$(1) CORNER=$(2) RESULT=$(3) \
	TOP_NETLIST=$(TOP_NETLIST) PORT_NETLIST=$(PORT_NETLIST) \
	TOP_SPEF=$(TOP_PARASITICS)/$(2).spef PORT_SPEF=$(PORT_PARASITICS)/$(2).spef \
	TOP_SDC=$(or $(INSERTION_SDC),constraints/honolulu_tme.$(1).sdc) \
	$(check_router) scripts/signoff/clock_insertion.tcl > $(3).log 2>&1 || $(call session_failed,$(3).log)
endef

INSERTION_RESULTS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(INSERTION_OUT)/$(mode).$(corner).txt))

.PHONY: clock-insertion
clock-insertion: $(CHECK_SEQ_LIBS)
	@rm -rf $(INSERTION_OUT)
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
		$(call insertion_session,$(mode),$(corner),$(INSERTION_OUT)/$(mode).$(corner).txt)$(newline)))
	@$(call check_verdict,$(INSERTION_RESULTS))

# PIN TABLE
# The pins of a level's LEF by interface, as an RST table for the integration notes.
PIN_TABLE_LEF ?= $(BUILD)/views/honolulu_tme/honolulu_tme.lef
PIN_TABLE_OUTLINE ?= $(shell sed -n 's/^export DIE_AREA = //p' flow/honolulu_tme/config.mk)
PIN_TABLE ?= $(BUILD)/integration/pins.rst

# The notch pins stop 0.1 um short of the notch (flow/scripts/top_pins.tcl), so that gap is allowed.
PIN_TABLE_EDGE_GAP ?= 0.1

.PHONY: pin-table
pin-table:
	@mkdir -p $(dir $(PIN_TABLE))
	python3 scripts/pin_table.py --edge-gap $(PIN_TABLE_EDGE_GAP) --outline "$(PIN_TABLE_OUTLINE)" \
		$(PIN_TABLE_LEF) > $(PIN_TABLE).part
	@mv $(PIN_TABLE).part $(PIN_TABLE) && cat $(PIN_TABLE)

# The table must refuse a copy of the LEF with the first pin's shape put 1 um beyond the west edge, and
# one with a line that it cannot read.
PIN_TABLE_BAD := $(dir $(PIN_TABLE))bad

.PHONY: pin-table-bad
pin-table-bad:
	@rm -rf $(PIN_TABLE_BAD) && mkdir -p $(PIN_TABLE_BAD)
	awk '/^  PIN / && !moved { pin = 1 } pin && /^ *RECT / && !moved { $$2 = -1; $$4 = -0.9; moved = 1 } { print }' \
		$(PIN_TABLE_LEF) > $(PIN_TABLE_BAD)/outside.lef
	sed '0,/^  PIN /s//  PINS /' $(PIN_TABLE_LEF) > $(PIN_TABLE_BAD)/unreadable.lef
	! python3 scripts/pin_table.py --edge-gap $(PIN_TABLE_EDGE_GAP) --outline "$(PIN_TABLE_OUTLINE)" $(PIN_TABLE_BAD)/outside.lef \
		> /dev/null 2> $(PIN_TABLE_BAD)/outside.log
	grep "outside the die" $(PIN_TABLE_BAD)/outside.log
	! python3 scripts/pin_table.py --edge-gap $(PIN_TABLE_EDGE_GAP) --outline "$(PIN_TABLE_OUTLINE)" $(PIN_TABLE_BAD)/unreadable.lef \
		> /dev/null 2> $(PIN_TABLE_BAD)/unreadable.log
	grep "unreadable line" $(PIN_TABLE_BAD)/unreadable.log

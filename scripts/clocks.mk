# Foothill-ATS clock tree and re-targeting checks

SHELL := /bin/bash
DESIGN ?= ats_chip
BUILD ?= build/$(DESIGN)
ODB ?= $(BUILD)/final/$(DESIGN).odb
SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
NETLIST ?= $(BUILD)/final/$(DESIGN).v
PARASITICS ?= spef
CHECK_THREADS ?= 4

CLOCK_CHECK := CLOCK_ODB=$(ODB) CLOCK_SPEF_DIR=$(SPEF_DIR) CLOCK_PARASITICS=$(PARASITICS) CLOCK_THREADS=$(CHECK_THREADS) \
	openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_clocks.tcl

.PHONY: check-clocks check-clocks-negative check-retarget check-retarget-negative

# Skew, insertion delay and slew of every tree, each mode at each corner
check-clocks:
	@mkdir -p build/clocks
	set -o pipefail; CLOCK_OUT=build/clocks/clocks $(CLOCK_CHECK) 2>&1 | tee build/clocks/clocks.log

# The tightened targets must fail on a skew, in one mode and corner. Any
# other outcome, a pass or a check that cannot run, fails this target.
check-clocks-negative:
	@mkdir -p build/clocks
	@CLOCK_OUT=build/clocks/clocks_negative CLOCK_TARGETS=tests/cases/clock_targets_tight.tcl CLOCK_MODES=func \
		CLOCK_CORNERS=typical $(CLOCK_CHECK) 2>&1 | tee build/clocks/clocks_negative.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 1 ] && grep -q "FAIL  clk_core skew .* above its target" build/clocks/clocks_negative.log; then \
		echo "make: the clock check failed the tightened targets, as it should"; \
	else \
		echo "make: the clock check gave status $$status on the tightened targets, see build/clocks/clocks_negative.log"; exit 1; \
	fi

# Port-to-port re-targeting latency on the netlist
check-retarget:
	@mkdir -p build/clocks
	set -o pipefail; RETARGET_NETLIST=$(NETLIST) RETARGET_OUT=build/clocks/retarget RETARGET_JOBS=$(CHECK_THREADS) \
		tclsh scripts/check_retarget.tcl 2>&1 | tee build/clocks/retarget.log

# A netlist with three more registers behind the fail and measurement pads
# must fail on the bound
check-retarget-negative:
	@mkdir -p build/clocks
	RETARGET_NETLIST=$(NETLIST) RETARGET_BAD_NETLIST=build/clocks/retarget_extra_stage.v \
		openroad -exit -no_init -threads $(CHECK_THREADS) tests/cases/retarget_extra_stage.tcl
	@RETARGET_NETLIST=build/clocks/retarget_extra_stage.v RETARGET_OUT=build/clocks/retarget_negative RETARGET_JOBS=$(CHECK_THREADS) \
		tclsh scripts/check_retarget.tcl 2>&1 | tee build/clocks/retarget_negative.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 1 ] && grep -q "port-to-port latency .* above the bound" build/clocks/retarget_negative.log; then \
		echo "make: the re-targeting check failed the netlist with added registers, as it should"; \
	else \
		echo "make: the re-targeting check gave status $$status on the netlist with added registers, see build/clocks/retarget_negative.log"; exit 1; \
	fi

# Foothill-ATS supply checks: static IR drop at 1.25 times peak

SHELL := /bin/bash
DESIGN ?= ats_chip
BUILD ?= build/$(DESIGN)

.PHONY: check-ir check-ir-negative

METAL_ODB ?= $(BUILD)/final/$(DESIGN).odb
METAL_IR ?= build/signoff/$(DESIGN)/ir
IR_OUT ?= build/power
IR_IMAGES ?= doc/images
IR_PYTHON := openroad -exit -no_init -no_splash -python

# Drop of each rail from signoff's IR run, scaled to 1.25 times its power, with a map of each rail
check-ir:
	@mkdir -p $(IR_OUT)
	@set -o pipefail; $(IR_PYTHON) scripts/ir_rails.py --ir $(METAL_IR) --odb $(METAL_ODB) --images $(IR_IMAGES) \
		| tee $(IR_OUT)/ir_rails.log

# The check must fail a pin over the limit only after scaling, a voltage that
# is not a number, and a missing folder
check-ir-negative:
	@mkdir -p $(IR_OUT)
	python3 tests/cases/ir_overdrop.py --ir $(METAL_IR) --out $(IR_OUT)/ir_cases
	@set -o pipefail; if $(IR_PYTHON) scripts/ir_rails.py --ir $(IR_OUT)/ir_cases/overdrop | tee $(IR_OUT)/ir_overdrop.log; then \
		echo "make: the IR check passed a drop over the limit"; exit 1; \
	elif grep -q "^ir: MISS  VDD" $(IR_OUT)/ir_overdrop.log && grep -q "^ir: pass  VSS" $(IR_OUT)/ir_overdrop.log \
			&& grep -qF " $$(cat $(IR_OUT)/ir_cases/overdrop/loaded_pin.txt) " $(IR_OUT)/ir_overdrop.log \
			&& grep -q "^ir: FAIL, drop over 2% on VDD$$" $(IR_OUT)/ir_overdrop.log; then \
		echo "make: the IR check failed VDD on the loaded pin, as it should"; \
	else \
		echo "make: the IR check failed, but not on the loaded VDD pin alone"; exit 1; \
	fi
	@set -o pipefail; if $(IR_PYTHON) scripts/ir_rails.py --ir $(IR_OUT)/ir_cases/garbled | tee $(IR_OUT)/ir_garbled.log; then \
		echo "make: the IR check passed a voltage that is not a number"; exit 1; \
	elif grep -q "^ir: FAIL, .*VDD.voltage.csv:[0-9]*: row not understood" $(IR_OUT)/ir_garbled.log; then \
		echo "make: the IR check failed the garbled row, as it should"; \
	else \
		echo "make: the IR check failed, but not on the garbled row"; exit 1; \
	fi
	@set -o pipefail; if $(IR_PYTHON) scripts/ir_rails.py --ir $(IR_OUT)/ir_cases/missing | tee $(IR_OUT)/ir_missing.log; then \
		echo "make: the IR check passed a missing folder"; exit 1; \
	elif grep -q "^ir: FAIL, .*/missing/VDD.tcl not found$$" $(IR_OUT)/ir_missing.log; then \
		echo "make: the IR check failed the missing folder, as it should"; \
	else \
		echo "make: the IR check failed, but not on the missing folder"; exit 1; \
	fi

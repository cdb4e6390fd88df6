# Foothill-ATS hand-off view check

SHELL := /bin/bash
DESIGN ?= ats_chip
BUILD ?= build/$(DESIGN)

.PHONY: check-views check-views-negative

VIEWS_DIR ?= $(BUILD)/views
VIEWS_ODB ?= $(BUILD)/final/$(DESIGN).odb
VIEWS_SIGNOFF ?= build/signoff/$(DESIGN)
VIEWS_OUT ?= build/views_check
VIEWS_THREADS ?= 2
VIEWS_CHECK := VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) VIEWS_OUT=$(VIEWS_OUT) \
	openroad -exit -no_init -threads $(VIEWS_THREADS) scripts/views_check.tcl

# Each view used once: abstract and netlist linked, each corner's model
# timed against the flat database, the netlist held to sign-off's. Every
# step runs, and the target fails at the end if any of them failed.
check-views:
	@mkdir -p $(VIEWS_OUT)
	@set -o pipefail; failed=""; \
	for step in abstract netlist; do \
		VIEWS_STEP=$$step $(VIEWS_CHECK) 2>&1 | tee $(VIEWS_OUT)/$$step.log || failed="$$failed $$step"; \
	done; \
	for corner in slow typ fast; do \
		VIEWS_STEP=flat VIEWS_CORNER=$$corner $(VIEWS_CHECK) 2>&1 | tee $(VIEWS_OUT)/flat_$$corner.log || failed="$$failed flat_$$corner"; \
		VIEWS_STEP=block VIEWS_CORNER=$$corner $(VIEWS_CHECK) 2>&1 | tee $(VIEWS_OUT)/block_$$corner.log || failed="$$failed block_$$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "make: check-views failed:$$failed"; exit 1; fi; \
	echo "make: check-views passed"

# A LEF with one pin renamed must fail the abstract step on that pin
check-views-negative:
	@mkdir -p $(VIEWS_OUT)
	tclsh tests/cases/views_bad_lef.tcl $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_OUT)/bad.lef fill_req
	@VIEWS_STEP=abstract VIEWS_LEF=$(VIEWS_OUT)/bad.lef $(VIEWS_CHECK) 2>&1 | tee $(VIEWS_OUT)/bad_lef.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 1 ] && grep -q "FAIL  1 of .* netlist ports have no matching LEF pin: {fill_req (no LEF pin)}" $(VIEWS_OUT)/bad_lef.log; then \
		echo "make: the view check failed the LEF with fill_req renamed, as it should"; \
	else \
		echo "make: the view check gave status $$status on the LEF with fill_req renamed, see $(VIEWS_OUT)/bad_lef.log"; exit 1; \
	fi

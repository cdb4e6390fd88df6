# Foothill-ATS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN := ats_chip
BUILD := build/$(DESIGN)
THREADS ?= 8
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF := signoff/$(DESIGN).toml
OPENROAD := openroad -exit -no_init -threads $(THREADS)

export BUILD_DIR := $(BUILD)
export RTL_FILES

FLOW_COMMON := flow/config.tcl flow/checks.tcl flow/parasitics.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan pdn place groute picture early check-floorplan check-floorplan-negative floorplan-negative check-chains bench coverage mutants model ci signoff clean FORCE

all: place

# A stage runs when the content of its inputs changes. Its digest file is
# rewritten only then, so make compares digests rather than dates.
define digest
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "make: inputs of $(@D) changed"; fi
endef

# Run a stage, log it and report its time
define stage
	@echo "make: $(1) started"
	@start=$$(date +%s); { $(2); } 2>&1 | tee $(BUILD)/$(1)/$(1).log; status=$$?; \
	echo "make: $(1) took $$(( $$(date +%s) - start )) s"; exit $$status
endef

# Synthesis
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/inputs.sha256: FORCE
	$(call digest,$(RTL_FILES) flow/synth.tcl $(FLOW_COMMON),$(RTL_FILES))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	$(call stage,synth,yosys -q -c flow/synth.tcl)

# Floorplan, pad ring and SRAM placement
floorplan: $(BUILD)/floorplan/$(DESIGN).odb

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call digest,$< flow/floorplan.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	$(call stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

# Power grid
pdn: $(BUILD)/pdn/$(DESIGN).odb

$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call digest,$< flow/pdn.tcl flow/pad_straps.tcl $(FLOW_COMMON))

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha256
	$(call stage,pdn,$(OPENROAD) flow/pdn.tcl)

# Placement
place: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/place/inputs.sha256: $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call digest,$< flow/place.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256
	$(call stage,place,$(OPENROAD) flow/place.tcl)

# Global route, the first stage of routing, with its congestion report
groute: $(BUILD)/groute/$(DESIGN).odb

$(BUILD)/groute/inputs.sha256: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call digest,$< flow/groute.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(BUILD)/groute/$(DESIGN).odb: $(BUILD)/groute/inputs.sha256
	$(call stage,groute,$(OPENROAD) flow/groute.tcl)

# Picture of the placed design for the documents, drawn from its DEF
PICTURE := doc/images/$(DESIGN)_placed.png

picture: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/picture
	$(OPENROAD) flow/picture.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD)/picture/$(DESIGN)_placed.def -rd out=$(PICTURE) -rd size=900

# Checks
early: $(BUILD)/scan/$(DESIGN).odb
	signoff run $(SIGNOFF) --early $<

check-floorplan: $(BUILD)/scan/$(DESIGN).odb
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

# Scan chains traced in the scan stage's netlist: every scan flop on one of
# four chains from its fill_data pad to its pat_data select, balanced within
# one flop
check-chains: $(BUILD)/scan/$(DESIGN).odb
	@mkdir -p build/check_chains
	tclsh scripts/scan_trace.tcl $(BUILD)/scan/$(DESIGN).v build/check_chains

# The floorplan stage must stop on a netlist whose local BIST stages were merged
floorplan-negative: $(BUILD)/synth/$(DESIGN).v
	@mkdir -p build/check_negative/merged
	tclsh tests/cases/synth_merged_stages.tcl $< build/check_negative/merged/synth/$(DESIGN).v
	@if BUILD_DIR=build/check_negative/merged $(OPENROAD) flow/floorplan.tcl > build/check_negative/merged/floorplan.log 2>&1; then \
		echo "make: the floorplan stage passed merged BIST stages"; exit 1; \
	elif grep -q "does not come from a flop of its own wrapper" build/check_negative/merged/floorplan.log; then \
		echo "make: the floorplan stage stopped on merged BIST stages, as it should"; \
	else \
		tail -5 build/check_negative/merged/floorplan.log; echo "make: the floorplan stage failed for another reason"; exit 1; \
	fi

check-floorplan-negative: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p build/check_negative
	$(OPENROAD) tests/cases/floorplan_misplaced.tcl
	@if CHECK_ODB=build/check_negative/$(DESIGN).odb $(OPENROAD) scripts/check_floorplan.tcl; then \
		echo "make: the floorplan check passed a misplaced floorplan"; exit 1; \
	else \
		echo "make: the floorplan check failed the misplaced floorplan, as it should"; \
	fi

# Reset pins and reset synchronizer outputs sampled as data in the
# synthesized netlist, and SPI reset clears of the held SPI request
.PHONY: check-reset-data check-reset-data-negative

check-reset-data: $(BUILD)/synth/$(DESIGN).v
	@mkdir -p build/check_reset_data
	tclsh scripts/check_reset_data.tcl $< 2>&1 | tee build/check_reset_data/reset_data.log

# A reset gated into the hnd_done register and a held request cleared by
# the SPI reset pin must both be found
check-reset-data-negative: $(BUILD)/synth/$(DESIGN).v
	@mkdir -p build/check_negative/reset_data
	tclsh tests/cases/reset_data_gated.tcl $< build/check_negative/reset_data/$(DESIGN).v
	@tclsh scripts/check_reset_data.tcl build/check_negative/reset_data/$(DESIGN).v > build/check_negative/reset_data/reset_data.log 2>&1; \
	status=$$?; grep "negative_reset_gate\|held SPI request register u_core.spi_req_write\|FAIL" build/check_negative/reset_data/reset_data.log; \
	if [ $$status -eq 1 ] && grep -q "FAULT .* through logic, from negative_reset_gate" build/check_negative/reset_data/reset_data.log \
		&& grep -q "FAULT .* clears the held SPI request register u_core.spi_req_write" build/check_negative/reset_data/reset_data.log; then \
		echo "make: the reset data check failed the gated reset and the held request clear, as it should"; \
	else \
		echo "make: the reset data check gave status $$status on the gated reset, see build/check_negative/reset_data/reset_data.log"; exit 1; \
	fi

bench:
	signoff run $(SIGNOFF) --only lock,design,bench

# Line and branch coverage of the bench, in CI from RTL freeze on
coverage:
	signoff run $(SIGNOFF) --only coverage --out build/signoff/coverage

# Mutants of the RTL against the bench; a separate folder keeps the bench's report
mutants:
	signoff run $(SIGNOFF) --only mutants -j 4 --out build/signoff/mutants

# Murphi models of the pattern cache, outside CI
model:
	model/murphi/run.sh

# The bench, coverage, mutants and the flow run side by side, each group
# stopping at its first failure. The early check follows them, since it
# shares the bench's sign-off folder, which a run empties first.
ci:
	@start=$$(date +%s); mkdir -p build/ci; \
	steps() { for target in "$$@"; do echo "make: ci step $$target"; \
		$(MAKE) --no-print-directory $$target || { echo "make: ci step $$target failed"; exit 1; }; done; }; \
	( steps bench check-desc-read-wait check-desc-read-wait-negative check-antenna-negative ) > build/ci/bench.log 2>&1 & pid_bench=$$!; \
	( steps coverage ) > build/ci/coverage.log 2>&1 & pid_coverage=$$!; \
	( steps mutants ) > build/ci/mutants.log 2>&1 & pid_mutants=$$!; \
	( steps place scan check-floorplan check-floorplan-negative floorplan-negative check-chains scan-negative ) \
		> build/ci/flow.log 2>&1 & pid_flow=$$!; \
	failed=""; \
	for group in bench coverage mutants flow; do \
		pid=pid_$$group; \
		wait $${!pid} || failed="$$failed $$group"; \
		echo "make: ci group $$group ended after $$(( $$(date +%s) - start )) s"; \
		cat build/ci/$$group.log; \
	done; \
	if [ -z "$$failed" ]; then \
		echo "make: ci step early"; \
		$(MAKE) --no-print-directory early || failed="$$failed early"; \
	fi; \
	echo "make: ci took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "make: ci failed:$$failed"; exit 1; fi

# Full sign-off of the chip from a clean checkout: the flow to GDS and the
# hand-off views, the sign-off command in every mode and corner, then the
# project's own checks. Every check runs, and the target fails at the end if
# any of them failed.
OWN_CHECKS := check-floorplan-final check-scan-shift check-scan-capture check-bist-netlist check-reset-x \
	check-em check-ir check-tm2 check-route-layers check-antenna check-clocks check-retarget check-views check-reset-data

check-floorplan-final: $(BUILD)/final/$(DESIGN).odb
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

# A run of record writes runs/signoff.csv: make signoff SIGNOFF_FLAGS=--record
SIGNOFF_FLAGS ?=

# Synthesis is named, since sign-off proves the final netlist against it
signoff: synth gds views
	@failed=""; \
	echo "make: signoff run"; \
	signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for target in $(OWN_CHECKS); do \
		echo "make: own check $$target"; \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make: signoff failed:$$failed"; exit 1; fi; \
	echo "make: signoff passed"

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/groute $(BUILD)/picture build/check_negative
include flow/backend.mk
include scripts/sims.mk
include scripts/clocks.mk
include scripts/metal.mk
include scripts/handoff.mk
include scripts/views.mk
include scripts/power.mk
include scripts/proofs.mk

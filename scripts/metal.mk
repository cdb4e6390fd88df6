# Foothill-ATS metal checks: electromigration, TM2.bR, trunk width and signal layers,
# and antennas with the metal and gates inside the SRAMs

SHELL := /bin/bash
DESIGN ?= ats_chip
BUILD ?= build/$(DESIGN)

.PHONY: check-metal check-em check-em-negative check-tm2 check-tm2-negative check-route-layers check-route-layers-negative \
	check-antenna check-antenna-negative

METAL_ODB ?= $(BUILD)/final/$(DESIGN).odb
METAL_GDS ?= $(BUILD)/final/$(DESIGN).gds
METAL_IR ?= build/signoff/$(DESIGN)/ir
METAL_OUT ?= build/metal
METAL_THREADS ?= 4
METAL_DEF ?= $(BUILD)/final/$(DESIGN).def
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
METAL_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
	$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD_PYTHON := openroad -exit -no_init -no_splash -python
OPENROAD_METAL := openroad -exit -no_init -threads $(METAL_THREADS)

check-metal: check-em check-tm2 check-route-layers check-antenna

# Supply currents of signoff's IR run at 1.25 times the workload's power
check-em:
	@mkdir -p $(METAL_OUT)
	@set -o pipefail; $(OPENROAD_PYTHON) scripts/check_em.py --odb $(METAL_ODB) --ir $(METAL_IR) | tee $(METAL_OUT)/em.log

check-em-negative:
	python3 tests/cases/em_overload.py --ir $(METAL_IR) --out $(METAL_OUT)/em_overload
	@set -o pipefail; if $(OPENROAD_PYTHON) scripts/check_em.py --odb $(METAL_ODB) --ir $(METAL_OUT)/em_overload \
			| tee $(METAL_OUT)/em_overload.log; then \
		echo "make: the EM check passed an overloaded segment"; exit 1; \
	elif grep -Eq "FAIL, [1-9][0-9]* items over the limit, [1-9][0-9]* rows unmatched" $(METAL_OUT)/em_overload.log; then \
		echo "make: the EM check failed the overloaded and the unmatched segment, as it should"; \
	else \
		echo "make: the EM check failed, but not on both bad segments"; exit 1; \
	fi

# TopMetal2 spacing beside wide lines on the final GDS
check-tm2:
	@mkdir -p $(METAL_OUT)
	$(KLAYOUT_PYTHON) scripts/check_tm2.py $(METAL_GDS) --report $(METAL_OUT)/tm2_markers.lyrdb

check-tm2-negative:
	@mkdir -p $(METAL_OUT)
	$(KLAYOUT_PYTHON) tests/cases/tm2_spacing.py $(METAL_OUT)/tm2_spacing.gds
	@set -o pipefail; if $(KLAYOUT_PYTHON) scripts/check_tm2.py $(METAL_OUT)/tm2_spacing.gds | tee $(METAL_OUT)/tm2_spacing.log; then \
		echo "make: the TM2.bR check passed the spacing cases"; exit 1; \
	elif grep -q "^tm2: 3 markers$$" $(METAL_OUT)/tm2_spacing.log; then \
		echo "make: the TM2.bR check found exactly the three bad cases, as it should"; \
	else \
		echo "make: the TM2.bR check failed, but not with the three expected markers"; exit 1; \
	fi

# Clock trunk width and signal layers on the routed database
check-route-layers:
	CHECK_ODB=$(METAL_ODB) $(OPENROAD_METAL) scripts/check_routing_layers.tcl

check-route-layers-negative:
	@mkdir -p $(METAL_OUT)
	CHECK_ODB=$(METAL_ODB) BAD_ODB=$(METAL_OUT)/route_layers_bad.odb $(OPENROAD_METAL) tests/cases/route_layers_bad.tcl
	@set -o pipefail; if CHECK_ODB=$(METAL_OUT)/route_layers_bad.odb $(OPENROAD_METAL) scripts/check_routing_layers.tcl \
			| tee $(METAL_OUT)/route_layers_bad.log; then \
		echo "make: the routing layer check passed a narrow clock wire and a high signal wire"; exit 1; \
	elif grep -qF "MISS  $$(awk '$$1 == "narrow" {print $$2}' $(METAL_OUT)/route_layers_bad.nets):" $(METAL_OUT)/route_layers_bad.log \
			&& grep -qF "  $$(awk '$$1 == "high" {print $$2}' $(METAL_OUT)/route_layers_bad.nets): segment on TopMetal2" $(METAL_OUT)/route_layers_bad.log; then \
		echo "make: the routing layer check failed the narrow clock wire and the high signal wire, as it should"; \
	else \
		echo "make: the routing layer check failed, but not on both bad wires"; exit 1; \
	fi

# Antenna ratios on the final GDS with the SRAMs' own metal and gates, a
# diode or driver counted from the metal that joins it (scripts/check_antenna.py)
check-antenna:
	@mkdir -p $(METAL_OUT)
	@set -o pipefail; $(KLAYOUT_PYTHON) scripts/check_antenna.py $(METAL_GDS) --top $(DESIGN) --out $(METAL_OUT)/antenna \
		--threads $(METAL_THREADS) --def $(METAL_DEF) $(foreach lef,$(METAL_LEFS),--lef $(lef)) | tee $(METAL_OUT)/antenna.log

# Three gates with long Metal1 (tests/cases/antenna_cases.py): the check
# must mark the one without a diode and the one whose diode only Metal2
# joins, on every layer, and not the one whose diode is on its Metal1
check-antenna-negative:
	@mkdir -p $(METAL_OUT)
	$(KLAYOUT_PYTHON) tests/cases/antenna_cases.py $(METAL_OUT)/antenna_cases.gds
	@set -o pipefail; if $(KLAYOUT_PYTHON) scripts/check_antenna.py $(METAL_OUT)/antenna_cases.gds --top antenna_cases \
			--out $(METAL_OUT)/antenna_cases --threads 2 | tee $(METAL_OUT)/antenna_cases.log; then \
		echo "make: the antenna check passed a gate without a diode"; exit 1; \
	elif [ "$$(grep -c 'MISS Ant.b_.* gate at (1.000, 0.500)' $(METAL_OUT)/antenna_cases.log)" = 7 ] \
			&& [ "$$(grep -c 'MISS Ant.b_.* gate at (301.000, 0.500)' $(METAL_OUT)/antenna_cases.log)" = 7 ] \
			&& grep -q '^antenna: 31 rules read, 14 markers$$' $(METAL_OUT)/antenna_cases.log; then \
		echo "make: the antenna check failed the gate without a diode and the one whose diode only Metal2 joins, on every layer, and passed the protected one, as it should"; \
	else \
		echo "make: the antenna check failed, but not with the expected fourteen markers"; exit 1; \
	fi

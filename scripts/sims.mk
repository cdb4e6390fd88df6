# Netlist simulations

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

SIM_MK := $(lastword $(MAKEFILE_LIST))
NETLIST ?= build/ats_chip/final/ats_chip.v
SIM_BUILD ?= build/sims
SIM_THREADS ?= 4

# One build folder for each netlist, named after its folder (ats_chip-final)
SIM_TAG = $(subst /,-,$(patsubst build/%,%,$(patsubst %/,%,$(dir $(NETLIST)))))

SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_SRAM_MODELS := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
SIM_LIBERTY_CELLS := $(SIM_BUILD)/cells/sg13g2_stdcell_liberty.v $(SIM_BUILD)/cells/sg13g2_io_liberty.v
SIM_VERILATOR_CELLS := $(SIM_LIBERTY_CELLS) tb/netlist/clock_gate_cells.v $(SIM_SRAM_MODELS)
SIM_ICARUS_CELLS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v $(SIM_SRAM_MODELS)

# Two-state runs start from random register and memory contents
SIM_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(SIM_THREADS) -DFUNCTIONAL \
	--x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
SIM_VERILATOR_RUN := +verilator+rand+reset+2 +verilator+seed+7

.PHONY: check-scan-shift check-scan-shift-negative check-scan-capture check-scan-capture-negative scan-capture-run \
	check-bist-netlist check-bist-netlist-negative check-reset-x check-reset-x-negative check-sims check-sims-negative \
	check-sims-sdf sims-sdf-files check-desc-read-wait check-desc-read-wait-negative

# Stop with a message when the netlist is missing
define sim_need_netlist
	@if [ ! -s $(NETLIST) ]; then echo "sims: FAIL, netlist $(NETLIST) does not exist"; exit 1; fi
endef

# Run one step and report its time
define sim_timed
	@echo "sims: $(1) on $(NETLIST)"
	@start=$$(date +%s); $(2); status=$$?; \
	echo "sims: $(1) took $$(( $$(date +%s) - start )) s"; exit $$status
endef

# Functional cell models from the kit's Liberty, for Verilator
$(SIM_BUILD)/cells/sg13g2_stdcell_liberty.v: $(SIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

$(SIM_BUILD)/cells/sg13g2_io_liberty.v: $(SIM_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Scan shift

SIM_SCAN_DIR = $(SIM_BUILD)/scan/$(SIM_TAG)

$(SIM_BUILD)/scan/%/Vats_scan_tb: tb/scan/ats_scan_tb.sv tb/netlist/physical_cells.tcl $(SIM_VERILATOR_CELLS) $(NETLIST)
	$(call sim_need_netlist)
	@mkdir -p $(@D)
	tclsh tb/netlist/physical_cells.tcl $(NETLIST) $(@D)/physical_cells.v $(SIM_VERILATOR_CELLS)
	$(call sim_timed,verilating the shift testbench,\
		$(SIM_VERILATOR) --top-module ats_scan_tb --Mdir $(@D)/obj -o ../Vats_scan_tb \
		$(SIM_VERILATOR_CELLS) $(@D)/physical_cells.v $(NETLIST) tb/scan/ats_scan_tb.sv > $(@D)/verilator.log 2>&1 \
		|| { tail -20 $(@D)/verilator.log; false; })

check-scan-shift:
	$(call sim_need_netlist)
	@mkdir -p $(SIM_SCAN_DIR)
	$(call sim_timed,tracing the scan chains,tclsh scripts/scan_trace.tcl $(NETLIST) $(SIM_SCAN_DIR) | tee $(SIM_SCAN_DIR)/trace.log)
	@$(MAKE) --no-print-directory -f $(SIM_MK) $(SIM_SCAN_DIR)/Vats_scan_tb NETLIST=$(NETLIST)
	$(call sim_timed,shifting every chain,$(SIM_SCAN_DIR)/Vats_scan_tb $(SIM_VERILATOR_RUN) $$(cat $(SIM_SCAN_DIR)/chains.args) \
		| tee $(SIM_SCAN_DIR)/shift.log && grep -q "^SCAN SHIFT PASS" $(SIM_SCAN_DIR)/shift.log)

# The trace must fail a cut chain and two chains two flops apart, and the
# shift must fail a chain with a stopped clock, which the trace passes.
SIM_SCAN_NEGATIVE = $(SIM_BUILD)/negative/$(SIM_TAG)

check-scan-shift-negative:
	$(call sim_need_netlist)
	@mkdir -p $(SIM_SCAN_NEGATIVE)
	tclsh scripts/scan_trace.tcl $(NETLIST) $(SIM_SCAN_DIR) > $(SIM_SCAN_NEGATIVE)/good_trace.log \
		|| { echo "sims: FAIL, the good netlist does not trace, so no bad one can be made from it"; exit 1; }
	tclsh tests/cases/scan_cut_chain.tcl $(NETLIST) $(SIM_SCAN_DIR)/chains.txt $(SIM_SCAN_NEGATIVE)/scan_cut_chain/ats_chip.v
	@tclsh scripts/scan_trace.tcl $(SIM_SCAN_NEGATIVE)/scan_cut_chain/ats_chip.v $(SIM_SCAN_NEGATIVE)/scan_cut_chain \
		| tee $(SIM_SCAN_NEGATIVE)/scan_cut_chain.log; \
	if [ $${PIPESTATUS[0]} -eq 1 ] && grep -q "FAULT .* on no chain" $(SIM_SCAN_NEGATIVE)/scan_cut_chain.log; then \
		echo "sims: the trace failed the cut chain, as it should"; \
	else \
		echo "sims: FAIL, the trace did not fail the cut chain"; exit 1; \
	fi
	tclsh tests/cases/scan_unbalanced_chains.tcl $(NETLIST) $(SIM_SCAN_DIR)/chains.txt \
		$(SIM_SCAN_NEGATIVE)/scan_unbalanced_chains/ats_chip.v
	@tclsh scripts/scan_trace.tcl $(SIM_SCAN_NEGATIVE)/scan_unbalanced_chains/ats_chip.v \
		$(SIM_SCAN_NEGATIVE)/scan_unbalanced_chains | tee $(SIM_SCAN_NEGATIVE)/scan_unbalanced_chains.log; \
	if [ $${PIPESTATUS[0]} -eq 1 ] && grep -q "FAULT chain lengths" $(SIM_SCAN_NEGATIVE)/scan_unbalanced_chains.log; then \
		echo "sims: the trace failed the unbalanced chains, as it should"; \
	else \
		echo "sims: FAIL, the trace did not fail the unbalanced chains"; exit 1; \
	fi
	tclsh tests/cases/scan_stopped_clock.tcl $(NETLIST) $(SIM_SCAN_DIR)/chains.txt \
		$(SIM_SCAN_NEGATIVE)/scan_stopped_clock/ats_chip.v
	@if $(MAKE) --no-print-directory -f $(SIM_MK) check-scan-shift \
		NETLIST=$(SIM_SCAN_NEGATIVE)/scan_stopped_clock/ats_chip.v > $(SIM_SCAN_NEGATIVE)/scan_stopped_clock.log 2>&1; then \
		echo "sims: FAIL, the shift passed a chain with a stopped clock"; exit 1; \
	fi; \
	grep "^scan: chain\|SCAN SHIFT\|scan trace: \(PASS\|FAIL\)" $(SIM_SCAN_NEGATIVE)/scan_stopped_clock.log; \
	if grep -q "scan trace: PASS" $(SIM_SCAN_NEGATIVE)/scan_stopped_clock.log \
		&& grep -q "^scan: chain 2, .* mismatches" $(SIM_SCAN_NEGATIVE)/scan_stopped_clock.log; then \
		echo "sims: the shift failed chain 2 with its stopped clock, as it should"; \
	else \
		echo "sims: FAIL, the stopped clock was not caught by the shift on chain 2"; exit 1; \
	fi

# Scan capture

SIM_CAPTURE_DIR = $(SIM_BUILD)/capture/$(SIM_TAG)
SIM_CAPTURE_PATTERNS ?= 4
SIM_CAPTURE_SEED ?= 1
SIM_CAPTURE_FILES ?= $(SIM_CAPTURE_DIR)

$(SIM_BUILD)/capture/%/Vats_capture_tb: tb/scan/ats_capture_tb.sv tb/netlist/physical_cells.tcl $(SIM_VERILATOR_CELLS) $(NETLIST)
	$(call sim_need_netlist)
	@mkdir -p $(@D)
	tclsh tb/netlist/physical_cells.tcl $(NETLIST) $(@D)/physical_cells.v $(SIM_VERILATOR_CELLS)
	$(call sim_timed,verilating the capture testbench,\
		$(SIM_VERILATOR) --top-module ats_capture_tb --Mdir $(@D)/obj -o ../Vats_capture_tb \
		$(SIM_VERILATOR_CELLS) $(@D)/physical_cells.v $(NETLIST) tb/scan/ats_capture_tb.sv > $(@D)/verilator.log 2>&1 \
		|| { tail -20 $(@D)/verilator.log; false; })

# Predict the captured state in Icarus, then shift, capture and unload in Verilator.
# A failed chain trace is check-scan-shift's finding, so the capture goes on with the chains it found.
check-scan-capture:
	$(call sim_need_netlist)
	@mkdir -p $(SIM_CAPTURE_DIR)
	$(call sim_timed,tracing the scan chains,tclsh scripts/scan_trace.tcl $(NETLIST) $(SIM_CAPTURE_DIR) > $(SIM_CAPTURE_DIR)/trace.log \
		|| { grep "FAULT\|FAIL" $(SIM_CAPTURE_DIR)/trace.log | head -5; echo "sims: the chain trace failed and the capture uses the chains it found"; }; \
		test -s $(SIM_CAPTURE_DIR)/chains.txt)
	$(call sim_timed,writing the capture patterns,tclsh tb/scan/capture_patterns.tcl $(NETLIST) $(SIM_CAPTURE_DIR)/chains.txt \
		$(SIM_CAPTURE_DIR) $(SIM_CAPTURE_PATTERNS) $(SIM_CAPTURE_SEED) | tee $(SIM_CAPTURE_DIR)/patterns.log)
	$(call sim_timed,compiling the capture model in Icarus,\
		iverilog -g2012 -s ats_capture_model_tb -I$(SIM_CAPTURE_DIR) -o $(SIM_CAPTURE_DIR)/ats_capture_model_tb.vvp \
		tb/scan/ats_capture_model_tb.sv $(NETLIST) $(SIM_ICARUS_CELLS) > $(SIM_CAPTURE_DIR)/iverilog.log 2>&1 \
		|| { grep -v "sorry: ifnone\|sorry: procedural continuous" $(SIM_CAPTURE_DIR)/iverilog.log | tail -20; false; })
	$(call sim_timed,predicting the captured state,vvp -n $(SIM_CAPTURE_DIR)/ats_capture_model_tb.vvp +dir=$(SIM_CAPTURE_DIR) \
		| tee $(SIM_CAPTURE_DIR)/model.log && grep -q "^CAPTURE MODEL DONE" $(SIM_CAPTURE_DIR)/model.log)
	@$(MAKE) --no-print-directory -f $(SIM_MK) scan-capture-run NETLIST=$(NETLIST) SIM_CAPTURE_FILES=$(SIM_CAPTURE_DIR)

# Run the capture testbench on NETLIST against the patterns and prediction in SIM_CAPTURE_FILES
scan-capture-run:
	@$(MAKE) --no-print-directory -f $(SIM_MK) $(SIM_CAPTURE_DIR)/Vats_capture_tb NETLIST=$(NETLIST)
	$(call sim_timed,loading capturing and unloading,$(SIM_CAPTURE_DIR)/Vats_capture_tb $(SIM_VERILATOR_RUN) +dir=$(SIM_CAPTURE_FILES) \
		| tee $(SIM_CAPTURE_DIR)/capture.log && grep -q "^SCAN CAPTURE PASS" $(SIM_CAPTURE_DIR)/capture.log)

# The netlist with one flop's D input cut must fail against the good netlist's prediction, on that flop alone
SIM_CAPTURE_NEGATIVE = $(SIM_BUILD)/negative/$(SIM_TAG)/scan_capture_cut_d

check-scan-capture-negative:
	$(call sim_need_netlist)
	@mkdir -p $(SIM_CAPTURE_NEGATIVE)
	@$(MAKE) --no-print-directory -f $(SIM_MK) check-scan-capture NETLIST=$(NETLIST) > $(SIM_CAPTURE_NEGATIVE)/good.log 2>&1 \
		|| { tail -5 $(SIM_CAPTURE_NEGATIVE)/good.log; echo "sims: FAIL, the good netlist does not pass the capture, so no bad one can be judged"; exit 1; }
	tclsh tests/cases/scan_capture_cut_d.tcl $(NETLIST) $(SIM_CAPTURE_DIR) $(SIM_CAPTURE_NEGATIVE)/ats_chip.v
	@if $(MAKE) --no-print-directory -f $(SIM_MK) scan-capture-run NETLIST=$(SIM_CAPTURE_NEGATIVE)/ats_chip.v \
		SIM_CAPTURE_FILES=$(SIM_CAPTURE_DIR) > $(SIM_CAPTURE_NEGATIVE).log 2>&1; then \
		echo "sims: FAIL, the capture passed a flop with its D input cut"; exit 1; \
	fi; \
	read flop count < $(SIM_CAPTURE_NEGATIVE)/expected_mismatches.txt; \
	grep "^capture: .*mismatches$$\|SCAN CAPTURE" $(SIM_CAPTURE_NEGATIVE).log; \
	if grep -q "^capture: $$count mismatches$$" $(SIM_CAPTURE_NEGATIVE).log \
		&& [ $$(grep "^capture: pattern " $(SIM_CAPTURE_NEGATIVE).log | grep -cF "($$flop):") -eq $$count ]; then \
		echo "sims: the capture failed the cut D input of $$flop in $$count patterns, as it should"; \
	else \
		echo "sims: FAIL, the capture did not fail on $$flop alone in $$count patterns"; exit 1; \
	fi

# Memory BIST

SIM_BIST_DIR = $(SIM_BUILD)/bist/$(SIM_TAG)
SIM_BIST_SOURCES := tb/ats_tb_pkg.sv tb/ats_spi_host.sv tb/bist/ats_bist_tb.sv

$(SIM_BUILD)/bist/%/Vats_bist_tb: $(SIM_BIST_SOURCES) tb/bist/sram_paths.tcl tb/netlist/physical_cells.tcl \
		$(SIM_VERILATOR_CELLS) $(NETLIST)
	$(call sim_need_netlist)
	@mkdir -p $(@D)
	tclsh tb/bist/sram_paths.tcl $(NETLIST) $(@D)/sram_paths.svh
	tclsh tb/netlist/physical_cells.tcl $(NETLIST) $(@D)/physical_cells.v $(SIM_VERILATOR_CELLS)
	$(call sim_timed,verilating the BIST testbench,\
		$(SIM_VERILATOR) --top-module ats_bist_tb --Mdir $(@D)/obj -o ../Vats_bist_tb -I$(@D) -Itb \
		$(SIM_VERILATOR_CELLS) $(@D)/physical_cells.v $(NETLIST) $(SIM_BIST_SOURCES) > $(@D)/verilator.log 2>&1 \
		|| { tail -20 $(@D)/verilator.log; false; })

# Run the BIST testbench: name, plusargs
define sim_bist_run
	$(call sim_timed,BIST run $(1),$(SIM_BIST_DIR)/Vats_bist_tb $(SIM_VERILATOR_RUN) $(2) \
		| tee $(SIM_BIST_DIR)/$(1).log && grep -q "^BIST NETLIST PASS" $(SIM_BIST_DIR)/$(1).log)
endef

check-bist-netlist:
	$(call sim_need_netlist)
	@$(MAKE) --no-print-directory -f $(SIM_MK) $(SIM_BIST_DIR)/Vats_bist_tb NETLIST=$(NETLIST)
	$(call sim_bist_run,clean,+expect=pass)
	$(call sim_bist_run,cache_bank1_fault,+corrupt=u_cache_bank1 +expect=fail)
	$(call sim_bist_run,param_hi_fault,+corrupt=u_param_hi_ram +expect=fail)

# Clean memories with a failure expected must fail the testbench
check-bist-netlist-negative:
	$(call sim_need_netlist)
	@$(MAKE) --no-print-directory -f $(SIM_MK) $(SIM_BIST_DIR)/Vats_bist_tb NETLIST=$(NETLIST)
	@$(SIM_BIST_DIR)/Vats_bist_tb $(SIM_VERILATOR_RUN) $$(cat tests/cases/bist_expect_fail.args) \
		| tee $(SIM_BIST_DIR)/expect_fail.log; \
	if [ $${PIPESTATUS[0]} -ne 0 ] && grep -q "^BIST NETLIST FAIL" $(SIM_BIST_DIR)/expect_fail.log \
		&& grep -q "hnd_pass\[0\] is 1" $(SIM_BIST_DIR)/expect_fail.log; then \
		echo "sims: the BIST testbench failed clean memories that it was told would fail, as it should"; \
	else \
		echo "sims: FAIL, the BIST testbench passed clean memories that it was told would fail"; exit 1; \
	fi

# Four-state reset

SIM_RESET_X_DIR = $(SIM_BUILD)/reset_x/$(SIM_TAG)

check-reset-x:
	$(call sim_need_netlist)
	@mkdir -p $(SIM_RESET_X_DIR)
	$(call sim_timed,compiling the reset testbench in Icarus,\
		iverilog -g2012 -s ats_reset_x_tb -o $(SIM_RESET_X_DIR)/ats_reset_x_tb.vvp \
		tb/ats_tb_pkg.sv tb/reset_x/ats_reset_x_tb.sv $(NETLIST) $(SIM_ICARUS_CELLS) > $(SIM_RESET_X_DIR)/iverilog.log 2>&1 \
		|| { grep -v "sorry: ifnone" $(SIM_RESET_X_DIR)/iverilog.log | tail -20; false; })
	$(call sim_timed,four-state reset run,vvp -n $(SIM_RESET_X_DIR)/ats_reset_x_tb.vvp \
		| tee $(SIM_RESET_X_DIR)/reset_x.log && grep -q "^RESET X PASS" $(SIM_RESET_X_DIR)/reset_x.log)

# An undriven register input behind hnd_done must fail the reset run
check-reset-x-negative:
	$(call sim_need_netlist)
	tclsh tests/cases/reset_x_undriven.tcl $(NETLIST) $(SIM_BUILD)/negative/$(SIM_TAG)/reset_x_undriven/ats_chip.v
	@if $(MAKE) --no-print-directory -f $(SIM_MK) check-reset-x \
		NETLIST=$(SIM_BUILD)/negative/$(SIM_TAG)/reset_x_undriven/ats_chip.v \
		> $(SIM_BUILD)/negative/$(SIM_TAG)/reset_x_undriven.log 2>&1; then \
		echo "sims: FAIL, the reset run passed an unknown hnd_done"; exit 1; \
	fi; \
	grep "ERROR\|RESET X" $(SIM_BUILD)/negative/$(SIM_TAG)/reset_x_undriven.log | head -5; \
	if grep -q "hnd_done x" $(SIM_BUILD)/negative/$(SIM_TAG)/reset_x_undriven.log; then \
		echo "sims: the reset run failed the unknown hnd_done, as it should"; \
	else \
		echo "sims: FAIL, the reset run failed without an unknown hnd_done"; exit 1; \
	fi

# Delay annotation

SIM_ODB ?= $(patsubst %.v,%.odb,$(NETLIST))
SIM_PARASITICS ?= build/signoff/ats_chip/parasitics
SIM_SDF_DIR = $(SIM_BUILD)/sdf/$(SIM_TAG)
SIM_SDF_TIMEOUT ?= 1800
SIM_SDF_CORNERS ?= slow fast
SIM_SPEF_slow := slow_1p08V_125C
SIM_SPEF_fast := fast_1p32V_m40C

# Write each corner's SDF from the final database and its sign-off SPEF
$(SIM_BUILD)/sdf/%.sdf: tb/netlist/write_sdf.tcl $(SIM_ODB)
	@mkdir -p $(@D)
	$(call sim_timed,writing the $(basename $(@F)) SDF,\
		SDF_CORNER=$(basename $(@F)) SDF_ODB=$(SIM_ODB) SDF_SPEF=$(SIM_PARASITICS)/$(SIM_SPEF_$(basename $(@F))).spef SDF_OUT=$@ \
		openroad -exit -no_init -threads $(SIM_THREADS) tb/netlist/write_sdf.tcl > $(@D)/$(basename $(@F))_sdf.log 2>&1 \
		|| { tail -5 $(@D)/$(basename $(@F))_sdf.log; false; })

# Rename the netlist and the SDF for Icarus, and leave out what it cannot take
sims-sdf-files: $(foreach corner,$(SIM_SDF_CORNERS),$(SIM_SDF_DIR)/$(corner).sdf)
	@for corner in $(SIM_SDF_CORNERS); do \
		python3 tb/netlist/sdf_names.py $(NETLIST) $(SIM_SDF_DIR)/$$corner.sdf $(SIM_SDF_DIR)/ats_chip.v \
			$(SIM_SDF_DIR)/$${corner}_icarus.sdf || exit 1; \
	done

# Reset run with each corner's cell delays. It passes only where the reset
# run does, and it reports every SDF message of Icarus by kind.
check-sims-sdf: sims-sdf-files
	@failed=""; \
	for corner in $(SIM_SDF_CORNERS); do \
		run=$(SIM_SDF_DIR)/reset_x_$$corner; \
		delay=max; [ $$corner = fast ] && delay=min; \
		mkdir -p $$run; \
		echo "sims: compiling the reset testbench with specify blocks, $$corner corner"; \
		iverilog -g2012 -gspecify -ginterconnect -T$$delay -DSDF_SCOPE=ats_reset_x_tb.dut \
			-s ats_reset_x_tb -s ats_sdf_annotate -o $$run/ats_reset_x_tb.vvp tb/ats_tb_pkg.sv tb/reset_x/ats_reset_x_tb.sv \
			tb/netlist/sdf_annotate.sv $(SIM_SDF_DIR)/ats_chip.v $(SIM_ICARUS_CELLS) > $$run/iverilog.log 2>&1 \
			|| { tail -20 $$run/iverilog.log; failed="$$failed $$corner"; continue; }; \
		echo "sims: annotating and running, $$corner corner, at most $(SIM_SDF_TIMEOUT) s"; \
		start=$$(date +%s); \
		timeout -s KILL $(SIM_SDF_TIMEOUT) vvp -n $$run/ats_reset_x_tb.vvp +sdf=$(SIM_SDF_DIR)/$${corner}_icarus.sdf +settle_ns=10 > $$run/reset_x.log 2>&1; \
		echo "sims: $$corner run took $$(( $$(date +%s) - start )) s"; \
		grep -o "SDF [A-Z]*: [^:]*:[0-9]*: .*\|^Error: .*\|SDF [A-Z]*: .*: Too many.*" $$run/reset_x.log \
			| sed 's/:[0-9]*: /: /' | sort | uniq -c | sort -rn | head -10; \
		grep "^ERROR\|^reset x\|^RESET X" $$run/reset_x.log | head -16; \
		grep -q "^RESET X PASS" $$run/reset_x.log || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "sims: FAIL, the annotated reset run failed at:$$failed"; exit 1; fi; \
	echo "sims: the annotated reset run passed at $(SIM_SDF_CORNERS)"

# Descriptor read wait

DESC_READ_DIR := build/unit/desc_read
DESC_READ_SEED ?= 1
DESC_READ_SOURCES := tb/unit/desc_read_tb.sv rtl/ats_sram.sv rtl/ats_clock_gate.sv \
	$(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# Compile the testbench with one stream engine and run it: folder, stream engine
define desc_read_run
	@mkdir -p $(1)
	@echo "sims: compiling the descriptor read testbench with $(2)"
	@iverilog -g2012 -DFUNCTIONAL -s desc_read_tb -o $(1)/desc_read_tb.vvp $(2) $(DESC_READ_SOURCES) \
		> $(1)/iverilog.log 2>&1 || { grep -v "sorry: ifnone" $(1)/iverilog.log | tail -20; false; }
	@echo "sims: running the descriptor read testbench, seed $(DESC_READ_SEED)"
	@start=$$(date +%s); vvp -n $(1)/desc_read_tb.vvp +seed=$(DESC_READ_SEED) 2>&1 | tee $(1)/run.log; \
	echo $${PIPESTATUS[0]} > $(1)/status; echo "sims: the descriptor read run took $$(( $$(date +%s) - start )) s"
endef

check-desc-read-wait:
	$(call desc_read_run,$(DESC_READ_DIR)/rtl,rtl/ats_stream.sv)
	@[ "$$(cat $(DESC_READ_DIR)/rtl/status)" = 0 ] && grep -q "^DESC READ WAIT PASS" $(DESC_READ_DIR)/rtl/run.log

# The stream engine without its late read priority must fail the bound
check-desc-read-wait-negative:
	@mkdir -p $(DESC_READ_DIR)/late_read_removed
	tclsh tests/cases/stream_late_read_removed.tcl rtl/ats_stream.sv $(DESC_READ_DIR)/late_read_removed/ats_stream.sv
	$(call desc_read_run,$(DESC_READ_DIR)/late_read_removed,$(DESC_READ_DIR)/late_read_removed/ats_stream.sv)
	@if [ "$$(cat $(DESC_READ_DIR)/late_read_removed/status)" != 0 ] \
		&& grep -q "^DESC READ WAIT FAIL" $(DESC_READ_DIR)/late_read_removed/run.log \
		&& grep -q "over the bound of edge 17" $(DESC_READ_DIR)/late_read_removed/run.log; then \
		echo "sims: the descriptor read testbench failed the stream engine without its late read priority, as it should"; \
	else \
		echo "sims: FAIL, the descriptor read testbench did not fail the bound on the stream engine without its late read priority"; exit 1; \
	fi

# All four, and their negatives
check-sims: check-scan-shift check-scan-capture check-bist-netlist check-reset-x

check-sims-negative: check-scan-shift-negative check-scan-capture-negative check-bist-netlist-negative check-reset-x-negative

# Foothill-ATS back end: scan chains, clock trees, routing and finishing

# A stage database kept on the build machine (scripts/stage_archive.sh) lets
# a later run go on from it:
#   scripts/stage_archive.sh restore fix3 && make signoff RESUME=fix3 THREADS=14
# RESUME names that stage, which then has no rule; its archive holds only
# the database that the flow of this tree makes with the same inputs.
RESUME ?=
ifneq ($(filter-out eco fix1 fix2 fix3 fix4 fix5 resize gates,$(RESUME)),)
$(error RESUME must be eco, fix1 to fix5, resize or gates, not $(RESUME))
endif

.PHONY: scan scan-negative cts route eco fix1 fix2 fix3 fix4 fix5 resize gates diodes settle finish gds views clean-backend

# Scan chains stitched on the placement
scan: $(BUILD)/scan/$(DESIGN).odb

$(BUILD)/scan/inputs.sha256: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call digest,$< flow/scan.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha256
	$(call stage,scan,$(OPENROAD) flow/scan.tcl)

# The scan stage must stop on a plan that splits a synchronizer and unbalances the chains
scan-negative: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p build/check_negative
	@if SCAN_CASE=tests/cases/scan_split_synchronizer.tcl $(OPENROAD) flow/scan.tcl; then \
		echo "make: the scan stage passed a broken chain plan"; exit 1; \
	else \
		echo "make: the scan stage failed the broken chain plan, as it should"; \
	fi

# Clock trees with the clk_core trunk, then timing repair at both corners
cts: $(BUILD)/cts/$(DESIGN).odb

$(BUILD)/cts/inputs.sha256: $(BUILD)/scan/$(DESIGN).odb FORCE
	$(call digest,$< flow/cts.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha256
	$(call stage,cts,$(OPENROAD) flow/cts.tcl)

# Global route, antenna repair, detailed route and extraction
route: $(BUILD)/route/$(DESIGN).odb

$(BUILD)/route/inputs.sha256: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call digest,$< flow/route.tcl flow/trunk.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256
	$(call stage,route,$(OPENROAD) flow/route.tcl)

# Timing repair on the extracted routes in func mode, hold repair in shift
# and capture mode, then antenna repair and the detailed route in a session
# of its own.
# The route is made once more without antenna repair if that stops the
# process, and the log says so.
eco: $(BUILD)/eco/$(DESIGN).odb

$(BUILD)/eco/inputs.sha256: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call digest,$< flow/eco.tcl flow/eco_route.tcl flow/clock_leaves.tcl flow/drivers.tcl flow/trunk.tcl $(FLOW_COMMON) $(CONSTRAINTS))

ifneq ($(RESUME),eco)
$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha256
	$(call stage,eco,ECO_MODE=func $(OPENROAD) flow/eco.tcl && ECO_MODE=shift $(OPENROAD) flow/eco.tcl \
		&& ECO_MODE=capture $(OPENROAD) flow/eco.tcl \
		&& { $(OPENROAD) flow/eco_route.tcl || { echo "make: eco_route.tcl failed so the route is made again without antenna repair"; \
		ECO_ANTENNA=0 $(OPENROAD) flow/eco_route.tcl; }; })
endif

# The last violations, repaired five times on the routed and extracted database:
# clock leaves split where their pins see a slow edge (not in the fifth
# stage, which keeps the clock tree as it is), slew, capacitance,
# setup and hold repaired in func mode and hold in shift and capture mode, and only the
# nets that these repairs touched routed again, with the antenna rounds
# after them. Every other net keeps its wires. Each later stage repairs what
# the one before it left with its new routes, on their extraction.
define fix_stage
$(1): $$(BUILD)/$(1)/$$(DESIGN).odb

$$(BUILD)/$(1)/inputs.sha256: $$(BUILD)/$(2)/$$(DESIGN).odb FORCE
	$$(call digest,$$< flow/eco.tcl flow/eco_route.tcl flow/clock_leaves.tcl flow/drivers.tcl flow/trunk.tcl $$(FLOW_COMMON) $$(CONSTRAINTS))

$$(BUILD)/$(1)/$$(DESIGN).odb: $$(BUILD)/$(1)/inputs.sha256
	$$(call stage,$(1),ECO_STAGE=$(1) ECO_MODE=func $$(OPENROAD) flow/eco.tcl && ECO_STAGE=$(1) ECO_MODE=shift $$(OPENROAD) flow/eco.tcl \
		&& ECO_STAGE=$(1) ECO_MODE=capture $$(OPENROAD) flow/eco.tcl && ECO_STAGE=$(1) $$(OPENROAD) flow/eco_route.tcl)
endef

# A stage restored from its archive (RESUME) keeps its database and has no
# rule, so that the stages after it start from that database
resumable_fix_stage = $(if $(filter $(1),$(RESUME)),,$(eval $(call fix_stage,$(1),$(2))))
$(call resumable_fix_stage,fix1,eco)
$(call resumable_fix_stage,fix2,fix1)
$(call resumable_fix_stage,fix3,fix2)
$(call resumable_fix_stage,fix4,fix3)
$(call resumable_fix_stage,fix5,fix4)

# The last repair on the routes: the fifth fix stage's sessions once more on
# its database, with setup repaired by sizing and pin swaps only
# (flow/resize.tcl), in a folder of its own in which fix4 names the fifth fix
# stage's output and fix5 is this stage's
resize: $(BUILD)/resize/fix5/$(DESIGN).odb

$(BUILD)/resize/inputs.sha256: $(BUILD)/fix5/$(DESIGN).odb FORCE
	$(call digest,$< flow/resize.tcl flow/eco.tcl flow/eco_route.tcl flow/clock_leaves.tcl flow/drivers.tcl flow/trunk.tcl $(FLOW_COMMON) $(CONSTRAINTS))

ifneq ($(RESUME),resize)
$(BUILD)/resize/fix5/$(DESIGN).odb: $(BUILD)/resize/inputs.sha256
	$(call stage,resize,ln -sfn ../fix5 $(BUILD)/resize/fix4 \
		&& export BUILD_DIR=$(BUILD)/resize ECO_STAGE=fix5 && ECO_MODE=func $(OPENROAD) flow/resize.tcl \
		&& ECO_MODE=shift $(OPENROAD) flow/eco.tcl && ECO_MODE=capture $(OPENROAD) flow/eco.tcl && $(OPENROAD) flow/eco_route.tcl)
endif

# The clock gates over 90% of their capacitance limit buffered, then the
# resize stage's repairs once more (flow/gate_buffers.tcl), in a folder of
# its own in which fix4 names the resize stage's output
gates: $(BUILD)/gates/fix5/$(DESIGN).odb

$(BUILD)/gates/inputs.sha256: $(BUILD)/resize/fix5/$(DESIGN).odb FORCE
	$(call digest,$< flow/gate_buffers.tcl flow/resize.tcl flow/eco.tcl flow/eco_route.tcl flow/clock_leaves.tcl flow/drivers.tcl flow/trunk.tcl $(FLOW_COMMON) $(CONSTRAINTS))

ifneq ($(RESUME),gates)
$(BUILD)/gates/fix5/$(DESIGN).odb: $(BUILD)/gates/inputs.sha256
	$(call stage,gates,ln -sfn ../resize/fix5 $(BUILD)/gates/fix4 \
		&& export BUILD_DIR=$(BUILD)/gates ECO_STAGE=fix5 && ECO_MODE=func $(OPENROAD) flow/gate_buffers.tcl \
		&& ECO_MODE=shift $(OPENROAD) flow/eco.tcl && ECO_MODE=capture $(OPENROAD) flow/eco.tcl && $(OPENROAD) flow/eco_route.tcl)
endif

# The diodes stage places an antenna diode beside each SRAM input and runs
# the resize stage's sessions (flow/diodes.tcl) on the gates stage's
# database; the settle stage runs the same sessions once more on the
# diodes stage's routes. Each works in a folder of its own, in which fix4
# names the stage before it and fix5 is the stage's own.
define diode_stage
$(1): $$(BUILD)/$(1)/fix5/$$(DESIGN).odb

$$(BUILD)/$(1)/inputs.sha256: $$(BUILD)/$(2)/fix5/$$(DESIGN).odb FORCE
	$$(call digest,$$< flow/diodes.tcl flow/resize.tcl flow/eco.tcl flow/eco_route.tcl flow/clock_leaves.tcl flow/drivers.tcl flow/trunk.tcl $$(FLOW_COMMON) $$(CONSTRAINTS))

$$(BUILD)/$(1)/fix5/$$(DESIGN).odb: $$(BUILD)/$(1)/inputs.sha256
	$$(call stage,$(1),ln -sfn ../$(2)/fix5 $$(BUILD)/$(1)/fix4 \
		&& export BUILD_DIR=$$(BUILD)/$(1) ECO_STAGE=fix5 && for mode in func shift capture; do ECO_MODE=$$$$mode $$(OPENROAD) flow/diodes.tcl || exit 1; done \
		&& $$(OPENROAD) flow/eco_route.tcl)
endef
$(eval $(call diode_stage,diodes,gates))
$(eval $(call diode_stage,settle,diodes))

# Filler cells, the final database, and the GDS with seal ring and metal fill
finish: $(BUILD)/final/$(DESIGN).odb

gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/inputs.sha256: $(BUILD)/settle/fix5/$(DESIGN).odb FORCE
	$(call digest,$< flow/finish.tcl flow/metal_fill.py $(FLOW_COMMON))

$(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).gds &: $(BUILD)/final/inputs.sha256
	$(call stage,final,$(OPENROAD) flow/finish.tcl)

# Hand-off views of the final database: timing models, SPEF at each corner,
# abstract, netlists with and without supply pins and GDS, then the SDC of
# the shift, capture and bist modes
views: $(BUILD)/views/$(DESIGN).lef

$(BUILD)/views/inputs.sha256: $(BUILD)/final/$(DESIGN).odb FORCE
	$(call digest,$< $(BUILD)/final/$(DESIGN).gds flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(BUILD)/views/$(DESIGN).lef: $(BUILD)/views/inputs.sha256
	$(call stage,views,for corner in slow typ fast; do VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done \
		&& for mode in shift capture bist; do VIEW_CORNER=slow VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl || exit 1; done)

clean-backend:
	rm -rf $(BUILD)/scan $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/fix1 $(BUILD)/fix2 $(BUILD)/fix3 $(BUILD)/fix4 $(BUILD)/fix5 $(BUILD)/resize $(BUILD)/gates $(BUILD)/diodes $(BUILD)/settle $(BUILD)/final $(BUILD)/views build/check_negative/scan

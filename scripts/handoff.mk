# Foothill-ATS hand-off documents

SHELL := /bin/bash
DESIGN ?= ats_chip
BUILD ?= build/$(DESIGN)

.PHONY: pad-order pad-order-negative area-classes

PAD_ORDER_ODB ?= $(BUILD)/final/$(DESIGN).odb
PAD_ORDER_LAYOUT ?= $(PAD_ORDER_ODB)
PAD_ORDER_DOC ?= doc/pad_order.rst
HANDOFF_OUT ?= build/handoff
OPENROAD_HANDOFF := openroad -exit -no_init -threads 1

# Pad order table from the final layout. Name the layout for the document,
# for example PAD_ORDER_LAYOUT="run 032's final layout".
pad-order:
	@mkdir -p $(HANDOFF_OUT)
	set -o pipefail; PAD_ORDER_ODB=$(PAD_ORDER_ODB) PAD_ORDER_OUT=$(PAD_ORDER_DOC) PAD_ORDER_LAYOUT="$(PAD_ORDER_LAYOUT)" \
		$(OPENROAD_HANDOFF) scripts/pad_order.tcl 2>&1 | tee $(HANDOFF_OUT)/pad_order.log

# A ring with one pad removed and one pad without a port must stop the
# table, with both faults named and no document written
pad-order-negative:
	@mkdir -p $(HANDOFF_OUT)
	PAD_ORDER_ODB=$(PAD_ORDER_ODB) BAD_ODB=$(HANDOFF_OUT)/pad_order_missing.odb \
		$(OPENROAD_HANDOFF) tests/cases/pad_order_missing.tcl
	@rm -f $(HANDOFF_OUT)/pad_order_missing.rst
	@PAD_ORDER_ODB=$(HANDOFF_OUT)/pad_order_missing.odb PAD_ORDER_OUT=$(HANDOFF_OUT)/pad_order_missing.rst \
		$(OPENROAD_HANDOFF) scripts/pad_order.tcl 2>&1 | tee $(HANDOFF_OUT)/pad_order_missing.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 1 ] && grep -q "FAULT 86 pads found, 87 expected" $(HANDOFF_OUT)/pad_order_missing.log \
			&& grep -q "FAULT u_pad_hnd_done has no name" $(HANDOFF_OUT)/pad_order_missing.log \
			&& [ ! -e $(HANDOFF_OUT)/pad_order_missing.rst ]; then \
		echo "make: the pad order stopped on the missing and the unnamed pad, as it should"; \
	else \
		echo "make: the pad order gave status $$status on the missing and unnamed pad, see $(HANDOFF_OUT)/pad_order_missing.log"; exit 1; \
	fi

# Standard-cell area by class and by the stage that added it. Name the
# layout for the table, for example AREA_LAYOUT="run 046's final layout".
AREA_LAYOUT ?= $(BUILD)/final/$(DESIGN).odb
area-classes:
	@mkdir -p $(HANDOFF_OUT)
	set -o pipefail; AREA_OUT=$(HANDOFF_OUT)/area_classes.rst AREA_LAYOUT="$(AREA_LAYOUT)" \
		$(OPENROAD_HANDOFF) scripts/area_classes.tcl 2>&1 | tee $(HANDOFF_OUT)/area_classes.log

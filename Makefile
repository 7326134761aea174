# digest matching table: build, test and hand-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8

-include tools/tools.mk
-include flow/flow.mk
-include tb/tb.mk
-include model/model.mk
-include scripts/scripts.mk

.PHONY: help
help:
	@echo "targets: model sim synth place check ci signoff"

.PHONY: ci
ci:
	BUILD=$(BUILD) scripts/ci.sh

# every level from the netlist to GDS, then the sign-off command and the
# project's own checks; a failure here is the next piece of work. With -j 3
# the partition's sign-off runs beside the top's layout, the top is signed
# off once the partition's whole run has passed, and the own checks run
# beside the top's sign-off.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-port signoff-top signoff-checks
signoff: signoff-port signoff-top signoff-checks

signoff-checks: final-port views-port final-top
	$(MAKE) --no-print-directory checks check-floorplan

signoff-port: final-port views-port
	signoff run signoff/dmt_port.toml -j 6 $(SIGNOFF_FLAGS)

signoff-top: final-top signoff-port
	signoff run signoff/dmt_top.toml -j 7 $(SIGNOFF_FLAGS)

# hand-off views of both levels
# The top's GDS holds the partitions' layouts, and each SRAM is an empty cell
# over its abstract, since the kit has no layout for it. The kit has one set
# of extraction rules, so each level has one SPEF, read at every corner.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
handoff_views = $(BUILD)/flow/$(1)/final.gds $(BUILD)/flow/$(1)/final.v $(BUILD)/flow/$(1)/final.spef \
	$(BUILD)/flow/$(1)/views/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/flow/$(1)/views/$(1)_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc)

.PHONY: handoff
handoff: final-port views-port final-top views-top
	@for view in $(call handoff_views,dmt_port) $(call handoff_views,dmt_top); do \
		test -s $$view || { echo "handoff: missing $$view"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for level in dmt_port dmt_top; do \
		cp $(BUILD)/flow/$$level/final.gds $(HANDOFF)/$$level.gds && \
		cp $(BUILD)/flow/$$level/final.v $(HANDOFF)/$$level.v && \
		cp $(BUILD)/flow/$$level/final.spef $(HANDOFF)/$$level.spef && \
		cp $(BUILD)/flow/$$level/views/$$level.lef $(HANDOFF)/ && \
		for corner in $(HANDOFF_CORNERS); do cp $(BUILD)/flow/$$level/views/$${level}_$$corner.lib $(HANDOFF)/ || exit 1; done && \
		for mode in $(HANDOFF_MODES); do cp constraints/$$level.$$mode.sdc $(HANDOFF)/ || exit 1; done || exit 1; \
	done
	cd $(HANDOFF) && { echo "commit $$(git -C $(CURDIR) rev-parse HEAD)"; sha256sum *.gds *.v *.spef *.lef *.lib *.sdc; } > MANIFEST
	@echo "handoff: $$(ls $(HANDOFF) | wc -l) files in $(HANDOFF)"

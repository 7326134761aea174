# digest matching table: build, test and hand-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8

-include tools/tools.mk
-include flow/flow.mk
-include eco/eco.mk
-include tb/tb.mk
-include model/model.mk
-include scripts/scripts.mk

.PHONY: help
help:
	@echo "targets: model sim synth place check ci signoff"

.PHONY: ci
ci:
	BUILD=$(BUILD) scripts/ci.sh

# every level from the netlist to GDS, ECO included, then the sign-off command
# and the project's own checks; a failure here is the next piece of work. With
# -j 3 the partition's sign-off runs beside the top's layout, and the top is
# signed off once the partition's whole run has passed. The ECO'd top is
# signed off after the released top, one whole run at a time, and the own
# checks run beside the sign-off runs.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-port signoff-top signoff-eco1 signoff-checks
signoff: signoff-port signoff-top signoff-eco1 signoff-checks

signoff-checks: final-port views-port final-top final-eco1 synth-eco1 eco1-tree
	$(MAKE) --no-print-directory checks checks-eco1 check-floorplan check-floorplan-eco1

signoff-port: final-port views-port
	signoff run signoff/dmt_port.toml -j 6 $(SIGNOFF_FLAGS)

signoff-top: final-top signoff-port
	signoff run signoff/dmt_top.toml -j 7 $(SIGNOFF_FLAGS)

signoff-eco1: final-eco1 synth-eco1 eco1-tree signoff-top
	signoff run signoff/dmt_top_eco1.toml -j 7 $(SIGNOFF_FLAGS)

# hand-off views of release 1.2: the partition and the ECO'd top
# The top's GDS holds the partitions' layouts, and each SRAM is an empty cell
# over its abstract, since the kit has no layout for it. The kit has one set
# of extraction rules, so each level has one SPEF, read at every corner.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_LEVELS = dmt_port:dmt_port dmt_top:dmt_top_eco1
handoff_views = $(BUILD)/flow/$(2)/final.gds $(BUILD)/flow/$(2)/final.v $(BUILD)/flow/$(2)/final.spef \
	$(BUILD)/flow/$(2)/views/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/flow/$(2)/views/$(1)_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc)

.PHONY: handoff
handoff: final-port views-port final-eco1 views-eco1
	@for view in $(call handoff_views,dmt_port,dmt_port) $(call handoff_views,dmt_top,dmt_top_eco1); do \
		test -s $$view || { echo "handoff: missing $$view"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for entry in $(HANDOFF_LEVELS); do \
		level=$${entry%%:*}; folder=$(BUILD)/flow/$${entry#*:}; \
		cp $$folder/final.gds $(HANDOFF)/$$level.gds && \
		cp $$folder/final.v $(HANDOFF)/$$level.v && \
		cp $$folder/final.spef $(HANDOFF)/$$level.spef && \
		cp $$folder/views/$$level.lef $(HANDOFF)/ && \
		for corner in $(HANDOFF_CORNERS); do cp $$folder/views/$${level}_$$corner.lib $(HANDOFF)/ || exit 1; done && \
		for mode in $(HANDOFF_MODES); do cp constraints/$$level.$$mode.sdc $(HANDOFF)/ || exit 1; done || exit 1; \
	done
	cp $(BUILD)/flow/dmt_top_eco1/reports/eco1_scan_chains_final.rpt $(HANDOFF)/dmt_top.scan_chains
	cd $(HANDOFF) && { echo "commit $$(git -C $(CURDIR) rev-parse HEAD)"; sha256sum *.gds *.v *.spef *.lef *.lib *.sdc *.scan_chains; } > MANIFEST
	@echo "handoff: $$(ls $(HANDOFF) | wc -l) files in $(HANDOFF)"

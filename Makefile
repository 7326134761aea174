# digest matching table: build, test and hand-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8

-include tools/tools.mk
-include flow/flow.mk
-include eco/eco.mk
-include grade/grade.mk
-include grade/bench.mk
-include tb/tb.mk
-include tests/aging_load.mk
-include model/model.mk
-include scripts/scripts.mk
-include scripts/breakdown.mk

.PHONY: help
help:
	@echo "targets: model sim synth place check ci signoff"

.PHONY: ci
ci:
	BUILD=$(BUILD) scripts/ci.sh

# every level from the netlist to GDS, ECO included, both speed grades, then
# the sign-off command and the project's own checks; a failure here is the
# next piece of work. With -j 3 the partitions' sign-off runs beside the
# tops' layouts, and a top is signed off once its partition's whole run has
# passed. Release 1.2's three configurations run one after another, the
# grade's two beside them, and the own checks beside the sign-off runs. A
# release run records the grade alone (GRADE_SIGNOFF_FLAGS=--record), so that
# release 1.2's figures are compared with the record.
SIGNOFF_FLAGS ?=
GRADE_SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-port signoff-top signoff-eco1 signoff-checks signoff-port-1100 signoff-top-1100 signoff-checks-1100
signoff: signoff-port signoff-top signoff-eco1 signoff-checks signoff-port-1100 signoff-top-1100 signoff-checks-1100

signoff-checks: final-port views-port final-top final-eco1 synth-eco1 eco1-tree
	$(MAKE) --no-print-directory checks checks-eco1 check-floorplan check-floorplan-eco1

signoff-checks-1100: views-top-1100
	$(MAKE) --no-print-directory checks-1100 check-floorplan-1100 check-lef-1100 bench-1100

signoff-port-1100: final-port-1100 views-port-1100 g1100-tree
	signoff run signoff/dmt_port_1100.toml -j 6 $(GRADE_SIGNOFF_FLAGS)

signoff-top-1100: final-top-1100 views-top-1100 signoff-port-1100
	signoff run signoff/dmt_top_1100.toml -j 7 $(GRADE_SIGNOFF_FLAGS)

signoff-port: final-port views-port
	signoff run signoff/dmt_port.toml -j 6 $(SIGNOFF_FLAGS)

signoff-top: final-top signoff-port
	signoff run signoff/dmt_top.toml -j 7 $(SIGNOFF_FLAGS)

signoff-eco1: final-eco1 synth-eco1 eco1-tree signoff-top
	signoff run signoff/dmt_top_eco1.toml -j 7 $(SIGNOFF_FLAGS)

# hand-off views of release 1.2 (the partition and the ECO'd top) and, in
# grade_1100/ under the same names, of speed grade 1100, whose shift mode is
# the release's. The top's GDS holds the partitions' layouts, and each SRAM is
# an empty cell over its abstract, since the kit has no layout for it. The kit
# has one set of extraction rules, so each level has one SPEF, read at every
# corner.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
# level:layout folder:functional constraints, for each grade's folder
HANDOFF_RELEASE = dmt_port:dmt_port:dmt_port dmt_top:dmt_top_eco1:dmt_top
HANDOFF_1100 = dmt_port:dmt_port_1100:dmt_port_1100 dmt_top:dmt_top_1100:dmt_top_1100
handoff_views = $(BUILD)/flow/$(2)/final.gds $(BUILD)/flow/$(2)/final.v $(BUILD)/flow/$(2)/final.spef \
	$(BUILD)/flow/$(2)/views/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/flow/$(2)/views/$(1)_$(corner).lib) \
	constraints/$(3).func.sdc constraints/$(1).shift.sdc
handoff_grade_views = $(foreach entry,$(1),$(call handoff_views,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))),$(word 3,$(subst :, ,$(entry)))))

# $(call handoff_copy,ENTRIES,FOLDER)
define handoff_copy
mkdir -p $(2)
for entry in $(1); do \
	level=$$(echo $$entry | cut -d: -f1); folder=$(BUILD)/flow/$$(echo $$entry | cut -d: -f2); \
	func=constraints/$$(echo $$entry | cut -d: -f3).func.sdc; \
	cp $$folder/final.gds $(2)/$$level.gds && \
	cp $$folder/final.v $(2)/$$level.v && \
	cp $$folder/final.spef $(2)/$$level.spef && \
	cp $$folder/views/$$level.lef $(2)/ && \
	for corner in $(HANDOFF_CORNERS); do cp $$folder/views/$${level}_$$corner.lib $(2)/ || exit 1; done && \
	cp $$func $(2)/$$level.func.sdc && cp constraints/$$level.shift.sdc $(2)/ || exit 1; \
done
endef

.PHONY: handoff
handoff: final-port views-port final-eco1 views-eco1 final-port-1100 views-port-1100 final-top-1100 views-top-1100
	@for view in $(call handoff_grade_views,$(HANDOFF_RELEASE)) $(call handoff_grade_views,$(HANDOFF_1100)); do \
		test -s $$view || { echo "handoff: missing $$view"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	$(call handoff_copy,$(HANDOFF_RELEASE),$(HANDOFF))
	cp $(BUILD)/flow/dmt_top_eco1/reports/eco1_scan_chains_final.rpt $(HANDOFF)/dmt_top.scan_chains
	$(call handoff_copy,$(HANDOFF_1100),$(HANDOFF)/grade_1100)
	cd $(HANDOFF) && { echo "commit $$(git -C $(CURDIR) rev-parse HEAD)"; \
		sha256sum *.gds *.v *.spef *.lef *.lib *.sdc *.scan_chains grade_1100/*; } > MANIFEST
	@echo "handoff: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF)"

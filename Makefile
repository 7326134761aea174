# digest matching table: build, test and hand-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
# the kit's platform files, where the open flow is installed on this machine
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

-include tools/tools.mk
-include flow/flow.mk
-include flow/spares.mk
-include eco/eco.mk
-include grade/grade.mk
-include grade/bench.mk
-include revb/revb.mk
-include tb/tb.mk
-include tests/aging_load.mk
-include model/model.mk
-include scripts/scripts.mk
-include scripts/handoff.mk
-include scripts/breakdown.mk

.PHONY: help
help:
	@echo "targets: model sim synth place check ci signoff"

.PHONY: ci
ci:
	BUILD=$(BUILD) scripts/ci.sh

# Revision B and speed grade 1100 from the netlist to GDS, then the sign-off
# command and the project's own checks, and release 1.2's three layouts
# rebuilt and compared with the digests of release8's; a failure here is the
# next piece of work. With -j 3 the partitions' sign-off runs beside the
# tops' layouts, a top is signed off once its partition's whole run has
# passed, and the two tops' runs take turns, since each needs most of the
# memory. A release run records the parts whose layouts it changes
# (REVB_SIGNOFF_FLAGS=--record, GRADE_SIGNOFF_FLAGS=--record), which writes
# their figures into runs/signoff.csv; without the flag a run compares its
# figures with the rows already there. Release 1.2 is signed off again by
# make signoff-1.2.
SIGNOFF_FLAGS ?=
GRADE_SIGNOFF_FLAGS ?=
REVB_SIGNOFF_FLAGS ?=
TOP_SIGNOFF_LOCK = flock $(BUILD)/top_signoff.lock
.PHONY: signoff signoff-1.2 signoff-port signoff-top signoff-eco1 signoff-checks
.PHONY: signoff-port-1100 signoff-top-1100 signoff-checks-1100 signoff-port-revb signoff-top-revb signoff-checks-revb
signoff: signoff-port-revb signoff-top-revb signoff-checks-revb signoff-port-1100 signoff-top-1100 signoff-checks-1100 \
	check-def-digests
signoff-1.2: signoff-port signoff-top signoff-eco1 signoff-checks

signoff-checks: final-port views-port final-top final-eco1 synth-eco1 eco1-tree
	$(MAKE) --no-print-directory checks checks-eco1 check-floorplan check-floorplan-eco1

signoff-checks-1100: views-top-1100
	$(MAKE) --no-print-directory checks-1100 check-floorplan-1100 check-lef-1100 bench-1100 check-handoff-sdc-1100

signoff-checks-revb: views-top-revb
	$(MAKE) --no-print-directory checks-revb check-floorplan-revb check-lef-revb check-spares-revb check-handoff-sdc-revb

signoff-port-revb: final-port-revb views-port-revb
	signoff run signoff/dmt_port_revb.toml -j 6 $(REVB_SIGNOFF_FLAGS)

signoff-top-revb: final-top-revb views-top-revb eco1-tree signoff-port-revb
	@mkdir -p $(BUILD)
	$(TOP_SIGNOFF_LOCK) signoff run signoff/dmt_top_revb.toml -j 7 $(REVB_SIGNOFF_FLAGS)

signoff-port-1100: final-port-1100 views-port-1100 g1100-tree
	signoff run signoff/dmt_port_1100.toml -j 6 $(GRADE_SIGNOFF_FLAGS)

signoff-top-1100: final-top-1100 views-top-1100 signoff-port-1100
	@mkdir -p $(BUILD)
	$(TOP_SIGNOFF_LOCK) signoff run signoff/dmt_top_1100.toml -j 7 $(GRADE_SIGNOFF_FLAGS)

signoff-port: final-port views-port
	signoff run signoff/dmt_port.toml -j 6 $(SIGNOFF_FLAGS)

signoff-top: final-top signoff-port
	$(TOP_SIGNOFF_LOCK) signoff run signoff/dmt_top.toml -j 7 $(SIGNOFF_FLAGS)

signoff-eco1: final-eco1 synth-eco1 eco1-tree signoff-top
	$(TOP_SIGNOFF_LOCK) signoff run signoff/dmt_top_eco1.toml -j 7 $(SIGNOFF_FLAGS)

# hand-off views of release 1.2 (the partition and the ECO'd top), of speed
# grade 1100 in grade_1100/ and of revision B in revb/, under the same names.
# The grade's shift mode is the release's. The top's GDS holds the
# partitions' layouts, and each SRAM is an empty cell over its abstract, since
# the kit has no layout for it. The kit has one set of extraction rules, so
# each level has one SPEF, read at every corner. The grade and revision B also
# get their constraints with the layout's clock arrivals as numbers
# (LEVEL.MODE.CORNER.sdc), which need no sign-off procedures, and the top's
# scan chains, read from its final database. Revision B's folder lists each
# level's spare cells.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
# level:layout folder:functional constraints, for each folder
HANDOFF_RELEASE = dmt_port:dmt_port:dmt_port dmt_top:dmt_top_eco1:dmt_top
HANDOFF_1100 = dmt_port:dmt_port_1100:dmt_port_1100 dmt_top:dmt_top_1100:dmt_top_1100
HANDOFF_REVB = dmt_port:dmt_port_revb dmt_top:dmt_top_revb
handoff_entry = $(word $(2),$(subst :, ,$(1)))
handoff_layout = $(foreach entry,$(1),$(foreach level,$(call handoff_entry,$(entry),1),$(foreach folder,$(BUILD)/flow/$(call handoff_entry,$(entry),2), \
	$(folder)/final.gds $(folder)/final.v $(folder)/final.spef $(folder)/views/$(level).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(folder)/views/$(level)_$(corner).lib))))
handoff_signoff_sdc = $(foreach entry,$(1),constraints/$(call handoff_entry,$(entry),3).func.sdc constraints/$(call handoff_entry,$(entry),1).shift.sdc)
handoff_numbered_sdc = $(foreach entry,$(1),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(HANDOFF_SDC_BUILD)/$(call handoff_entry,$(entry),2)/$(call handoff_entry,$(entry),1).$(mode).$(corner).sdc)))
HANDOFF_INPUTS = $(call handoff_layout,$(HANDOFF_RELEASE) $(HANDOFF_1100) $(HANDOFF_REVB)) \
	$(call handoff_signoff_sdc,$(HANDOFF_RELEASE) $(HANDOFF_1100)) $(call handoff_numbered_sdc,$(HANDOFF_1100) $(HANDOFF_REVB)) \
	$(BUILD)/flow/dmt_top_eco1/reports/eco1_scan_chains_final.rpt $(HANDOFF_SCAN_BUILD)/dmt_top_1100.scan_chains \
	$(HANDOFF_SCAN_BUILD)/dmt_top_revb.scan_chains $(BUILD)/flow/dmt_port_revb/spares.list $(BUILD)/flow/dmt_top_revb/spares.list

# $(call handoff_copy,ENTRIES,FOLDER): each level's layout views
define handoff_copy
mkdir -p $(2)
for entry in $(1); do \
	level=$$(echo $$entry | cut -d: -f1); folder=$(BUILD)/flow/$$(echo $$entry | cut -d: -f2); \
	cp $$folder/final.gds $(2)/$$level.gds && \
	cp $$folder/final.v $(2)/$$level.v && \
	cp $$folder/final.spef $(2)/$$level.spef && \
	cp $$folder/views/$$level.lef $(2)/ && \
	for corner in $(HANDOFF_CORNERS); do cp $$folder/views/$${level}_$$corner.lib $(2)/ || exit 1; done || exit 1; \
done
endef

# $(call handoff_signoff_copy,ENTRIES,FOLDER): the sign-off constraints, which need its procedures
define handoff_signoff_copy
for entry in $(1); do \
	level=$$(echo $$entry | cut -d: -f1); \
	cp constraints/$$(echo $$entry | cut -d: -f3).func.sdc $(2)/$$level.func.sdc && cp constraints/$$level.shift.sdc $(2)/ || exit 1; \
done
endef

# $(call handoff_numbered_copy,ENTRIES,FOLDER): the constraints with numbers
define handoff_numbered_copy
for entry in $(1); do \
	level=$$(echo $$entry | cut -d: -f1); folder=$(HANDOFF_SDC_BUILD)/$$(echo $$entry | cut -d: -f2); \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		cp $$folder/$$level.$$mode.$$corner.sdc $(2)/ || exit 1; \
	done; done; \
done
endef

# The constraints with numbers and the scan chains are written one
# configuration at a time, after the layouts, so that no two tops are timed
# at once.
.PHONY: handoff
handoff: final-port views-port final-eco1 views-eco1 final-port-1100 views-port-1100 final-top-1100 views-top-1100 \
		final-port-revb views-port-revb final-top-revb views-top-revb
	@for config in dmt_port_1100 dmt_top_1100 dmt_port_revb dmt_top_revb; do \
		$(MAKE) --no-print-directory handoff-sdc-$$config HANDOFF_SDC_CORNERS="$(HANDOFF_CORNERS)" || exit 1; \
	done
	@for config in dmt_top_1100 dmt_top_revb; do $(MAKE) --no-print-directory handoff-scan-chains-$$config || exit 1; done
	@for view in $(HANDOFF_INPUTS); do \
		test -s $$view || { echo "handoff: missing $$view"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	$(call handoff_copy,$(HANDOFF_RELEASE),$(HANDOFF))
	$(call handoff_signoff_copy,$(HANDOFF_RELEASE),$(HANDOFF))
	cp $(BUILD)/flow/dmt_top_eco1/reports/eco1_scan_chains_final.rpt $(HANDOFF)/dmt_top.scan_chains
	$(call handoff_copy,$(HANDOFF_1100),$(HANDOFF)/grade_1100)
	$(call handoff_signoff_copy,$(HANDOFF_1100),$(HANDOFF)/grade_1100)
	$(call handoff_numbered_copy,$(HANDOFF_1100),$(HANDOFF)/grade_1100)
	cp $(HANDOFF_SCAN_BUILD)/dmt_top_1100.scan_chains $(HANDOFF)/grade_1100/dmt_top.scan_chains
	$(call handoff_copy,$(HANDOFF_REVB),$(HANDOFF)/revb)
	$(call handoff_numbered_copy,$(HANDOFF_REVB),$(HANDOFF)/revb)
	cp $(HANDOFF_SCAN_BUILD)/dmt_top_revb.scan_chains $(HANDOFF)/revb/dmt_top.scan_chains
	for level in dmt_port dmt_top; do cp $(BUILD)/flow/$${level}_revb/spares.list $(HANDOFF)/revb/$$level.spares.list || exit 1; done
	cd $(HANDOFF) && { echo "commit $$(git -C $(CURDIR) rev-parse HEAD)"; \
		sha256sum *.gds *.v *.spef *.lef *.lib *.sdc *.scan_chains grade_1100/* revb/*; } > MANIFEST
	@echo "handoff: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF)"

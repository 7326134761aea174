# Hand-off constraints with numbers. A level's sign-off constraints take each
# port budget from the clock arrival at one register of its layout, through
# the at_mean_arrival procedure of sign-off. The hand-off copies carry that
# arrival as a number, one file for each mode and corner, so that chip
# integration can read them in any SDC timer.
HANDOFF_SDC_BUILD ?= $(BUILD)/handoff_sdc
HANDOFF_SDC_LAYOUTS ?= $(FLOW_BUILD)
HANDOFF_SDC_CORNERS ?= SS TT FF
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_SDC_CORNERS)
HANDOFF_SDC_TIMEOUT ?= 3600

# A partition's sessions run three at a time. A top's take about 1 GB and
# five minutes each, and run one at a time.
HANDOFF_PORT_JOBS ?= 3
HANDOFF_TOP_JOBS ?= 1

# configuration: level, functional constraints, and for a top the partition
# configuration whose timing views it reads; shift mode is the level's own
handoff_sdc_dmt_port = dmt_port dmt_port
handoff_sdc_dmt_top = dmt_top dmt_top dmt_port
handoff_sdc_dmt_top_eco1 = dmt_top dmt_top dmt_port
handoff_sdc_dmt_port_1100 = dmt_port dmt_port_1100
handoff_sdc_dmt_top_1100 = dmt_top dmt_top_1100 dmt_port_1100
handoff_sdc_dmt_port_revb = dmt_port dmt_port
handoff_sdc_dmt_top_revb = dmt_top dmt_top dmt_port_revb

handoff_level = $(word 1,$(handoff_sdc_$(1)))
handoff_partition = $(word 3,$(handoff_sdc_$(1)))
handoff_known = $(if $(handoff_sdc_$(1)),,$(error no hand-off constraints are set up for $(1)))
handoff_modes = --mode func constraints/$(word 2,$(handoff_sdc_$(1))).func.sdc \
	--mode shift constraints/$(call handoff_level,$(1)).shift.sdc
handoff_views = $(if $(call handoff_partition,$(1)),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
	--lib $(corner) $(HANDOFF_SDC_LAYOUTS)/$(call handoff_partition,$(1))/views/dmt_port_$(corner).lib \
	--lib $(corner) $(SRAM_LIB)))
handoff_jobs = $(if $(call handoff_partition,$(1)),$(HANDOFF_TOP_JOBS),$(HANDOFF_PORT_JOBS))
handoff_level_args = --sta "$(STA)" --level $(call handoff_level,$(1)) --layout $(HANDOFF_SDC_LAYOUTS)/$(1) \
	$(call handoff_views,$(1)) --jobs $(call handoff_jobs,$(1)) --timeout $(HANDOFF_SDC_TIMEOUT)
handoff_sdc_args = $(call handoff_level_args,$(1)) $(call handoff_modes,$(1))

# handoff-sdc-CONFIG writes $(HANDOFF_SDC_BUILD)/CONFIG/LEVEL.MODE.CORNER.sdc
handoff-sdc-%:
	$(call handoff_known,$*)
	@$(CHECK_PYTHON) scripts/handoff_sdc.py $(call handoff_sdc_args,$*) --corners $(HANDOFF_SDC_CORNERS) \
		--output $(HANDOFF_SDC_BUILD)/$* --work $(HANDOFF_SDC_BUILD)/work/$*

# The check times each level twice in its own level timing, under the
# sign-off constraints and under the hand-off ones without the sign-off
# procedures. Worst setup and hold slack, and each port's own, must agree
# within 1 ps.
check-handoff-sdc-%:
	@$(MAKE) --no-print-directory handoff-sdc-$*
	@$(CHECK_PYTHON) scripts/handoff_sdc_check.py $(call handoff_sdc_args,$*) --corners $(HANDOFF_CHECK_CORNERS) \
		--handoff $(HANDOFF_SDC_BUILD)/$* --work $(HANDOFF_SDC_BUILD)/work/$*/check

# both levels of a part, one after the other
.PHONY: handoff-sdc-1100 handoff-sdc-revb check-handoff-sdc-1100 check-handoff-sdc-revb
handoff-sdc-1100 handoff-sdc-revb: handoff-sdc-%:
	@$(MAKE) --no-print-directory handoff-sdc-dmt_port_$*
	@$(MAKE) --no-print-directory handoff-sdc-dmt_top_$*

check-handoff-sdc-1100 check-handoff-sdc-revb: check-handoff-sdc-%:
	@$(MAKE) --no-print-directory check-handoff-sdc-dmt_port_$*
	@$(MAKE) --no-print-directory check-handoff-sdc-dmt_top_$*

# An input budget 10 ps longer than the layout's must fail. The case is made
# from the grade's partition, func mode at SS.
HANDOFF_CASE = $(HANDOFF_SDC_BUILD)/cases/longer_input
.PHONY: check-handoff-sdc-fails
check-handoff-sdc-fails:
	@$(MAKE) --no-print-directory handoff-sdc-dmt_port_1100
	@mkdir -p $(HANDOFF_CASE)
	@sed 's/^\(set_input_delay -clock \$$core_outside -max \[expr {\)400 /\1410 /' \
		$(HANDOFF_SDC_BUILD)/dmt_port_1100/dmt_port.func.SS.sdc > $(HANDOFF_CASE)/dmt_port.func.SS.sdc
	@! cmp -s $(HANDOFF_SDC_BUILD)/dmt_port_1100/dmt_port.func.SS.sdc $(HANDOFF_CASE)/dmt_port.func.SS.sdc
	@$(call expect_failure,$(CHECK_PYTHON) scripts/handoff_sdc_check.py $(call handoff_level_args,dmt_port_1100) \
		--mode func constraints/dmt_port_1100.func.sdc --corners SS --handoff $(HANDOFF_CASE) \
		--work $(HANDOFF_CASE)/work,func SS setup at port .*: hand-off,longer_input)

# The top's scan chains in shift order, read from its final database, for
# a top whose layout writes no such report. A configuration's own settings
# (flow/CONFIG/config.mk) are read over the top's, as in its layout.
HANDOFF_SCAN_BUILD ?= $(BUILD)/handoff_scan
handoff-scan-chains-%:
	@mkdir -p $(HANDOFF_SCAN_BUILD)
	SCAN_DB=$(abspath $(HANDOFF_SDC_LAYOUTS)/$*/final.odb) SCAN_CHAINS_FILE=$(abspath $(HANDOFF_SCAN_BUILD)/$*.scan_chains) \
	GRADE_CONFIG_dmt_top=$(wildcard flow/$*/config.mk) \
	$(call layout_step,dmt_top,scripts/scan_chain_list.tcl,$(HANDOFF_SCAN_BUILD)/$*.log)

# Release 1.2's final DEFs must repeat those of release8, apart from the
# header. The grade's rows are release9's layouts, which the RTL mends
# replace, so they are not compared.
DEF_DIGESTS = runs/def_digests.txt
DEF_DIGEST_CONFIGS = dmt_port dmt_top dmt_top_eco1

.PHONY: check-def-digests check-def-digests-fails
check-def-digests: final-port final-top final-eco1
	@$(CHECK_PYTHON) scripts/def_digest.py check --digests $(DEF_DIGESTS) \
		$(foreach config,$(DEF_DIGEST_CONFIGS),$(config)=$(FLOW_BUILD)/$(config)/final.def)

# the partition's DEF with one cell moved by one site must fail
check-def-digests-fails: final-port
	@mkdir -p $(CHECKS_BUILD)/cases
	@awk '!done && match($$0, /\+ PLACED \( [0-9]+ /) { \
		x = substr($$0, RSTART + 11, RLENGTH - 12); sub(/\+ PLACED \( [0-9]+ /, "+ PLACED ( " x + 54 " "); done = 1 } \
		{ print }' $(PORT_BUILD)/final.def > $(CHECKS_BUILD)/cases/moved_cell.def
	@$(call expect_failure,$(CHECK_PYTHON) scripts/def_digest.py check --digests $(DEF_DIGESTS) \
		dmt_port=$(CHECKS_BUILD)/cases/moved_cell.def,dmt_port: digest,moved_cell.def)

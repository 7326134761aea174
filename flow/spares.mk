# Spare cells of a level's final layout, for a configuration's folder under
# $(FLOW_BUILD): make check-spares-dmt_port_revb. The spare list of the
# hand-off is written beside the layout once every rule passes.
SPARE_CHECK = python3 scripts/spare_check.py $(CHECK_LEFS)

# The scan and placement stages read the spare procedures where a level's settings give a
# pitch, and is then run again when they change.
spare_settings = $(shell grep -ls '^ *export *SPARE_PITCH' $(1) /dev/null)
$(PORT_BUILD)/stitched.odb: $(if $(call spare_settings,flow/dmt_port/config.mk $(GRADE_CONFIG_dmt_port)),flow/common/spares.tcl)
$(TOP_BUILD)/stitched.odb: $(if $(call spare_settings,flow/dmt_top/config.mk $(GRADE_CONFIG_dmt_top)),flow/common/spares.tcl)
$(PORT_BUILD)/placed.odb: $(if $(call spare_settings,flow/dmt_port/config.mk $(GRADE_CONFIG_dmt_port)),flow/common/spares.tcl)
$(TOP_BUILD)/placed.odb: $(if $(call spare_settings,flow/dmt_top/config.mk $(GRADE_CONFIG_dmt_top)),flow/common/spares.tcl)

spare_level = $(if $(filter dmt_top%,$(1)),dmt_top,dmt_port)
SPARE_CLOCKS_dmt_port = clk_core rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3
SPARE_DOMAINS_dmt_port = $(SPARE_CLOCKS_dmt_port)
SPARE_CLOCKS_dmt_top = clk_core reg_clk
# a spare flop among the register port's flops takes the core clock as well
SPARE_DOMAINS_dmt_top = clk_core

# $(call spare_args,CONFIG[,FOLDER]); a top reads the abstract of its
# partition from the partition's folder of the same revision
spare_args = --layout $(or $(2),$(FLOW_BUILD)/$(1)) \
	--domains $(SPARE_DOMAINS_$(call spare_level,$(1))) --clocks $(SPARE_CLOCKS_$(call spare_level,$(1))) \
	$(if $(filter dmt_top,$(call spare_level,$(1))),--lef $(FLOW_BUILD)/$(subst dmt_top,dmt_port,$(1))/views/dmt_port.lef)

check-spares-%:
	$(SPARE_CHECK) $(call spare_args,$*) --list $(FLOW_BUILD)/$*/spares.list

# Each broken copy of a good layout must fail on the rule that it breaks, and
# a folder without a layout on its inputs.
SPARE_FAIL_CONFIGS ?= dmt_port_revb dmt_top_revb
SPARE_CASES = $(BUILD)/checks/spares
SPARE_BREAKS = missing:groups domain:clocks untied:ties

# $(call spare_fails,CONFIG)
define spare_fails
for entry in $(SPARE_BREAKS) empty:inputs; do \
	kind=$${entry%%:*}; rule=$${entry#*:}; folder=$(SPARE_CASES)/$(1)/$$kind; \
	rm -rf $$folder && mkdir -p $$folder; \
	if [ $$kind != empty ]; then \
		$(SPARE_CHECK) $(call spare_args,$(1)) --break $$kind --out $$folder > $$folder/break.txt \
			|| { cat $$folder/break.txt; exit 1; }; \
	fi; \
	$(SPARE_CHECK) $(call spare_args,$(1),$$folder) > $$folder/report.txt; \
	test $$? -eq 1 || { echo "$(1) $$kind: the check did not fail"; exit 1; }; \
	grep -q "^FAIL $$rule:" $$folder/report.txt || { echo "$(1) $$kind: no failure of $$rule"; exit 1; }; \
	echo "$(1) $$kind: fails on $$rule as expected"; \
done
endef

.PHONY: check-spares-fails
check-spares-fails:
	@$(foreach config,$(SPARE_FAIL_CONFIGS),$(call spare_fails,$(config)) &&) true

BREAKDOWN_BUILD ?= $(BUILD)
BREAKDOWN_PORT ?= dmt_port
BREAKDOWN_TOP ?= dmt_top_eco1
BREAKDOWN_RUN = $(notdir $(abspath $(BREAKDOWN_BUILD)))
BREAKDOWN_OUT = $(BUILD)/breakdown
BREAKDOWN_LEFS = $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_LEF)
BREAKDOWN_LIBERTY = $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
BREAKDOWN_STEPS = place clock groute route balance eco
BREAKDOWN_EDIT_STEPS = eco repair

# An ECO's layout starts from the routed layout named in its [frozen] table,
# whose synthesis, placement and step logs come ahead of the ECO's own.
breakdown_start = $(or $(shell sed -n 's|^start *= *"[^"]*/flow/\([^/"]*\)/.*|\1|p' signoff/$(1).toml 2>/dev/null),$(1))
breakdown_logs = $(foreach step,$(BREAKDOWN_STEPS),$(wildcard $(BREAKDOWN_BUILD)/flow/$(2)/logs/$(step).log)) \
	$(if $(filter-out $(1),$(2)),$(foreach step,$(BREAKDOWN_EDIT_STEPS),$(wildcard $(BREAKDOWN_BUILD)/flow/$(1)/logs/$(step).log)))
breakdown_inputs = --run $(BREAKDOWN_RUN) --config $(1) --signoff-config signoff/$(1).toml \
	--def $(BREAKDOWN_BUILD)/flow/$(1)/final.def --netlist $(BREAKDOWN_BUILD)/flow/$(1)/final.v \
	--synth $(BREAKDOWN_BUILD)/synth/$(2)/synth.v --placed $(BREAKDOWN_BUILD)/flow/$(2)/placed.def \
	--logs $(call breakdown_logs,$(1),$(2)) \
	--power $(BREAKDOWN_BUILD)/signoff/$(1)/power/instances.tsv --groups $(BREAKDOWN_BUILD)/signoff/$(1)/power/clocks.log \
	--activity $(BREAKDOWN_BUILD)/signoff/$(1)/activity/activity.tcl --spef $(BREAKDOWN_BUILD)/signoff/$(1)/parasitics/TT.spef \
	--report $(BREAKDOWN_BUILD)/signoff/$(1)/report.json --liberty $(BREAKDOWN_LIBERTY) \
	--output $(BREAKDOWN_OUT)/$(BREAKDOWN_RUN)_$(1)
BREAKDOWN_PORT_ARGS = $(call breakdown_inputs,$(BREAKDOWN_PORT),$(call breakdown_start,$(BREAKDOWN_PORT))) \
	--lef $(BREAKDOWN_LEFS)
BREAKDOWN_TOP_ARGS = $(call breakdown_inputs,$(BREAKDOWN_TOP),$(call breakdown_start,$(BREAKDOWN_TOP))) \
	--lef $(BREAKDOWN_LEFS) $(BREAKDOWN_BUILD)/flow/$(BREAKDOWN_PORT)/views/dmt_port.lef \
	--partition-report $(BREAKDOWN_BUILD)/signoff/$(BREAKDOWN_PORT)/report.json

# one report for the partition and one for the top
.PHONY: breakdown breakdown-fails
breakdown:
	@$(CHECK_PYTHON) scripts/breakdown.py $(BREAKDOWN_PORT_ARGS)
	@$(CHECK_PYTHON) scripts/breakdown.py $(BREAKDOWN_TOP_ARGS)

# bad copies of the partition's inputs: a cell that no LEF gives, a cell that
# no rule classifies, and a power list cut short in a line
BREAKDOWN_CASES = $(BREAKDOWN_OUT)/cases
BREAKDOWN_PORT_FLOW = $(BREAKDOWN_BUILD)/flow/$(BREAKDOWN_PORT)
BREAKDOWN_PORT_POWER = $(BREAKDOWN_BUILD)/signoff/$(BREAKDOWN_PORT)/power/instances.tsv

breakdown-fails:
	@mkdir -p $(BREAKDOWN_CASES)
	@sed '0,/ SDFHx1_ASAP7_75t_R /s// SDFHx9_ASAP7_75t_R /' $(BREAKDOWN_PORT_FLOW)/final.def > $(BREAKDOWN_CASES)/unknown_cell.def
	@$(call expect_failure,$(CHECK_PYTHON) scripts/breakdown.py $(BREAKDOWN_PORT_ARGS) \
		--def $(BREAKDOWN_CASES)/unknown_cell.def --output $(BREAKDOWN_CASES)/unknown_cell, \
		is of cell SDFHx9_ASAP7_75t_R.* which no LEF gives,unknown_cell.def)
	@sed 's/\bscan_en_root\b/scan_en_spare/' $(BREAKDOWN_PORT_FLOW)/final.def > $(BREAKDOWN_CASES)/unclassified.def
	@sed 's/\bscan_en_root\b/scan_en_spare/' $(BREAKDOWN_PORT_FLOW)/final.v > $(BREAKDOWN_CASES)/unclassified.v
	@$(call expect_failure,$(CHECK_PYTHON) scripts/breakdown.py $(BREAKDOWN_PORT_ARGS) \
		--def $(BREAKDOWN_CASES)/unclassified.def --netlist $(BREAKDOWN_CASES)/unclassified.v \
		--output $(BREAKDOWN_CASES)/unclassified, \
		cannot classify scan_en_spare,unclassified.v)
	@{ head -n 1000 $(BREAKDOWN_PORT_POWER); sed -n '1001p' $(BREAKDOWN_PORT_POWER) | cut -f 1-3; } > $(BREAKDOWN_CASES)/cut.tsv
	@$(call expect_failure,$(CHECK_PYTHON) scripts/breakdown.py $(BREAKDOWN_PORT_ARGS) \
		--power $(BREAKDOWN_CASES)/cut.tsv --output $(BREAKDOWN_CASES)/cut,/cut.tsv:1001: unparsed line,cut.tsv)

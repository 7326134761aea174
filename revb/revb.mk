# Revision B of the 1.0 GHz part: release 1.2's function in its outlines and
# with its pins, for less power and area, with spare cells in the base layers.
# The partition is the frozen RTL, the top the ECO's patched copy from
# synthesis on. The levels run the release's layout rules in folders of their
# own, with revision B's netlists and settings and the release's constraints.
REVB_PORT_BUILD = $(FLOW_BUILD)/dmt_port_revb
REVB_TOP_BUILD = $(FLOW_BUILD)/dmt_top_revb
REVB_PORT_VARS = PORT_BUILD=$(REVB_PORT_BUILD) PORT_NETLIST=$(REVB_PORT_SYNTH_DIR)/synth.v \
	PORT_SDC=constraints/dmt_port.func.sdc GRADE_CONFIG_dmt_port=flow/dmt_port_revb/config.mk
REVB_TOP_VARS = $(REVB_PORT_VARS) TOP_BUILD=$(REVB_TOP_BUILD) TOP_NETLIST=$(REVB_TOP_SYNTH_DIR)/synth.v \
	TOP_SDC=constraints/dmt_top.func.sdc GRADE_CONFIG_dmt_top=flow/dmt_top_revb/config.mk
revb_make = $(MAKE) --no-print-directory $(1) $(2)

.PHONY: placed-netlist-port-revb
placed-netlist-port-revb: $(REVB_PORT_SYNTH_DIR)/synth.v
	$(call revb_make,placed-netlist-port,$(REVB_PORT_VARS))

.PHONY: place-port-revb cts-port-revb groute-port-revb final-port-revb views-port-revb
.PHONY: place-top-revb cts-top-revb groute-top-revb final-top-revb views-top-revb
place-port-revb: $(REVB_PORT_SYNTH_DIR)/synth.v
	$(call revb_make,place-port,$(REVB_PORT_VARS))

cts-port-revb: $(REVB_PORT_SYNTH_DIR)/synth.v
	$(call revb_make,cts-port,$(REVB_PORT_VARS))

groute-port-revb: $(REVB_PORT_SYNTH_DIR)/synth.v
	$(call revb_make,groute-port,$(REVB_PORT_VARS))

final-port-revb: $(REVB_PORT_SYNTH_DIR)/synth.v
	$(call revb_make,final-port,$(REVB_PORT_VARS))

views-port-revb: final-port-revb
	$(call revb_make,views-port,$(REVB_PORT_VARS))

place-top-revb: views-port-revb $(REVB_TOP_SYNTH_DIR)/synth.v
	$(call revb_make,place-top,$(REVB_TOP_VARS))

cts-top-revb: views-port-revb $(REVB_TOP_SYNTH_DIR)/synth.v
	$(call revb_make,cts-top,$(REVB_TOP_VARS))

groute-top-revb: views-port-revb $(REVB_TOP_SYNTH_DIR)/synth.v
	$(call revb_make,groute-top,$(REVB_TOP_VARS))

final-top-revb: views-port-revb $(REVB_TOP_SYNTH_DIR)/synth.v
	$(call revb_make,final-top,$(REVB_TOP_VARS))

views-top-revb: final-top-revb
	$(call revb_make,views-top,$(REVB_TOP_VARS))

# the project's own checks on revision B's final layouts, with its partition's
# netlist and parasitics; flat setup at SS keeps 20 ps for a later metal-only
# change across the boundary
REVB_CHECK_VARS = PORT_LEVEL=dmt_port_revb TOP_LEVEL=dmt_top_revb TOP_DESIGN=designs/dmt_top_revb.json \
	CHECKS_BUILD=$(BUILD)/checks_revb FLAT_MARGIN_ARGS="--setup-margin func SS 20"

.PHONY: checks-revb check-floorplan-revb check-lef-revb check-spares-revb
checks-revb: views-top-revb
	@$(MAKE) --no-print-directory checks $(REVB_CHECK_VARS)

# The outline is release 1.2's, so the utilization rule reads the release's
# synthesis; revision B's smaller netlist fills 55% of the partition's core.
check-floorplan-revb: place-top-revb $(PORT_NETLIST) $(TOP_NETLIST)
	$(CHECK_FLOORPLAN) --def $(REVB_PORT_BUILD)/placed.def --config flow/dmt_port/config.mk \
		--netlist $(PORT_NETLIST)
	$(CHECK_FLOORPLAN) --def $(REVB_TOP_BUILD)/placed.def --config flow/dmt_top/config.mk \
		--netlist $(TOP_NETLIST) --partition-lef $(REVB_PORT_BUILD)/views/dmt_port.lef

# spare groups of both levels, each checked and listed for the hand-off, and
# the check seen to fail on broken copies of them
check-spares-revb: views-top-revb
	$(MAKE) --no-print-directory check-spares-dmt_port_revb check-spares-dmt_top_revb check-spares-fails

# revision B's abstracts must equal release 1.2's in size and pins
check-lef-revb: views-port views-eco1 views-port-revb views-top-revb
	$(CHECK_PYTHON) scripts/lef_pins.py $(PORT_BUILD)/views/dmt_port.lef $(REVB_PORT_BUILD)/views/dmt_port.lef
	$(CHECK_PYTHON) scripts/lef_pins.py $(ECO1_BUILD)/views/dmt_top.lef $(REVB_TOP_BUILD)/views/dmt_top.lef

# revision B's clock report and Gray bus list, beside the grade's and the release's
.PHONY: docs-revb
docs: docs-revb

docs-revb:
	@$(MAKE) --no-print-directory doc-clocks doc-gray $(REVB_CHECK_VARS) DOC_TOP_LEVEL=dmt_top_revb \
		DOC_CLOCK_REPORT=doc/clock_report_revb.rst DOC_GRAY_REPORT=doc/gray_buses_revb.rst

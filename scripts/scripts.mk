CHECKS_BUILD = $(BUILD)/checks
CHECK_PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta
SIM ?=
SIM_FLAGS ?=
SIM_NETLIST_FLAGS ?=
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
PARTITION_COPIES = u_port0 u_port1 u_port2 u_port3
CHECK_CORNERS = SS FF

# the top under check: the released top, or the ECO'd top with its patched RTL
TOP_LEVEL ?= dmt_top
TOP_DESIGN ?= designs/dmt_top.json

# the latest layout of a block, and the parasitics extracted from it
LAYOUT_STAGES = final routed clocked placed
latest_def = $(or $(firstword $(wildcard $(foreach stage,$(LAYOUT_STAGES),$(BUILD)/flow/$(1)/$(stage).def))),$(BUILD)/flow/$(1)/placed.def)
spef_of = $(wildcard $(basename $(1)).spef)

PORT_LEVEL ?= dmt_port
PORT_CHECK_DEF ?= $(call latest_def,$(PORT_LEVEL))
TOP_CHECK_DEF ?= $(call latest_def,$(TOP_LEVEL))
PORT_CHECK_SPEF ?= $(call spef_of,$(PORT_CHECK_DEF))
TOP_CHECK_SPEF ?= $(call spef_of,$(TOP_CHECK_DEF))
PORT_CHECK_SDC ?= constraints/dmt_port.func.sdc
TOP_CHECK_SDC ?= constraints/dmt_top.func.sdc
PORT_VIEWS ?= $(BUILD)/flow/$(PORT_LEVEL)/views
SRAM_LEF = $(ASAP7_DIR)/lef/fakeram7_256x256.lef
SRAM_LIB = $(ASAP7_DIR)/lib/NLDM/fakeram7_256x256.lib
TOP_VIEW_ARGS = --top-lef $(PORT_VIEWS)/dmt_port.lef --top-lef $(SRAM_LEF) \
	$(foreach corner,$(CHECK_CORNERS),--top-lib $(corner) $(PORT_VIEWS)/dmt_port_$(corner).lib --top-lib $(corner) $(SRAM_LIB))

# a design file names generated sources under build/, which stand in $(BUILD)
check_design_files = $(patsubst build/%,$(BUILD)/%,$(shell $(CHECK_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

.PHONY: checks check-slvt check-xreset check-gray check-clocks check-flat check-scan
checks: check-slvt check-xreset check-gray check-clocks check-flat check-scan

# threshold voltage share of each level
SLVT_PORT_INPUT ?= $(or $(firstword $(wildcard $(BUILD)/flow/$(PORT_LEVEL)/final.v $(PORT_CHECK_DEF))),$(BUILD)/synth/$(PORT_LEVEL)/synth.v)
SLVT_TOP_INPUT ?= $(or $(firstword $(wildcard $(BUILD)/flow/$(TOP_LEVEL)/final.v $(TOP_CHECK_DEF))),$(BUILD)/synth/$(TOP_LEVEL)/synth.v)

check-slvt:
	@$(CHECK_PYTHON) scripts/slvt_share.py --level dmt_port $(SLVT_PORT_INPUT) --level dmt_top $(SLVT_TOP_INPUT)

# unknown control outputs after reset, from the RTL and the final netlists of each level
XRESET_CYCLES ?= 2000
XRESET_LEVELS ?= port top
XRESET_PORT_NETLIST ?= $(BUILD)/flow/$(PORT_LEVEL)/final.v
XRESET_TOP_NETLIST ?= $(BUILD)/flow/$(TOP_LEVEL)/final.v
XRESET_MODELS = tb/models/fakeram7_256x256.v tb/models/ICGx1_ASAP7_75t_R.v
CELL_MODELS = $(foreach flavour,R L SL,$(CHECKS_BUILD)/cells/cells_$(flavour).v) $(CHECKS_BUILD)/cells/empty.v
with_harness = $(foreach TB_TOP,$(1),$(SIM_FLAGS))

# The kit has models of RVT cells only. Each flavour gets a renamed copy, and
# the clock gate comes from tb/models, because the kit's needs timing checks;
# the other flavours get that model renamed too.
$(CHECKS_BUILD)/cells/cells_%.v:
	@mkdir -p $(dir $@)
	cat $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v | \
		sed -e '/^module ICGx1_ASAP7_75t_R /,/^endmodule/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@
	if [ $* != R ]; then sed 's/\bICGx1_ASAP7_75t_R\b/ICGx1_ASAP7_75t_$*/g' tb/models/ICGx1_ASAP7_75t_R.v >> $@; fi

$(CHECKS_BUILD)/cells/empty.v:
	@mkdir -p $(dir $@)
	cp $(ASAP7_DIR)/verilog/stdcell/empty.v $@

xreset_run = --run $(1) "$(2)" "$(SIM) $(2) $(3) $(call with_harness,$(4)) $(5) +check_cycles=$(XRESET_CYCLES)"

xreset_runs_port = $(call xreset_run,rtl-port,$(call check_design_files,designs/dmt_port.json),$(XRESET_MODELS) scripts/xreset_port.sv,xreset_port,) \
	$(call xreset_run,netlist-port,$(XRESET_PORT_NETLIST),$(CELL_MODELS) $(XRESET_MODELS) scripts/xreset_port.sv,xreset_port,$(SIM_NETLIST_FLAGS))
xreset_runs_top = $(call xreset_run,rtl-top,$(call check_design_files,$(TOP_DESIGN)),$(XRESET_MODELS) scripts/xreset_top.sv,xreset_top,) \
	$(call xreset_run,netlist-top,$(XRESET_TOP_NETLIST) $(XRESET_PORT_NETLIST),$(CELL_MODELS) $(XRESET_MODELS) scripts/xreset_top.sv,xreset_top,$(SIM_NETLIST_FLAGS))

check-xreset: $(CELL_MODELS)
	@$(CHECK_PYTHON) scripts/xreset.py --work $(CHECKS_BUILD)/xreset $(foreach level,$(XRESET_LEVELS),$(xreset_runs_$(level)))

# Gray pointer buses and buffer storage, inside the partition
check-gray:
	@$(CHECK_PYTHON) scripts/gray_buses.py --openroad "$(OPENROAD)" --work $(CHECKS_BUILD)/gray \
		--def $(PORT_CHECK_DEF) $(if $(PORT_CHECK_SPEF),--spef $(PORT_CHECK_SPEF)) --sdc $(PORT_CHECK_SDC) \
		--corners $(CHECK_CORNERS) --instances $(PARTITION_COPIES)

# clock insertion delay and skew across the hierarchy
check-clocks:
	@$(CHECK_PYTHON) scripts/clock_tree.py --openroad "$(OPENROAD)" --work $(CHECKS_BUILD)/clocks --corners $(CHECK_CORNERS) \
		--port-def $(PORT_CHECK_DEF) $(if $(PORT_CHECK_SPEF),--port-spef $(PORT_CHECK_SPEF)) --port-sdc $(PORT_CHECK_SDC) \
		--top-def $(TOP_CHECK_DEF) $(if $(TOP_CHECK_SPEF),--top-spef $(TOP_CHECK_SPEF)) --top-sdc $(TOP_CHECK_SDC) \
		$(TOP_VIEW_ARGS)

# flat timing of the top with every partition copy, from the final netlists and parasitics
FLAT_PORT_NETLIST ?= $(BUILD)/flow/$(PORT_LEVEL)/final.v
FLAT_TOP_NETLIST ?= $(BUILD)/flow/$(TOP_LEVEL)/final.v
FLAT_PORT_SPEF ?= $(BUILD)/flow/$(PORT_LEVEL)/final.spef
FLAT_TOP_SPEF ?= $(BUILD)/flow/$(TOP_LEVEL)/final.spef
FLAT_MODES ?= func shift
FLAT_TOP_SDC_func ?= constraints/dmt_top.func.sdc
FLAT_TOP_SDC_shift ?= constraints/dmt_top.shift.sdc constraints/dmt_top.shift_flat.sdc
FLAT_PORT_SDC_func ?= constraints/dmt_port.func.sdc
FLAT_PORT_SDC_shift ?= constraints/dmt_port.shift.sdc
FLAT_MARGIN_ARGS ?=

# The kit's clock gates pass only a falling clock once scan_en is held at 1,
# so the own timing runs read sequential libraries without that condition.
SEQ_MODELS = $(CHECKS_BUILD)/liberty
SEQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach corner,$(CHECK_CORNERS),$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

check-flat:
	@$(CHECK_PYTHON) scripts/icg_model.py --out $(SEQ_MODELS) $(SEQ_LIBS)
	@$(CHECK_PYTHON) scripts/flat_timing.py --sta "$(STA)" --work $(CHECKS_BUILD)/flat --corners $(CHECK_CORNERS) --seq-dir $(SEQ_MODELS) \
		--top-netlist $(FLAT_TOP_NETLIST) --port-netlist $(FLAT_PORT_NETLIST) \
		--top-spef $(FLAT_TOP_SPEF) --port-spef $(FLAT_PORT_SPEF) --instances $(PARTITION_COPIES) \
		$(foreach mode,$(FLAT_MODES),--mode $(mode) "$(FLAT_TOP_SDC_$(mode))" $(FLAT_PORT_SDC_$(mode))) \
		$(foreach corner,$(CHECK_CORNERS),--lib $(corner) $(SRAM_LIB)) $(FLAT_MARGIN_ARGS)

# a shift through every chain of the stitched levels
SCAN_PORT_INPUT ?= $(or $(wildcard $(BUILD)/flow/$(PORT_LEVEL)/final.v),$(PORT_CHECK_DEF))
SCAN_TOP_INPUT ?= $(or $(wildcard $(BUILD)/flow/$(TOP_LEVEL)/final.v),$(TOP_CHECK_DEF))
scan_level = --level $(1) $(2) "$(3)" "$(SIM) NETLISTS $(CELL_MODELS) $(XRESET_MODELS) scripts/$(4).sv $(call with_harness,$(4)) $(SIM_NETLIST_FLAGS)"

check-scan: $(CELL_MODELS)
	@$(CHECK_PYTHON) scripts/scan_chains.py --openroad "$(OPENROAD)" --work $(CHECKS_BUILD)/scan \
		--lef $(PORT_VIEWS)/dmt_port.lef --lef $(SRAM_LEF) \
		$(call scan_level,dmt_port,8,$(SCAN_PORT_INPUT),scan_port) \
		$(call scan_level,dmt_top,37,$(SCAN_TOP_INPUT) $(SCAN_PORT_INPUT),scan_top)

# The ECO'd top gets every check that reads the top, in a folder of its own.
# The Gray buses lie inside the partition, which the ECO leaves as it is, so
# the check of the released top covers both.
ECO1_LEVEL = dmt_top_eco1
ECO1_DESIGN = designs/dmt_top_eco1.json
ECO1_CHECKS = $(BUILD)/checks_eco1

.PHONY: checks-eco1 check-floorplan-eco1
checks-eco1:
	@$(MAKE) --no-print-directory check-slvt check-xreset check-clocks check-flat check-scan \
		TOP_LEVEL=$(ECO1_LEVEL) TOP_DESIGN=$(ECO1_DESIGN) CHECKS_BUILD=$(ECO1_CHECKS) XRESET_LEVELS=top

# the ECO'd top has no placed DEF, so its routed layout is held to the floorplan
# rules, with the outline's utilization from the release's synthesis
check-floorplan-eco1:
	$(CHECK_FLOORPLAN) --def $(BUILD)/flow/$(ECO1_LEVEL)/final.def --config flow/dmt_top/config.mk --netlist $(TOP_NETLIST) \
		--partition-lef $(PORT_BUILD)/views/dmt_port.lef

# generated documents: the clock report across the hierarchy and the Gray bus list
DOC_PORT_BUILD ?= $(BUILD)
DOC_TOP_BUILD ?= $(BUILD)
DOC_TOP_LEVEL ?= dmt_top_eco1
# read once, before either document is written into the tree
ifndef DOC_COMMIT
DOC_COMMIT := $(shell git describe --always --dirty --abbrev=7)
endif
DOC_PORT_LEVEL ?= $(PORT_LEVEL)
DOC_PORT_NETLIST ?= $(DOC_PORT_BUILD)/flow/$(DOC_PORT_LEVEL)/final.v
DOC_PORT_SPEF ?= $(DOC_PORT_BUILD)/flow/$(DOC_PORT_LEVEL)/final.spef
DOC_PORT_DEF ?= $(DOC_PORT_BUILD)/flow/$(DOC_PORT_LEVEL)/final.def
DOC_CLOCK_REPORT ?= doc/clock_report.rst
DOC_GRAY_REPORT ?= doc/gray_buses.rst
DOC_TOP_NETLIST ?= $(DOC_TOP_BUILD)/flow/$(DOC_TOP_LEVEL)/final.v
DOC_TOP_SPEF ?= $(DOC_TOP_BUILD)/flow/$(DOC_TOP_LEVEL)/final.spef
DOC_MODES = func shift

.PHONY: docs doc-clocks doc-gray
docs: doc-clocks doc-gray

doc-clocks:
	@$(CHECK_PYTHON) scripts/clock_report.py --sta "$(STA)" --work $(CHECKS_BUILD)/clock_report --corners $(CHECK_CORNERS) \
		--top-netlist $(DOC_TOP_NETLIST) --port-netlist $(DOC_PORT_NETLIST) \
		--top-spef $(DOC_TOP_SPEF) --port-spef $(DOC_PORT_SPEF) --instances $(PARTITION_COPIES) \
		$(foreach mode,$(DOC_MODES),--mode $(mode) "$(FLAT_TOP_SDC_$(mode))") \
		$(foreach corner,$(CHECK_CORNERS),--lib $(corner) $(SRAM_LIB)) \
		--build $(notdir $(abspath $(DOC_TOP_BUILD))) --top-level $(DOC_TOP_LEVEL) \
		--port-build $(notdir $(abspath $(DOC_PORT_BUILD))) --commit $(DOC_COMMIT) --output $(DOC_CLOCK_REPORT)

doc-gray:
	@$(CHECK_PYTHON) scripts/gray_report.py --openroad "$(OPENROAD)" --work $(CHECKS_BUILD)/gray_report \
		--def $(DOC_PORT_DEF) --spef $(DOC_PORT_SPEF) --sdc $(PORT_CHECK_SDC) \
		--corners $(CHECK_CORNERS) --instances $(PARTITION_COPIES) \
		--build $(notdir $(abspath $(DOC_PORT_BUILD))) --port-level $(DOC_PORT_LEVEL) --commit $(DOC_COMMIT) --output $(DOC_GRAY_REPORT)

# each bad input must fail, and for the reason it was made for
CHECK_CASES = tests/cases/checks
expect_failure = output=$$($(1) 2>&1); status=$$?; \
	if [ $$status -ne 0 ] && echo "$$output" | tail -n 1 | grep -q '^CHECK FAIL: .*$(2)'; then \
		echo "$(3): fails as expected"; \
	else \
		echo "$$output" | tail -n 5; echo "$(3): did not fail as expected"; exit 1; \
	fi

.PHONY: check-scripts-fails check-slvt-fails check-xreset-fails check-gray-fails check-clocks-fails check-flat-fails check-scan-fails
.PHONY: doc-clocks-fails doc-gray-fails
check-scripts-fails: check-slvt-fails check-xreset-fails check-gray-fails check-clocks-fails check-flat-fails check-scan-fails
check-scripts-fails: doc-clocks-fails doc-gray-fails

check-slvt-fails:
	@$(call expect_failure,$(CHECK_PYTHON) scripts/slvt_share.py --level dmt_port $(CHECK_CASES)/slvt_over.v,SLVT 50.0% of cells,slvt_over.v)

check-xreset-fails:
	@$(call expect_failure,$(CHECK_PYTHON) scripts/xreset.py --work $(CHECKS_BUILD)/cases/xreset \
		$(call xreset_run,unreset-port,$(CHECK_CASES)/xreset_port_unreset.v,scripts/xreset_port.sv,xreset_port,), \
		rec_valid unknown,xreset_port_unreset.v)

check-gray-fails:
	@$(call expect_failure,$(CHECK_PYTHON) scripts/gray_buses.py --openroad "$(OPENROAD)" --work $(CHECKS_BUILD)/cases/gray \
		--def $(CHECK_CASES)/lane_slow/dmt_port.def --sdc $(CHECK_CASES)/lane_slow/dmt_port.sdc --lanes 1, \
		lane 0 write bus delay,lane_slow for Gray buses)

check-clocks-fails:
	@$(call expect_failure,$(CHECK_PYTHON) scripts/clock_tree.py --openroad "$(OPENROAD)" --work $(CHECKS_BUILD)/cases/clocks \
		--port-def $(CHECK_CASES)/lane_slow/dmt_port.def --port-sdc $(CHECK_CASES)/lane_slow/dmt_port.sdc, \
		over their limits: partition rx_clk_0,lane_slow for clocks)

check-flat-fails:
	@$(CHECK_PYTHON) scripts/icg_model.py --out $(SEQ_MODELS) $(SEQ_LIBS) > /dev/null
	@$(call expect_failure,$(CHECK_PYTHON) scripts/icg_model.py --out $(CHECKS_BUILD)/cases/liberty $(CHECK_CASES)/flat_slow/top.v, \
		no conditional falling arc,icg_model on a netlist)
	@$(call expect_failure,$(CHECK_PYTHON) scripts/flat_timing.py --sta "$(STA)" --work $(CHECKS_BUILD)/cases/flat --seq-dir $(SEQ_MODELS) \
		--top-netlist $(CHECK_CASES)/flat_slow/top.v --port-netlist $(CHECK_CASES)/flat_slow/port.v \
		--top-spef $(CHECK_CASES)/flat_slow/top.spef --port-spef $(CHECK_CASES)/flat_slow/port.spef --instances u_port0 \
		--mode func $(CHECK_CASES)/flat_slow/top.sdc $(CHECK_CASES)/flat_slow/port.sdc, \
		clk_core setup -,flat_slow)

check-scan-fails: $(CELL_MODELS)
	@$(call expect_failure,$(CHECK_PYTHON) scripts/scan_chains.py --work $(CHECKS_BUILD)/cases/scan \
		$(call scan_level,dmt_port,8,$(CHECK_CASES)/scan_gated.v,scan_port), \
		chain 5: scan_out never repeats,scan_gated.v)

doc-clocks-fails:
	@$(call expect_failure,$(CHECK_PYTHON) scripts/clock_report.py --logs $(CHECK_CASES)/clock_report_cut \
		--instances $(PARTITION_COPIES) --mode func - --mode shift - \
		--build cases --port-build cases --commit cases --output $(CHECKS_BUILD)/cases/clock_report.rst,clock_report_FF: unread line,clock_report_cut)
	@$(call expect_failure,$(CHECK_PYTHON) scripts/clock_report.py --logs $(CHECK_CASES)/clock_report_unclocked \
		--instances $(PARTITION_COPIES) --mode func - --mode shift - \
		--build cases --port-build cases --commit cases --output $(CHECKS_BUILD)/cases/clock_report.rst,5181 clock pins of u_port0 have no rising arrival,clock_report_unclocked)

doc-gray-fails:
	@$(call expect_failure,$(CHECK_PYTHON) scripts/gray_report.py --def - --sdc - --work $(CHECKS_BUILD)/cases/gray_report \
		--logs $(CHECK_CASES)/gray_lane_missing --instances $(PARTITION_COPIES) \
		--build cases --commit cases --output $(CHECKS_BUILD)/cases/gray_buses.rst,buses found on lanes,gray_lane_missing)

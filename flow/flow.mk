FLOW_BUILD = $(BUILD)/flow

# a failed step leaves no output behind
.DELETE_ON_ERROR:
export FLOW_DIR = $(CURDIR)/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export CORNER ?= SS
export ASAP7_USE_VT = RVT LVT SLVT

PORT_NETLIST ?= $(BUILD)/synth/dmt_port/synth.v
PORT_SDC ?= constraints/dmt_port.func.sdc
TOP_NETLIST ?= $(BUILD)/synth/dmt_top/synth.v
TOP_SDC ?= constraints/dmt_top.func.sdc

PORT_BUILD = $(FLOW_BUILD)/dmt_port
TOP_BUILD = $(FLOW_BUILD)/dmt_top
PORT_ENV = NETLIST=$(abspath $(PORT_NETLIST)) SDC_FILE=$(abspath $(PORT_SDC)) RESULTS_DIR=$(abspath $(PORT_BUILD))
TOP_ENV = NETLIST=$(abspath $(TOP_NETLIST)) SDC_FILE=$(abspath $(TOP_SDC)) RESULTS_DIR=$(abspath $(TOP_BUILD)) \
	PORT_VIEWS=$(abspath $(PORT_BUILD)/views)

-include tools/pnr.mk

COMMON_TCL = flow/common/platform.tcl flow/common/timing.tcl flow/common/pins.tcl flow/common/scan.tcl flow/common/checks.tcl flow/common/report.tcl
PORT_SETTINGS = flow/dmt_port/config.mk flow/dmt_port/setup.tcl $(COMMON_TCL) $(GRADE_CONFIG_dmt_port)
TOP_SETTINGS = flow/dmt_top/config.mk flow/dmt_top/setup.tcl $(COMMON_TCL) $(GRADE_CONFIG_dmt_top)

.PHONY: placed-netlist-port
placed-netlist-port: $(PORT_BUILD)/placed.v
.PHONY: floorplan-port place-port cts-port groute-port route-port final-port views-port floorplan-top place-top
.PHONY: cts-top groute-top route-top eco-top final-top views-top
floorplan-port: $(PORT_BUILD)/floorplan.odb
place-port: $(PORT_BUILD)/placed.def $(PORT_BUILD)/placed.png
cts-port: $(PORT_BUILD)/clocked.odb
groute-port: $(PORT_BUILD)/grouted.odb
route-port: $(PORT_BUILD)/routed.odb
final-port: $(PORT_BUILD)/final.def $(PORT_BUILD)/final.gds $(PORT_BUILD)/final.v $(PORT_BUILD)/final.png
views-port: $(PORT_BUILD)/views/dmt_port.lef $(PORT_BUILD)/views/dmt_port_SS.lib $(PORT_BUILD)/views/dmt_port_TT.lib $(PORT_BUILD)/views/dmt_port_FF.lib \
	$(PORT_BUILD)/views/dmt_port_SS.scan_latency
floorplan-top: $(TOP_BUILD)/floorplan.odb
place-top: $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.png
cts-top: $(TOP_BUILD)/clocked.odb
groute-top: $(TOP_BUILD)/grouted.odb
route-top: $(TOP_BUILD)/routed.odb
eco-top: $(TOP_BUILD)/eco.odb
final-top: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_BUILD)/final.png
views-top: $(TOP_BUILD)/views/dmt_top.lef $(TOP_BUILD)/views/dmt_top_SS.lib $(TOP_BUILD)/views/dmt_top_TT.lib $(TOP_BUILD)/views/dmt_top_FF.lib

# A level is rebuilt when the content of its netlist or constraints changes,
# or when another netlist or constraints file is named.
.PHONY: flow-inputs
record_inputs = mkdir -p $(dir $(1)) && sha256sum $(abspath $(2)) > $(1).new && \
	{ cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

$(PORT_BUILD)/inputs.sha: $(PORT_NETLIST) $(PORT_SDC) flow-inputs
	@$(call record_inputs,$@,$(PORT_NETLIST) $(PORT_SDC))

$(TOP_BUILD)/inputs.sha: $(TOP_NETLIST) $(TOP_SDC) flow-inputs
	@$(call record_inputs,$@,$(TOP_NETLIST) $(TOP_SDC))

# partition
$(PORT_BUILD)/floorplan.odb: $(PORT_BUILD)/inputs.sha $(PORT_SETTINGS) flow/dmt_port/floorplan.tcl flow/dmt_port/pdn.tcl
	$(PORT_ENV) $(call layout_step,dmt_port,flow/dmt_port/floorplan.tcl,$(PORT_BUILD)/logs/floorplan.log)

$(PORT_BUILD)/stitched.odb: $(PORT_BUILD)/floorplan.odb flow/dmt_port/scan.tcl
	$(PORT_ENV) $(call layout_step,dmt_port,flow/dmt_port/scan.tcl,$(PORT_BUILD)/logs/scan.log)

$(PORT_BUILD)/placed.odb $(PORT_BUILD)/placed.def &: $(PORT_BUILD)/stitched.odb flow/dmt_port/place.tcl
	$(PORT_ENV) $(call layout_step,dmt_port,flow/dmt_port/place.tcl,$(PORT_BUILD)/logs/place.log)

# the placed netlist, which the equivalence check proves against the RTL
$(PORT_BUILD)/placed.v: $(PORT_BUILD)/placed.odb flow/common/netlist.tcl
	$(PORT_ENV) NETLIST_STAGE=placed $(call layout_step,dmt_port,flow/common/netlist.tcl,$(PORT_BUILD)/logs/netlist.log)

# from the clock tree on, both corners are timed and repaired in one session
$(PORT_BUILD)/clocked.odb: $(PORT_BUILD)/placed.odb flow/dmt_port/clock.tcl flow/common/timing.tcl flow/common/clocks.tcl
	$(PORT_ENV) CORNER="SS FF" $(call layout_step,dmt_port,flow/dmt_port/clock.tcl,$(PORT_BUILD)/logs/clock.log)

$(PORT_BUILD)/grouted.odb: $(PORT_BUILD)/clocked.odb flow/dmt_port/groute.tcl
	$(PORT_ENV) CORNER="SS FF" $(call layout_step,dmt_port,flow/dmt_port/groute.tcl,$(PORT_BUILD)/logs/groute.log)

$(PORT_BUILD)/routed.odb: $(PORT_BUILD)/grouted.odb flow/dmt_port/route.tcl
	$(PORT_ENV) CORNER="SS FF" $(call layout_step,dmt_port,flow/dmt_port/route.tcl,$(PORT_BUILD)/logs/route.log)

$(PORT_BUILD)/final.odb $(PORT_BUILD)/final.def $(PORT_BUILD)/final.v &: $(PORT_BUILD)/routed.odb flow/dmt_port/final.tcl
	$(PORT_ENV) CORNER="SS FF" $(call layout_step,dmt_port,flow/dmt_port/final.tcl,$(PORT_BUILD)/logs/final.log)

# GDS from the final DEF and the kit's cell layouts
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM = klayout -zz -r flow/common/stream.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd lef_files="$(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)"

$(PORT_BUILD)/final.gds: $(PORT_BUILD)/final.def flow/common/stream.py
	$(STREAM) -rd top=dmt_port -rd def_file=$(abspath $<) -rd gds_file=$(abspath $@) > $(PORT_BUILD)/logs/stream.log 2>&1 \
		|| { tail -n 20 $(PORT_BUILD)/logs/stream.log; exit 1; }

# each corner's timing view in a session of its own, from constraints without
# the driving cells, which would otherwise count into every arc
$(PORT_BUILD)/views/dmt_port.sdc: $(PORT_BUILD)/inputs.sha
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $(PORT_SDC) > $@

$(PORT_BUILD)/views/dmt_port_%.lib: $(PORT_BUILD)/final.odb $(PORT_BUILD)/views/dmt_port.sdc flow/dmt_port/views.tcl
	$(PORT_ENV) CORNER=$* VIEW_SDC=$(abspath $(PORT_BUILD)/views/dmt_port.sdc) \
	$(call layout_step,dmt_port,flow/dmt_port/views.tcl,$(PORT_BUILD)/logs/views_$*.log)

$(PORT_BUILD)/views/dmt_port.lef: $(PORT_BUILD)/views/dmt_port_SS.lib

# shift mode's clock latency inside the partition, which its views leave out
$(PORT_BUILD)/views/dmt_port_%.scan_latency: $(PORT_BUILD)/final.odb flow/dmt_port/scan_latency.tcl constraints/dmt_port.shift.sdc
	$(PORT_ENV) CORNER=$* SHIFT_SDC=$(abspath constraints/dmt_port.shift.sdc) \
	$(call layout_step,dmt_port,flow/dmt_port/scan_latency.tcl,$(PORT_BUILD)/logs/scan_latency_$*.log)

# top
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/inputs.sha $(TOP_SETTINGS) flow/dmt_top/floorplan.tcl flow/dmt_top/pdn.tcl \
		$(PORT_BUILD)/views/dmt_port.lef $(PORT_BUILD)/views/dmt_port_SS.lib
	$(TOP_ENV) $(call layout_step,dmt_top,flow/dmt_top/floorplan.tcl,$(TOP_BUILD)/logs/floorplan.log)

$(TOP_BUILD)/stitched.odb: $(TOP_BUILD)/floorplan.odb flow/dmt_top/scan.tcl
	$(TOP_ENV) $(call layout_step,dmt_top,flow/dmt_top/scan.tcl,$(TOP_BUILD)/logs/scan.log)

$(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed.def &: $(TOP_BUILD)/stitched.odb flow/dmt_top/place.tcl
	$(TOP_ENV) $(call layout_step,dmt_top,flow/dmt_top/place.tcl,$(TOP_BUILD)/logs/place.log)

# from the clock tree on, both corners of the cells, the SRAMs and the partitions
$(TOP_BUILD)/clocked.odb: $(TOP_BUILD)/placed.odb flow/dmt_top/clock.tcl flow/common/timing.tcl flow/common/clocks.tcl \
		flow/common/macro_clocks.tcl $(PORT_BUILD)/views/dmt_port_FF.lib
	$(TOP_ENV) CORNER="SS FF" $(call layout_step,dmt_top,flow/dmt_top/clock.tcl,$(TOP_BUILD)/logs/clock.log)

$(TOP_BUILD)/grouted.odb: $(TOP_BUILD)/clocked.odb flow/dmt_top/groute.tcl
	$(TOP_ENV) CORNER="SS FF" $(call layout_step,dmt_top,flow/dmt_top/groute.tcl,$(TOP_BUILD)/logs/groute.log)

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/grouted.odb flow/dmt_top/route.tcl
	$(TOP_ENV) CORNER="SS FF" $(call layout_step,dmt_top,flow/dmt_top/route.tcl,$(TOP_BUILD)/logs/route.log)

# the partitions' scan clock pins are balanced against the top's tree in shift mode
$(TOP_BUILD)/balanced.odb: $(TOP_BUILD)/routed.odb flow/dmt_top/balance.tcl flow/common/eco.tcl \
		constraints/dmt_top.shift.sdc $(PORT_BUILD)/views/dmt_port_SS.scan_latency
	$(TOP_ENV) CORNER=SS SHIFT_SDC=$(abspath constraints/dmt_top.shift.sdc) \
	$(call layout_step,dmt_top,flow/dmt_top/balance.tcl,$(TOP_BUILD)/logs/balance.log)

# paths that still fail on the extracted wires are repaired on the routed
# database, and only the nets that the repair touched are routed again
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/balanced.odb flow/dmt_top/eco.tcl flow/common/eco.tcl
	$(TOP_ENV) CORNER="SS FF" $(call layout_step,dmt_top,flow/dmt_top/eco.tcl,$(TOP_BUILD)/logs/eco.log)

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_BUILD)/eco.odb flow/dmt_top/final.tcl
	$(TOP_ENV) CORNER="SS FF" $(call layout_step,dmt_top,flow/dmt_top/final.tcl,$(TOP_BUILD)/logs/final.log)

# The partitions' layouts are merged in. The kit has no layout for the SRAM,
# which stays an empty cell over its abstract.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(PORT_BUILD)/final.gds flow/common/stream.py
	$(STREAM) -rd top=dmt_top -rd def_file=$(abspath $<) -rd gds_file=$(abspath $@) \
		-rd block_lefs="$(abspath $(PORT_BUILD)/views/dmt_port.lef) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef" \
		-rd block_gds=$(abspath $(PORT_BUILD)/final.gds) -rd allow_empty=fakeram7_256x256 \
		> $(TOP_BUILD)/logs/stream.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/stream.log; exit 1; }

# the top's views for chip integration, written as the partition's are
$(TOP_BUILD)/views/dmt_top.sdc: $(TOP_BUILD)/inputs.sha
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $(TOP_SDC) > $@

$(TOP_BUILD)/views/dmt_top_%.lib: $(TOP_BUILD)/final.odb $(TOP_BUILD)/views/dmt_top.sdc flow/dmt_top/views.tcl \
		$(PORT_BUILD)/views/dmt_port_%.lib
	$(TOP_ENV) CORNER=$* VIEW_SDC=$(abspath $(TOP_BUILD)/views/dmt_top.sdc) \
	$(call layout_step,dmt_top,flow/dmt_top/views.tcl,$(TOP_BUILD)/logs/views_$*.log)

$(TOP_BUILD)/views/dmt_top.lef: $(TOP_BUILD)/views/dmt_top_SS.lib

# pictures are drawn by OpenROAD from the DEF
PICTURE = QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) openroad -no_init -no_splash -exit flow/common/picture.tcl

$(PORT_BUILD)/placed.png: $(PORT_BUILD)/placed.def flow/common/picture.tcl
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) $(PICTURE) > $(PORT_BUILD)/logs/picture.log 2>&1

$(PORT_BUILD)/final.png: $(PORT_BUILD)/final.def flow/common/picture.tcl
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) $(PICTURE) > $(PORT_BUILD)/logs/final_picture.log 2>&1

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def flow/common/picture.tcl
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) BLOCK_LEF=$(abspath $(PORT_BUILD)/views/dmt_port.lef) \
		$(PICTURE) > $(TOP_BUILD)/logs/picture.log 2>&1

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def flow/common/picture.tcl
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) BLOCK_LEF=$(abspath $(PORT_BUILD)/views/dmt_port.lef) \
		$(PICTURE) > $(TOP_BUILD)/logs/final_picture.log 2>&1

# floorplan and scan rules on the placed levels
CHECK_LEFS = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
	asap7sc7p5t_28_SL_1x_220121a fakeram7_256x256,--lef $(PLATFORM_DIR)/lef/$(lef).lef)
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py $(CHECK_LEFS)
FLOORPLAN_CASES = tests/cases/floorplan_bad tests/cases/floorplan_bad_top

.PHONY: check-floorplan check-floorplan-port check-floorplan-top check-floorplan-fails
check-floorplan: check-floorplan-fails check-floorplan-port check-floorplan-top

check-floorplan-port: $(PORT_BUILD)/placed.def
	$(CHECK_FLOORPLAN) --def $< --config flow/dmt_port/config.mk --netlist $(PORT_NETLIST)

check-floorplan-top: $(TOP_BUILD)/placed.def
	$(CHECK_FLOORPLAN) --def $< --config flow/dmt_top/config.mk --netlist $(TOP_NETLIST) \
		--partition-lef $(PORT_BUILD)/views/dmt_port.lef

# each bad input must fail, and on every rule that it breaks
check-floorplan-fails:
	@mkdir -p $(FLOW_BUILD)
	@for case in $(FLOORPLAN_CASES); do \
		report=$(FLOW_BUILD)/$$(basename $$case).txt; \
		$(CHECK_FLOORPLAN) --def $$case/placed.def --config $$case/config.mk --netlist $$case/synth.v \
			$$(test -f $$case/dmt_port.lef && echo --partition-lef $$case/dmt_port.lef) > $$report; \
		test $$? -eq 1 || { echo "$$case: the check did not fail"; exit 1; }; \
		while read rule; do \
			grep -q "^FAIL $$rule:" $$report || { echo "$$case: no failure of $$rule"; exit 1; }; \
		done < $$case/expected_failures.txt; \
		echo "$$case: fails as expected"; \
	done

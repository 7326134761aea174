# Functional ECO 1 (port enable) on release 1.1's routed top. The released RTL,
# bench and layout scripts stay as they are; the patch is applied to a copy,
# and the ECO stage edits the release's final database.
ECO1_TREE = $(BUILD)/eco1
ECO1_PATCH = eco/port_enable.patch
ECO1_BUILD = $(FLOW_BUILD)/dmt_top_eco1
ECO1_START = $(TOP_BUILD)/final.odb

# the copy is made again when the content of the tree or the patch changes
.PHONY: eco1-tree
eco1-tree: $(ECO1_TREE)/tree.sha

$(ECO1_TREE)/tree.sha: flow-inputs
	@mkdir -p $(ECO1_TREE)
	@sha256sum $$(find rtl tb -type f | sort) $(ECO1_PATCH) > $@.new
	@if cmp -s $@.new $@ && [ -d $(ECO1_TREE)/rtl ]; then rm $@.new; else \
		rm -rf $(ECO1_TREE)/rtl $(ECO1_TREE)/tb && cp -r rtl tb $(ECO1_TREE)/ && \
		patch -s -p1 -d $(ECO1_TREE) < $(ECO1_PATCH) && mv $@.new $@; fi

# RTL mends after the ECO: the late aging sweep goes first, a marker away from
# its place is an ordinary block, and the register handshake trusts neither
# side's flags across a reset without a clock. The last patch adds the bench
# run of the lock rules (block lock and marker lock). Revision B and the
# grade are built from this copy; release 1.2 keeps the ECO's.
MENDED_TREE = $(BUILD)/mended
MENDED_PATCHES = $(ECO1_PATCH) eco/mends.patch eco/lock_rules.patch

.PHONY: mended-tree
mended-tree: $(MENDED_TREE)/tree.sha

$(MENDED_TREE)/tree.sha: flow-inputs
	@mkdir -p $(MENDED_TREE)
	@sha256sum $$(find rtl tb -type f | sort) $(MENDED_PATCHES) > $@.new
	@if cmp -s $@.new $@ && [ -d $(MENDED_TREE)/rtl ]; then rm $@.new; else \
		rm -rf $(MENDED_TREE)/rtl $(MENDED_TREE)/tb && cp -r rtl tb $(MENDED_TREE)/ && \
		for patch in $(MENDED_PATCHES); do patch -s -p1 -d $(MENDED_TREE) < $$patch || exit 1; done && \
		mv $@.new $@; fi

# the mended copy's whole run list, with the runs that each mend's case also
# has alone, on the mended RTL
MENDED_RTL = $(patsubst build/%,$(BUILD)/%,$(call design_files,designs/dmt_top_revb.json))
.PHONY: bench-mended
bench-mended: $(MENDED_TREE)/tree.sha
	@$(MAKE) --no-print-directory bench TB_BUILD=$(BUILD)/tb_mended TB_RTL="$(MENDED_RTL)" \
		TB_BENCH=$(MENDED_TREE)/tb/dmt_tb.sv TB_HEADERS="$$(echo $(MENDED_TREE)/tb/dmt_tb_*.svh)" \
		TB_MODELS="$(addprefix $(MENDED_TREE)/,$(TB_MODELS))" TB_RUNS=$(MENDED_TREE)/tb/runs.txt \
		TB_VERILATOR_FLAGS="$(subst -Itb,-I$(MENDED_TREE)/tb,$(TB_VERILATOR_FLAGS))"

# the same bench on the ECO's copy, without the mends, where each run with a
# mend's case must fail
MENDED_CASES = aging lanes resets stray_marker aging_late reg_resets
.PHONY: bench-mended-fails
bench-mended-fails: $(MENDED_TREE)/tree.sha $(ECO1_TREE)/tree.sha
	@mkdir -p $(BUILD)/tb_unmended
	@printf '+test=%s\n' $(MENDED_CASES) > $(BUILD)/tb_unmended/runs.txt
	@$(MAKE) --no-print-directory bench TB_BUILD=$(BUILD)/tb_unmended TB_RTL="$(ECO1_RTL)" \
		TB_BENCH=$(MENDED_TREE)/tb/dmt_tb.sv TB_HEADERS="$$(echo $(MENDED_TREE)/tb/dmt_tb_*.svh)" \
		TB_MODELS="$(addprefix $(MENDED_TREE)/,$(TB_MODELS))" TB_RUNS=$(BUILD)/tb_unmended/runs.txt \
		TB_VERILATOR_FLAGS="$(subst -Itb,-I$(MENDED_TREE)/tb,$(TB_VERILATOR_FLAGS))" \
		| tee $(BUILD)/tb_unmended/summary.txt || true
	@for run in $(MENDED_CASES); do \
		grep -q "^test=$$run  *FAIL" $(BUILD)/tb_unmended/summary.txt \
			|| { echo "bench-mended-fails: run $$run did not fail without the mends"; exit 1; }; \
	done; echo "bench-mended-fails: every run with a mend's case failed without the mends, as it must"

# the scripted edit, then fill, extraction and the final views
.PHONY: eco1 final-eco1 views-eco1
eco1: $(ECO1_BUILD)/edited.odb
final-eco1: $(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/final.v $(ECO1_BUILD)/final.png \
	$(ECO1_BUILD)/eco_cells.png
views-eco1: $(ECO1_BUILD)/views/dmt_top.lef $(foreach corner,SS TT FF,$(ECO1_BUILD)/views/dmt_top_$(corner).lib)

ECO1_ENV = NETLIST= SDC_FILE=$(abspath $(TOP_SDC)) RESULTS_DIR=$(abspath $(ECO1_BUILD)) \
	PORT_VIEWS=$(abspath $(PORT_BUILD)/views) START_DB=$(abspath $(ECO1_START)) \
	START_SPEF=$(abspath $(TOP_BUILD)/final.spef) SHIFT_SDC=$(abspath constraints/dmt_top.shift.sdc) \
	ECO_SCAN_CHAINS="32 33 34 35" ECO_REPORT_CHAINS="32 33 34 35 36"

ECO1_SCRIPTS = flow/dmt_top_eco1/edits.tcl flow/dmt_top_eco1/report.tcl flow/common/eco.tcl $(TOP_SETTINGS)

# the release's final stage writes its parasitics beside the database
$(ECO1_BUILD)/edited.odb: $(ECO1_START) flow/dmt_top_eco1/eco.tcl $(ECO1_SCRIPTS)
	@mkdir -p $(ECO1_BUILD)/reports
	$(ECO1_ENV) CORNER="SS FF" $(call layout_step,dmt_top,flow/dmt_top_eco1/eco.tcl,$(ECO1_BUILD)/logs/eco.log)

# repair of the paths that the edit left below the margins
$(ECO1_BUILD)/repaired.odb: $(ECO1_BUILD)/edited.odb flow/dmt_top_eco1/repair.tcl $(ECO1_SCRIPTS)
	$(ECO1_ENV) CORNER="SS FF" $(call layout_step,dmt_top,flow/dmt_top_eco1/repair.tcl,$(ECO1_BUILD)/logs/repair.log)

$(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v &: $(ECO1_BUILD)/repaired.odb flow/dmt_top_eco1/final.tcl
	$(ECO1_ENV) CORNER="SS FF" $(call layout_step,dmt_top,flow/dmt_top_eco1/final.tcl,$(ECO1_BUILD)/logs/final.log)

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.def $(PORT_BUILD)/final.gds flow/common/stream.py
	$(STREAM) -rd top=dmt_top -rd def_file=$(abspath $<) -rd gds_file=$(abspath $@) \
		-rd block_lefs="$(abspath $(PORT_BUILD)/views/dmt_port.lef) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef" \
		-rd block_gds=$(abspath $(PORT_BUILD)/final.gds) -rd allow_empty=fakeram7_256x256 \
		> $(ECO1_BUILD)/logs/stream.log 2>&1 || { tail -n 20 $(ECO1_BUILD)/logs/stream.log; exit 1; }

$(ECO1_BUILD)/final.png: $(ECO1_BUILD)/final.def flow/common/picture.tcl
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) BLOCK_LEF=$(abspath $(PORT_BUILD)/views/dmt_port.lef) \
		$(PICTURE) > $(ECO1_BUILD)/logs/final_picture.log 2>&1

# the new cells, highlighted in the band around them; highlighting needs the
# viewer's own window, drawn off screen
$(ECO1_BUILD)/eco_cells.png: $(ECO1_BUILD)/final.def flow/dmt_top_eco1/picture.tcl
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) BLOCK_LEF=$(abspath $(PORT_BUILD)/views/dmt_port.lef) \
		QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) openroad -gui -no_init -no_splash -exit flow/dmt_top_eco1/picture.tcl \
		> $(ECO1_BUILD)/logs/eco_picture.log 2>&1

# the ECO'd top's views, each corner in a session of its own
$(ECO1_BUILD)/views/dmt_top_%.lib: $(ECO1_BUILD)/final.odb $(TOP_BUILD)/views/dmt_top.sdc flow/dmt_top/views.tcl \
		$(PORT_BUILD)/views/dmt_port_%.lib
	$(ECO1_ENV) CORNER=$* VIEW_SDC=$(abspath $(TOP_BUILD)/views/dmt_top.sdc) \
	$(call layout_step,dmt_top,flow/dmt_top/views.tcl,$(ECO1_BUILD)/logs/views_$*.log)

$(ECO1_BUILD)/views/dmt_top.lef: $(ECO1_BUILD)/views/dmt_top_SS.lib

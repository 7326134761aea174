# Speed grade 1100: clk_core at 909 ps, release 1.2's function, the
# release's outlines and pins. The frozen RTL and the bench stay as they are;
# the grade's tree is a copy with the ECO's patch, the RTL mends and then the
# grade's own.
G1100_TREE = $(BUILD)/g1100
G1100_PATCHES = eco/port_enable.patch eco/mends.patch eco/lock_rules.patch $(sort $(wildcard grade/*.patch))

.PHONY: g1100-tree
g1100-tree: $(G1100_TREE)/tree.sha

$(G1100_TREE)/tree.sha: flow-inputs
	@mkdir -p $(G1100_TREE)
	@sha256sum $$(find rtl tb -type f | sort) $(G1100_PATCHES) > $@.new
	@if cmp -s $@.new $@ && [ -d $(G1100_TREE)/rtl ]; then rm $@.new; else \
		rm -rf $(G1100_TREE)/rtl $(G1100_TREE)/tb && cp -r rtl tb $(G1100_TREE)/ && \
		for patch in $(G1100_PATCHES); do patch -s -p1 -d $(G1100_TREE) < $$patch || exit 1; done && \
		mv $@.new $@; fi

# The grade's levels run the release's layout rules in folders of their own,
# with the grade's netlists, constraints and settings. The top takes the
# grade's partition: its views, GDS and sign-off report.
G1100_PORT_BUILD = $(FLOW_BUILD)/dmt_port_1100
G1100_TOP_BUILD = $(FLOW_BUILD)/dmt_top_1100
G1100_PORT_VARS = PORT_BUILD=$(G1100_PORT_BUILD) PORT_NETLIST=$(G1100_PORT_SYNTH_DIR)/synth.v \
	PORT_SDC=constraints/dmt_port_1100.func.sdc GRADE_CONFIG_dmt_port=flow/dmt_port_1100/config.mk
G1100_TOP_VARS = $(G1100_PORT_VARS) TOP_BUILD=$(G1100_TOP_BUILD) TOP_NETLIST=$(G1100_TOP_SYNTH_DIR)/synth.v \
	TOP_SDC=constraints/dmt_top_1100.func.sdc GRADE_CONFIG_dmt_top=flow/dmt_top_1100/config.mk
grade_make = $(MAKE) --no-print-directory $(1) $(2)

.PHONY: place-port-1100 final-port-1100 views-port-1100 place-top-1100 groute-top-1100 final-top-1100 views-top-1100
place-port-1100: $(G1100_PORT_SYNTH_DIR)/synth.v
	$(call grade_make,place-port,$(G1100_PORT_VARS))

final-port-1100: $(G1100_PORT_SYNTH_DIR)/synth.v
	$(call grade_make,final-port,$(G1100_PORT_VARS))

views-port-1100: final-port-1100
	$(call grade_make,views-port,$(G1100_PORT_VARS))

place-top-1100: views-port-1100 $(G1100_TOP_SYNTH_DIR)/synth.v
	$(call grade_make,place-top,$(G1100_TOP_VARS))

groute-top-1100: views-port-1100 $(G1100_TOP_SYNTH_DIR)/synth.v
	$(call grade_make,groute-top,$(G1100_TOP_VARS))

final-top-1100: views-port-1100 $(G1100_TOP_SYNTH_DIR)/synth.v
	$(call grade_make,final-top,$(G1100_TOP_VARS))

views-top-1100: final-top-1100
	$(call grade_make,views-top,$(G1100_TOP_VARS))

# the project's own checks on the grade's final layouts, with its partition's
# netlist and parasitics and both levels' grade constraints
G1100_CHECK_VARS = PORT_LEVEL=dmt_port_1100 TOP_LEVEL=dmt_top_1100 TOP_DESIGN=designs/dmt_top_1100.json \
	CHECKS_BUILD=$(BUILD)/checks_1100 PORT_CHECK_SDC=constraints/dmt_port_1100.func.sdc \
	TOP_CHECK_SDC=constraints/dmt_top_1100.func.sdc FLAT_TOP_SDC_func=constraints/dmt_top_1100.func.sdc \
	FLAT_PORT_SDC_func=constraints/dmt_port_1100.func.sdc

.PHONY: checks-1100 check-floorplan-1100
checks-1100: views-top-1100
	@$(MAKE) --no-print-directory checks $(G1100_CHECK_VARS)

check-floorplan-1100: place-top-1100
	$(CHECK_FLOORPLAN) --def $(G1100_PORT_BUILD)/placed.def --config flow/dmt_port/config.mk \
		--netlist $(G1100_PORT_SYNTH_DIR)/synth.v
	$(CHECK_FLOORPLAN) --def $(G1100_TOP_BUILD)/placed.def --config flow/dmt_top/config.mk \
		--netlist $(G1100_TOP_SYNTH_DIR)/synth.v --partition-lef $(G1100_PORT_BUILD)/views/dmt_port.lef

# the grade's clock report and Gray bus list, beside the release's
.PHONY: docs docs-1100
docs: docs-1100

docs-1100:
	@$(MAKE) --no-print-directory doc-clocks doc-gray $(G1100_CHECK_VARS) DOC_TOP_LEVEL=dmt_top_1100 \
		DOC_CLOCK_REPORT=doc/clock_report_1100.rst DOC_GRAY_REPORT=doc/gray_buses_1100.rst

# Failing setup endpoints by class at SS, for a partition and a top layout
# under the grade's functional constraints, alone and flat. The first run
# timed release 1.2's layouts: CLASS_BUILD=<release build> CLASS_TOP=dmt_top_eco1.
CLASS_BUILD ?= $(BUILD)
CLASS_PORT ?= dmt_port_1100
CLASS_TOP ?= dmt_top_1100
CLASS_WORK = $(BUILD)/classes_1100/$(notdir $(abspath $(CLASS_BUILD)))_$(CLASS_TOP)
CLASS_PORT_DIR = $(CLASS_BUILD)/flow/$(CLASS_PORT)
CLASS_TOP_DIR = $(CLASS_BUILD)/flow/$(CLASS_TOP)
level_timing = LEVEL_CORNER=SS LEVEL_LIBS="$(1)" LEVEL_NETLIST=$(2) LEVEL_TOP=$(3) LEVEL_SPEF=$(4) LEVEL_SDC=$(5) \
	ENDPOINTS_FILE=$(6) timeout 3600 $(STA) -no_init -no_splash -exit scripts/level_timing.tcl > $(6:.txt=.log) 2>&1 \
	&& grep -q '^ENDPOINTS ' $(6:.txt=.log) || { tail -5 $(6:.txt=.log); exit 1; }

.PHONY: timing-classes-1100
timing-classes-1100:
	@mkdir -p $(CLASS_WORK)
	$(call level_timing,,$(CLASS_PORT_DIR)/final.v,dmt_port,$(CLASS_PORT_DIR)/final.spef,constraints/dmt_port_1100.func.sdc,$(CLASS_WORK)/port_SS.txt)
	$(call level_timing,$(CLASS_PORT_DIR)/views/dmt_port_SS.lib $(SRAM_LIB),$(CLASS_TOP_DIR)/final.v,dmt_top,$(CLASS_TOP_DIR)/final.spef,constraints/dmt_top_1100.func.sdc,$(CLASS_WORK)/top_SS.txt)
	$(CHECK_PYTHON) scripts/icg_model.py --out $(CLASS_WORK)/liberty $(SEQ_LIBS) > /dev/null
	-$(CHECK_PYTHON) scripts/flat_timing.py --sta "$(STA)" --work $(CLASS_WORK)/flat --corners SS --seq-dir $(CLASS_WORK)/liberty \
		--top-netlist $(CLASS_TOP_DIR)/final.v --port-netlist $(CLASS_PORT_DIR)/final.v \
		--top-spef $(CLASS_TOP_DIR)/final.spef --port-spef $(CLASS_PORT_DIR)/final.spef --instances $(PARTITION_COPIES) \
		--mode func constraints/dmt_top_1100.func.sdc constraints/dmt_port_1100.func.sdc --lib SS $(SRAM_LIB) \
		--endpoints $(CLASS_WORK)/flat
	$(CHECK_PYTHON) scripts/path_classes.py --level $(CLASS_PORT) partition $(CLASS_WORK)/port_SS.txt \
		--level $(CLASS_TOP) top $(CLASS_WORK)/top_SS.txt --level flat flat $(CLASS_WORK)/flat/endpoints_func_SS.txt \
		--output $(CLASS_WORK)/classes.txt

# the grade's abstracts must equal the release's in size and pins
.PHONY: check-lef-1100 check-lef-1100-fails
check-lef-1100: views-port views-eco1 views-port-1100 views-top-1100
	$(CHECK_PYTHON) scripts/lef_pins.py $(PORT_BUILD)/views/dmt_port.lef $(G1100_PORT_BUILD)/views/dmt_port.lef
	$(CHECK_PYTHON) scripts/lef_pins.py $(ECO1_BUILD)/views/dmt_top.lef $(G1100_TOP_BUILD)/views/dmt_top.lef

# a pin whose shape moved by 24 nm must fail
check-lef-1100-fails:
	@mkdir -p $(BUILD)/checks_1100/cases
	@sed '0,/^\( *RECT \+\)\([0-9.]\+\) /s//\1\2X /' $(G1100_PORT_BUILD)/views/dmt_port.lef | \
		awk '{ if (!done && $$0 ~ /X /) { split($$0, f, " "); sub(/[0-9.]+X/, f[2] + 0.024); done = 1 } print }' \
		> $(BUILD)/checks_1100/cases/moved_pin.lef
	@$(call expect_failure,$(CHECK_PYTHON) scripts/lef_pins.py $(G1100_PORT_BUILD)/views/dmt_port.lef \
		$(BUILD)/checks_1100/cases/moved_pin.lef,1 differences: pin,moved_pin.lef)

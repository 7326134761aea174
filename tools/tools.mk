# tool commands
SYNTH := gatesyn
EQUIV := eqcheck
SIM := poppy sim
SIM_FLAGS = --top $(TB_TOP) --seed $(SIM_SEED)
SIM_NETLIST_FLAGS := -nospecify
PNR := laypnr
export OPENROAD_EXE := $(shell command -v $(PNR))
STA := sta

SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600

# cell libraries of the slow corner, LVT first; the first file sets ps and fF
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach flavour,LVT RVT SLVT, \
	$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib.gz)) \
	$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_*.lib))

# the platform's list, plus DFFHQx4, which has no scan twin
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

SYNTH_BUILD := $(BUILD)/synth
PORT_RTL := $(call design_files,designs/dmt_port.json)
TOP_RTL := $(call design_files,designs/dmt_top.json)

# another buffer depth goes to a folder of its own, as PORT_PARAMETERS=EB_DEPTH=10
PORT_PARAMETERS ?=
PORT_SYNTH_DIR ?= $(SYNTH_BUILD)/dmt_port
TOP_SYNTH_DIR ?= $(SYNTH_BUILD)/dmt_top

.PHONY: synth synth-port synth-top equiv equiv-port equiv-top

synth: synth-port synth-top
synth-port: $(PORT_SYNTH_DIR)/synth.v
synth-top: $(TOP_SYNTH_DIR)/synth.v
equiv: equiv-port equiv-top

run_synthesis = mkdir -p $(3) && \
	SYNTH_TOP=$(1) SYNTH_OUT=$(3) SYNTH_FILES="$(2)" SYNTH_SDC="$(4)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACROS="$(5)" SYNTH_BLACKBOXES="$(6)" SYNTH_PARAMETERS="$(7)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) $(8) \
	$(SYNTH) tools/synth.tcl > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }; \
	grep -h 'FLOW-04[0-2]' $(3)/synth.log; cat $(3)/vt.txt

$(PORT_SYNTH_DIR)/synth.v: $(PORT_RTL) constraints/dmt_port.func.sdc tools/synth.tcl designs/dmt_port.json
	@$(call run_synthesis,dmt_port,$(PORT_RTL),$(PORT_SYNTH_DIR),constraints/dmt_port.func.sdc,,,$(PORT_PARAMETERS))

# the partition is hardened on its own, so the top sees it as a box
$(TOP_SYNTH_DIR)/synth.v: $(TOP_RTL) constraints/dmt_top.func.sdc tools/synth.tcl designs/dmt_top.json
	@$(call run_synthesis,dmt_top,$(TOP_RTL),$(TOP_SYNTH_DIR),constraints/dmt_top.func.sdc,$(ASAP7_LIB_DIR)/fakeram7_256x256.lib,dmt_port,)

# eqcheck refuses links and inputs in its own folder, so each job runs in the
# real build folder with its inputs one level down
run_equivalence = rm -rf $(2)/equiv && mkdir -p $(2)/equiv/in && work=$$(realpath $(2)/equiv) && \
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS) $(4)) $(addprefix --blackbox ,$(5)) \
		-o $$work/in/ref.v --findings $$work/in/findings.txt $(3) > $$work/ref.log 2>&1 \
		|| { tail -20 $$work/ref.log; exit 1; }; \
	cp $(2)/synth.v $$work/in/synth.v && cp -r $(2)/stages $$work/in/stages && \
	{ cat tools/equiv/$(1).yaml; \
	  printf "liberty_files: [%s]\n" "$$(echo $(SYNTH_LIBS) $(4) | sed "s/[^ ]*/'&'/g; s/ /, /g")"; \
	  echo "threads: $(EQUIV_THREADS)"; echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $$work/job.yaml && \
	cd $$work && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	status=$$?; tail -1 $$work/equiv.log; exit $$status

equiv-port: $(PORT_SYNTH_DIR)/synth.v tools/equiv/dmt_port.yaml
	@$(call run_equivalence,dmt_port,$(PORT_SYNTH_DIR),$(PORT_RTL),,)

equiv-top: $(TOP_SYNTH_DIR)/synth.v tools/equiv/dmt_top.yaml
	@$(call run_equivalence,dmt_top,$(TOP_SYNTH_DIR),$(TOP_RTL),$(ASAP7_LIB_DIR)/fakeram7_256x256.lib,dmt_port)

# functional ECO 1: the patched copy's RTL, synthesized as the ECO's reference
ECO1_SYNTH_DIR ?= $(SYNTH_BUILD)/dmt_top_eco1
ECO1_RTL = $(patsubst build/%,$(BUILD)/%,$(call design_files,designs/dmt_top_eco1.json))

.PHONY: synth-eco1
synth-eco1: $(ECO1_SYNTH_DIR)/synth.v

# The registers take the names that the release's synthesis gave them, with
# the tag of the cell kind included, which the ECO'd layout keeps, so that
# the equivalence check pairs them.
$(ECO1_SYNTH_DIR)/synth.v: $(BUILD)/eco1/tree.sha $(TOP_SYNTH_DIR)/synth.v constraints/dmt_top.func.sdc tools/synth.tcl \
		designs/dmt_top_eco1.json scripts/register_names.py
	@$(call run_synthesis,dmt_top,$(ECO1_RTL),$(ECO1_SYNTH_DIR),constraints/dmt_top.func.sdc,$(ASAP7_LIB_DIR)/fakeram7_256x256.lib,dmt_port,)
	python3 scripts/register_names.py --like $(TOP_SYNTH_DIR)/synth.v $@

# speed grade 1100: both levels from the copy with the ECO's patch, the RTL
# mends and the grade's bench patch, each synthesized against the grade's
# constraints
G1100_PORT_SYNTH_DIR ?= $(SYNTH_BUILD)/dmt_port_1100
G1100_TOP_SYNTH_DIR ?= $(SYNTH_BUILD)/dmt_top_1100
G1100_PORT_RTL = $(patsubst build/%,$(BUILD)/%,$(call design_files,designs/dmt_port_1100.json))
G1100_TOP_RTL = $(patsubst build/%,$(BUILD)/%,$(call design_files,designs/dmt_top_1100.json))

.PHONY: synth-port-1100 synth-top-1100
synth-port-1100: $(G1100_PORT_SYNTH_DIR)/synth.v
synth-top-1100: $(G1100_TOP_SYNTH_DIR)/synth.v

$(G1100_PORT_SYNTH_DIR)/synth.v: $(BUILD)/g1100/tree.sha constraints/dmt_port_1100.func.sdc tools/synth.tcl designs/dmt_port_1100.json
	@$(call run_synthesis,dmt_port,$(G1100_PORT_RTL),$(G1100_PORT_SYNTH_DIR),constraints/dmt_port_1100.func.sdc,,,)

$(G1100_TOP_SYNTH_DIR)/synth.v: $(BUILD)/g1100/tree.sha constraints/dmt_top_1100.func.sdc tools/synth.tcl designs/dmt_top_1100.json
	@$(call run_synthesis,dmt_top,$(G1100_TOP_RTL),$(G1100_TOP_SYNTH_DIR),constraints/dmt_top_1100.func.sdc,$(ASAP7_LIB_DIR)/fakeram7_256x256.lib,dmt_port,)

# revision B: both levels from the copy with the ECO's patch and the RTL
# mends, each with clock gates inferred for registers with enables. Its own list of cells not to use
# frees the chosen gate alone, and the synthesis-only constraints time the
# enables behind the scan clock muxes.
REVB_CLOCK_GATE := ICGx1_ASAP7_75t_R
REVB_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx[2-9]* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL DFFHQx4*
REVB_SYNTH_ENV = SYNTH_DONT_USE="$(REVB_SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(REVB_CLOCK_GATE)
REVB_PORT_SYNTH_DIR ?= $(SYNTH_BUILD)/dmt_port_revb
REVB_TOP_SYNTH_DIR ?= $(SYNTH_BUILD)/dmt_top_revb
REVB_PORT_RTL = $(patsubst build/%,$(BUILD)/%,$(call design_files,designs/dmt_port_revb.json))
REVB_TOP_RTL = $(patsubst build/%,$(BUILD)/%,$(call design_files,designs/dmt_top_revb.json))

# the count of inferred gates, read before layout
revb_gate_count = grep -h 'SEQ-011' $(1)/synth.log > $(1)/clock_gates.txt && cat $(1)/clock_gates.txt

.PHONY: synth-port-revb synth-top-revb equiv-port-revb equiv-top-revb
synth-port-revb: $(REVB_PORT_SYNTH_DIR)/synth.v
synth-top-revb: $(REVB_TOP_SYNTH_DIR)/synth.v

$(REVB_PORT_SYNTH_DIR)/synth.v: $(BUILD)/mended/tree.sha constraints/dmt_port.func.sdc constraints/dmt_port_revb.synth.sdc tools/synth.tcl \
		designs/dmt_port_revb.json
	@$(call run_synthesis,dmt_port,$(REVB_PORT_RTL),$(REVB_PORT_SYNTH_DIR),constraints/dmt_port.func.sdc constraints/dmt_port_revb.synth.sdc,,,,$(REVB_SYNTH_ENV))
	@$(call revb_gate_count,$(REVB_PORT_SYNTH_DIR))

$(REVB_TOP_SYNTH_DIR)/synth.v: $(BUILD)/mended/tree.sha constraints/dmt_top.func.sdc constraints/dmt_top_revb.synth.sdc tools/synth.tcl \
		designs/dmt_top_revb.json
	@$(call run_synthesis,dmt_top,$(REVB_TOP_RTL),$(REVB_TOP_SYNTH_DIR),constraints/dmt_top.func.sdc constraints/dmt_top_revb.synth.sdc,$(ASAP7_LIB_DIR)/fakeram7_256x256.lib,dmt_port,,$(REVB_SYNTH_ENV))
	@$(call revb_gate_count,$(REVB_TOP_SYNTH_DIR))

# the job takes the synthesis's hints, which prove the gates as enables
run_equivalence_hints = rm -rf $(2)/equiv && mkdir -p $(2)/equiv/in && work=$$(realpath $(2)/equiv) && \
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS) $(4)) $(addprefix --blackbox ,$(5)) \
		-o $$work/in/ref.v --findings $$work/in/findings.txt $(3) > $$work/ref.log 2>&1 \
		|| { tail -20 $$work/ref.log; exit 1; }; \
	cp $(2)/synth.v $$work/in/synth.v && cp -r $(2)/hints $$work/in/hints && \
	{ sed "s|in/stages|in/hints|" tools/equiv/$(1).yaml; echo "clock_gates: as_enables"; \
	  printf "liberty_files: [%s]\n" "$$(echo $(SYNTH_LIBS) $(4) | sed "s/[^ ]*/'&'/g; s/ /, /g")"; \
	  echo "threads: $(EQUIV_THREADS)"; echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $$work/job.yaml && \
	cd $$work && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	status=$$?; tail -1 $$work/equiv.log; exit $$status

equiv-port-revb: $(REVB_PORT_SYNTH_DIR)/synth.v tools/equiv/dmt_port.yaml
	@$(call run_equivalence_hints,dmt_port,$(REVB_PORT_SYNTH_DIR),$(REVB_PORT_RTL),,)

equiv-top-revb: $(REVB_TOP_SYNTH_DIR)/synth.v tools/equiv/dmt_top.yaml
	@$(call run_equivalence_hints,dmt_top,$(REVB_TOP_SYNTH_DIR),$(REVB_TOP_RTL),$(ASAP7_LIB_DIR)/fakeram7_256x256.lib,dmt_port)

# The placed partition, with its chains stitched, against the RTL. The RTL
# ties the scan outputs, which the chains drive, so both sides leave them out.
run_equivalence_placed = rm -rf $(2)/equiv_placed && mkdir -p $(2)/equiv_placed/in && work=$$(realpath $(2)/equiv_placed) && \
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		-o $$work/in/ref.v --findings $$work/in/findings.txt $(3) > $$work/ref.log 2>&1 \
		|| { tail -20 $$work/ref.log; exit 1; }; \
	python3 scripts/drop_ports.py --top $(1) --port scan_out $(2)/placed.v $$work/in/synth.v && \
	cp -r $(4) $$work/in/$(5) && \
	{ sed "s|in/stages|in/$(5)|" tools/equiv/$(1).yaml; $(6) \
	  printf "liberty_files: [%s]\n" "$$(echo $(SYNTH_LIBS) | sed "s/[^ ]*/'&'/g; s/ /, /g")"; \
	  echo "threads: $(EQUIV_THREADS)"; echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $$work/job.yaml && \
	cd $$work && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	status=$$?; tail -1 $$work/equiv.log; exit $$status

.PHONY: equiv-port-placed equiv-port-revb-placed
equiv-port-placed: $(BUILD)/flow/dmt_port/placed.v tools/equiv/dmt_port.yaml scripts/drop_ports.py
	@$(call run_equivalence_placed,dmt_port,$(BUILD)/flow/dmt_port,$(PORT_RTL),$(PORT_SYNTH_DIR)/stages,stages,)

equiv-port-revb-placed: placed-netlist-port-revb tools/equiv/dmt_port.yaml scripts/drop_ports.py
	@$(call run_equivalence_placed,dmt_port,$(BUILD)/flow/dmt_port_revb,$(REVB_PORT_RTL),$(REVB_PORT_SYNTH_DIR)/hints,hints,echo "clock_gates: as_enables";)

# the same job must fail on a copy whose first scan flop takes its scan input
# as data; it ends without a proof (exit 2) after about eight minutes
PLACED_BAD = $(BUILD)/flow/dmt_port_bad_scan
.PHONY: equiv-port-placed-fails
equiv-port-placed-fails: $(BUILD)/flow/dmt_port/placed.v tools/equiv/dmt_port.yaml scripts/drop_ports.py
	@mkdir -p $(PLACED_BAD)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		bad, count = re.subn(r"\.D\((\S+?)\),(\s+)\.SE\((\S+?)\),(\s+)\.SI\((\S+?)\)", r".D(\5),\2.SE(\3),\4.SI(\1)", text, count=1); \
		count == 1 or sys.exit("no scan flop to break"); open(sys.argv[2], "w").write(bad)' $< $(PLACED_BAD)/placed.v
	@if ( $(call run_equivalence_placed,dmt_port,$(PLACED_BAD),$(PORT_RTL),$(PORT_SYNTH_DIR)/stages,stages,) ); then \
		echo "equiv-port-placed-fails: the broken netlist passed"; exit 1; \
	else echo "equiv-port-placed-fails: the broken netlist failed, as it must"; fi

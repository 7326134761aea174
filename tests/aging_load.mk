# the mended RTL of the handed-off parts; AGING_LOAD_DESIGN=designs/dmt_top.json
# runs the frozen RTL
AGING_LOAD_DESIGN ?= designs/dmt_top_revb.json
AGING_LOAD_BUILD := $(BUILD)/aging_load/$(basename $(notdir $(AGING_LOAD_DESIGN)))
AGING_LOAD_RTL := $(patsubst build/%,$(BUILD)/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(AGING_LOAD_DESIGN)))
AGING_LOAD_SOURCES := tb/models/fakeram7_256x256.v tb/models/ICGx1_ASAP7_75t_R.v tests/aging_load/aging_load.sv
AGING_LOAD_PERIOD ?= 1.5
AGING_LOAD_ARGS ?=

.PHONY: aging-load

$(AGING_LOAD_BUILD)/obj/Vaging_load: $(AGING_LOAD_SOURCES) $(AGING_LOAD_DESIGN) $(MENDED_TREE)/tree.sha
	@mkdir -p $(AGING_LOAD_BUILD)
	verilator --binary --timing --top-module aging_load -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		-j 4 -Mdir $(AGING_LOAD_BUILD)/obj $(AGING_LOAD_RTL) $(AGING_LOAD_SOURCES) > $(AGING_LOAD_BUILD)/build.log 2>&1 \
		|| { tail -40 $(AGING_LOAD_BUILD)/build.log; exit 1; }

# At 1.5 ns the four ports at line rate offer about 1.25 records per core
# cycle, so a record always waits at the grant and the table's own limit shows.
# AGING_LOAD_ARGS=+load=pairs runs the pairs load instead (WINDOW 0, EPOCH_CYCLES
# 4,096), and AGING_LOAD_PERIOD=1.0 runs it at the nominal core period.
aging-load: $(AGING_LOAD_BUILD)/obj/Vaging_load
	@$(AGING_LOAD_BUILD)/obj/Vaging_load +period_ns=$(AGING_LOAD_PERIOD) $(AGING_LOAD_ARGS) > $(AGING_LOAD_BUILD)/run.log 2>&1; \
	status=$$?; \
	grep -v '^- ' $(AGING_LOAD_BUILD)/run.log | sed 's/^LOAD //'; \
	last=$$(grep -v '^- ' $(AGING_LOAD_BUILD)/run.log | grep -v '^\s*$$' | tail -1); \
	[ $$status -eq 0 ] && [ "$$last" = "AGING LOAD PASS" ]

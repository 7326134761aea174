AGING_LOAD_BUILD := $(BUILD)/aging_load
AGING_LOAD_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dmt_top.json"))["files"]))')
AGING_LOAD_SOURCES := $(AGING_LOAD_RTL) tb/models/fakeram7_256x256.v tb/models/ICGx1_ASAP7_75t_R.v \
	tests/aging_load/aging_load.sv
AGING_LOAD_ARGS ?=

.PHONY: aging-load

$(AGING_LOAD_BUILD)/obj/Vaging_load: $(AGING_LOAD_SOURCES)
	@mkdir -p $(AGING_LOAD_BUILD)
	verilator --binary --timing --top-module aging_load -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		-j 4 -Mdir $(AGING_LOAD_BUILD)/obj $(AGING_LOAD_SOURCES) > $(AGING_LOAD_BUILD)/build.log 2>&1 \
		|| { tail -40 $(AGING_LOAD_BUILD)/build.log; exit 1; }

# At 1.5 ns the four ports at line rate offer about 1.25 records per core
# cycle, so a record always waits at the grant and the table's own limit shows.
aging-load: $(AGING_LOAD_BUILD)/obj/Vaging_load
	@$(AGING_LOAD_BUILD)/obj/Vaging_load +period_ns=1.5 $(AGING_LOAD_ARGS) > $(AGING_LOAD_BUILD)/run.log 2>&1; \
	status=$$?; \
	grep -v '^- ' $(AGING_LOAD_BUILD)/run.log | sed 's/^LOAD //'; \
	last=$$(grep -v '^- ' $(AGING_LOAD_BUILD)/run.log | grep -v '^\s*$$' | tail -1); \
	[ $$status -eq 0 ] && [ "$$last" = "AGING LOAD PASS" ]

TB_TOP := tb
TB_BENCH := tb/dmt_tb.sv
TB_HEADERS := $(wildcard tb/dmt_tb_*.svh)
TB_MODELS := tb/models/fakeram7_256x256.v tb/models/ICGx1_ASAP7_75t_R.v
TB_DESIGN := designs/dmt_top.json
TB_RTL ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TB_DESIGN)"))["files"]))' 2>/dev/null),\
	$(sort $(wildcard rtl/*.v rtl/*.sv)))
TB_RUNS := tb/runs.txt
TB_PLUSARGS := +period_ns=1
TB_BUILD := $(BUILD)/tb
TB_THREADS ?= 3
TEST ?=
SEED ?=

TB_SOURCES := $(TB_RTL) $(TB_MODELS) $(TB_BENCH)
TB_VERILATOR_FLAGS := --binary --timing --top-module $(TB_TOP) -Itb -Wno-fatal -Wno-lint -Wno-style \
	--timescale 1ns/1ps -j $(TB_THREADS)

.PHONY: bench sim

$(TB_BUILD)/obj/V$(TB_TOP): $(TB_SOURCES) $(TB_HEADERS)
	@mkdir -p $(TB_BUILD)
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(TB_BUILD)/obj $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 \
		|| { tail -40 $(TB_BUILD)/build.log; exit 1; }

# each line of the run list is one run's plusargs; a run passes on a last line of BENCH PASS
bench: $(TB_BUILD)/obj/V$(TB_TOP)
	@mkdir -p $(TB_BUILD)/runs
	@failed=0; total_start=$$EPOCHREALTIME; \
	while read -r args; do \
		[ -z "$$args" ] && continue; \
		name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
		start=$$EPOCHREALTIME; \
		$(TB_BUILD)/obj/V$(TB_TOP) $$args $(TB_PLUSARGS) > $(TB_BUILD)/runs/$$name.log 2>&1; \
		status=$$?; \
		seconds=$$(awk "BEGIN { print $$EPOCHREALTIME - $$start }"); \
		last=$$(grep -v '^- ' $(TB_BUILD)/runs/$$name.log | grep -v '^\s*$$' | tail -1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(TB_BUILD)/runs/$$name.log; then \
			result=pass; \
		else \
			result=FAIL; failed=$$((failed + 1)); \
		fi; \
		printf '%-24s %-5s %6.1f s  %s\n' "$$name" "$$result" "$$seconds" \
			"$$(grep '^FIGURE' $(TB_BUILD)/runs/$$name.log | grep -v 'FIGURE cycles' | tr '\n' ' ')"; \
	done < $(TB_RUNS); \
	printf 'all runs %.1f s, %d failed\n' "$$(awk "BEGIN { print $$EPOCHREALTIME - $$total_start }")" $$failed; \
	[ $$failed -eq 0 ]

# SIM and SIM_FLAGS come from the tools include; SIM_FLAGS may use TB_TOP and SIM_SEED
SIM_SEED = $(if $(SEED),$(SEED),1)

$(TB_BUILD)/sim.f: $(TB_SOURCES) $(TB_HEADERS)
	@mkdir -p $(TB_BUILD)
	@{ echo "+incdir+tb"; for f in $(TB_SOURCES); do echo $$f; done; } > $@

sim: $(TB_BUILD)/sim.f
	@if [ -z "$(SIM)" ]; then echo "no simulator is set: the tools include defines SIM"; exit 1; fi
	@mkdir -p $(TB_BUILD)/sim
	@failed=0; \
	for args in $(if $(TEST),"+test=$(TEST)$(if $(SEED), +seed=$(SEED))",$$(tr ' \n' '~ ' < $(TB_RUNS))); do \
		args=$$(echo $$args | tr '~' ' '); \
		name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
		$(SIM) -f $(TB_BUILD)/sim.f $(SIM_FLAGS) $$args $(TB_PLUSARGS) > $(TB_BUILD)/sim/$$name.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(TB_BUILD)/sim/$$name.log && ! grep -q 'BENCH FAIL' $(TB_BUILD)/sim/$$name.log; then \
			echo "$$name pass"; \
		else \
			echo "$$name FAIL"; failed=$$((failed + 1)); \
		fi; \
	done; \
	[ $$failed -eq 0 ]

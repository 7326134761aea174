BENCH_1100 = $(BUILD)/tb_1100
BENCH_1100_DESIGN = designs/dmt_top_1100.json
BENCH_1100_GRADE_PERIOD = 0.909
BENCH_1100_PERIOD ?= $(BENCH_1100_GRADE_PERIOD)
BENCH_1100_THREADS ?= 4
BENCH_1100_JOBS ?= 3
# The half period of 454.5 ps needs a precision finer than 1 ps, which would
# run the core clock at 0.910 ns and let the bench's cycle count slip.
BENCH_1100_TIMESCALE ?= 1ns/1fs
BENCH_1100_TIMEOUT ?= 900

# design file entries, with build/ taken as $(BUILD)/; spaces inside one run's
# plusargs are carried as ~
bench_1100_field = $(shell BUILD=$(BUILD) python3 -c 'import json, os; \
	d = json.load(open("$(BENCH_1100_DESIGN)")); \
	print(" ".join(os.environ["BUILD"] + f[5:] if f.startswith("build/") else f.replace(" ", "~") for f in $(1)))' 2>/dev/null)

BENCH_1100_TOP := $(call bench_1100_field,[d["bench"]["top"]])
BENCH_1100_RTL := $(call bench_1100_field,d["files"])
BENCH_1100_INC := $(call bench_1100_field,d["bench"]["inc"])
BENCH_1100_TB := $(call bench_1100_field,d["bench"]["files"])
BENCH_1100_RUNS := $(call bench_1100_field,d["bench"]["plusargs"])
BENCH_1100_MODELS = $(addprefix $(G1100_TREE)/tb/models/,fakeram7_256x256.v ICGx1_ASAP7_75t_R.v)

BENCH_1100_FLAGS = --binary --timing --top-module $(BENCH_1100_TOP) -Wno-fatal -Wno-lint -Wno-style \
	--timescale $(BENCH_1100_TIMESCALE) -j $(BENCH_1100_THREADS)

# $(1) folder, $(2) include folders, $(3) bench and models
define bench_1100_build
@test -n "$(BENCH_1100_TOP)" -a -n "$(BENCH_1100_RTL)" -a -n "$(2)" -a -n "$(3)" \
	|| { echo "bench-1100: no bench or RTL read from $(BENCH_1100_DESIGN)"; exit 1; }
@mkdir -p $(1)
verilator $(BENCH_1100_FLAGS) $(addprefix -I,$(2)) -Mdir $(1)/obj $(BENCH_1100_RTL) $(3) > $(1)/build.log 2>&1 \
	|| { tail -40 $(1)/build.log; exit 1; }
endef

# $(1) binary, $(2) log folder, $(3) runs, $(4) core period in ns
# A run passes on exit status 0, a last line of BENCH PASS and no BENCH FAIL.
# Every run leaves a result file, so a run that never reported counts as failed.
define bench_1100_sweep
test -n "$(3)" || { echo "bench-1100: no runs read from $(BENCH_1100_DESIGN)"; exit 1; }; \
rm -rf $(2) && mkdir -p $(2) || exit 1; \
total_start=$$EPOCHREALTIME; \
for args in $(3); do \
	while [ $$(jobs -rp | wc -l) -ge $(BENCH_1100_JOBS) ]; do wait -n; done; \
	( \
		args=$${args//\~/ }; \
		name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
		log=$(2)/$$name.log; \
		start=$$EPOCHREALTIME; \
		timeout $(BENCH_1100_TIMEOUT) $(1) $$args +period_ns=$(4) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(awk "BEGIN { print $$EPOCHREALTIME - $$start }"); \
		last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			result=pass; \
		else \
			result=FAIL; \
		fi; \
		echo $$result > $(2)/$$name.result; \
		printf '%-24s %-5s %6.1f s  %s\n' "$$name" "$$result" "$$seconds" \
			"$$(grep '^FIGURE' $$log | grep -v 'FIGURE cycles' | tr '\n' ' ')"; \
	) & \
done; \
wait; \
runs=$(words $(3)); \
passed=$$(cat $(2)/*.result 2>/dev/null | grep -c '^pass$$'); \
printf 'all runs at %s ns %.1f s, %d of %d passed\n' $(4) \
	"$$(awk "BEGIN { print $$EPOCHREALTIME - $$total_start }")" $$passed $$runs; \
[ $$passed -eq $$runs ]
endef

.PHONY: bench-1100 bench-1100-fails

$(BENCH_1100)/obj/V$(BENCH_1100_TOP): $(G1100_TREE)/tree.sha $(BENCH_1100_DESIGN)
	$(call bench_1100_build,$(BENCH_1100),$(BENCH_1100_INC),$(BENCH_1100_TB) $(BENCH_1100_MODELS))

bench-1100: $(G1100_TREE)/tree.sha $(BENCH_1100)/obj/V$(BENCH_1100_TOP)
	@$(call bench_1100_sweep,$(BENCH_1100)/obj/V$(BENCH_1100_TOP),$(BENCH_1100)/runs_$(BENCH_1100_PERIOD),$(BENCH_1100_RUNS),$(BENCH_1100_PERIOD))

# The ECO's bench without the grade's patch, on the grade's RTL, must fail the
# workload's per-cycle bound at the grade's period; this target passes only then.
BENCH_1100_ECO = $(BENCH_1100)/eco_bench
BENCH_1100_ECO_INC = $(patsubst $(G1100_TREE)/%,$(ECO1_TREE)/%,$(BENCH_1100_INC))
BENCH_1100_ECO_TB = $(patsubst $(G1100_TREE)/%,$(ECO1_TREE)/%,$(BENCH_1100_TB) $(BENCH_1100_MODELS))

$(BENCH_1100_ECO)/obj/V$(BENCH_1100_TOP): $(ECO1_TREE)/tree.sha $(G1100_TREE)/tree.sha $(BENCH_1100_DESIGN)
	$(call bench_1100_build,$(BENCH_1100_ECO),$(BENCH_1100_ECO_INC),$(BENCH_1100_ECO_TB))

bench-1100-fails: $(BENCH_1100_ECO)/obj/V$(BENCH_1100_TOP)
	@$(call bench_1100_sweep,$<,$(BENCH_1100_ECO)/runs,+test=workload,$(BENCH_1100_GRADE_PERIOD)); \
	if [ $$? -ne 0 ] && grep -q 'is below 0.83' $(BENCH_1100_ECO)/runs/test=workload.log; then \
		echo "bench-1100-fails: the ECO's bench fails the workload at $(BENCH_1100_GRADE_PERIOD) ns, as it must"; \
		grep -m1 'below 0.83' $(BENCH_1100_ECO)/runs/test=workload.log; \
	else \
		echo "bench-1100-fails: the ECO's bench did not fail the workload's bound at $(BENCH_1100_GRADE_PERIOD) ns"; \
		exit 1; \
	fi

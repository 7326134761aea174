# layout steps run in laypnr, each with its block's settings in the environment
PNR ?= laypnr
PNR_CPUS ?= 0-5
PNR_THREADS ?= 6

# $(call layout_step,BLOCK,SCRIPT,LOG)
layout_step = $(MAKE) --no-print-directory -f tools/pnr.mk layout-step \
	BLOCK=$(1) SCRIPT=$(2) LOG=$(3) BUILD=$(BUILD)

# A step stops where a constraint matches nothing or something is dropped or
# guessed. Inputs without a delay may pass: the resets are asynchronous and
# bounded by their own exceptions.
PNR_ALLOW = STA-9760

# The fast RVT library adds an unconditional arc to XOR2 and XNOR2 that the
# slow one lacks. With both corners in one session that arc is skipped, and
# the conditional arcs of both senses still time the cells.
PNR_ALLOW := $(PNR_ALLOW),STA-1122

# The SRAM has a typical view only, which the top reads once for each corner.
PNR_ALLOW := $(PNR_ALLOW),STA-1140:fakeram7_256x256

# Shift mode holds the partitions' functional pins by case analysis, which
# their timing views cannot carry inside. The balance step reads only the
# scan_clk arrivals at the top in that mode.
ifeq ($(notdir $(SCRIPT)),balance.tcl)
PNR_ALLOW := $(PNR_ALLOW),STA-3793
endif

# The ECO stage edits nets that carry the release's extracted parasitics.
# Their wires are estimated until they are routed and extracted again.
ifeq ($(SCRIPT),flow/dmt_top_eco1/eco.tcl)
PNR_ALLOW := $(PNR_ALLOW),STA-3192
endif

ifdef BLOCK
include flow/$(BLOCK)/config.mk
# a speed grade's settings over its level's
ifneq ($(GRADE_CONFIG_$(BLOCK)),)
include $(GRADE_CONFIG_$(BLOCK))
endif
export THREADS = $(PNR_THREADS)

.PHONY: layout-step
layout-step:
	@mkdir -p $(dir $(LOG))
	STEP_SCRIPT=$(SCRIPT) taskset -c $(PNR_CPUS) $(PNR) -no_init -no_splash -threads $(PNR_THREADS) \
		--no-guess --allow $(PNR_ALLOW) -log $(LOG) -exit tools/pnr_step.tcl > /dev/null || { tail -n 20 $(LOG); exit 1; }
endif

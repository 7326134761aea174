# digest matching table: build, test and hand-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8

-include tools/tools.mk
-include flow/flow.mk
-include tb/tb.mk
-include model/model.mk
-include scripts/scripts.mk

.PHONY: help
help:
	@echo "targets: model sim synth place check ci signoff"

.PHONY: ci
ci:
	BUILD=$(BUILD) scripts/ci.sh

# every level from the netlist to GDS, then the sign-off command and the
# project's own checks; a failure here is the next piece of work
.PHONY: signoff
signoff: final-port views-port final-top
	signoff run signoff/dmt_port.toml
	signoff run signoff/dmt_top.toml
	$(MAKE) --no-print-directory checks

# hand-off views of both levels
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: final-port views-port final-top views-top
	mkdir -p $(HANDOFF)
	for level in dmt_port dmt_top; do \
		cp $(BUILD)/flow/$$level/final.gds $(HANDOFF)/$$level.gds; \
		cp $(BUILD)/flow/$$level/final.v $(HANDOFF)/$$level.v; \
		cp $(BUILD)/flow/$$level/final.spef $(HANDOFF)/$$level.spef; \
		cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/; \
	done
	cp $(BUILD)/flow/dmt_port/views/dmt_port.lef $(BUILD)/flow/dmt_port/views/dmt_port_*.lib $(HANDOFF)/
	cp $(BUILD)/flow/dmt_top/views/dmt_top.lef $(BUILD)/flow/dmt_top/views/dmt_top_*.lib $(HANDOFF)/

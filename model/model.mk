MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_LIMIT ?= 600
RUMUR ?= rumur

# fault settings of each model that its checks must catch
MODEL_FAULTS_dmt_ops := FAULT=1 FAULT=2 FAULT=3 FAULT=4 AGING_BOUND=1
MODEL_FAULTS_dmt_pipe := FAULT=1 FAULT=2 FAULT=3 FAULT=4 FAULT=5

.PHONY: model model-check-rumur model-faults model-cases
.PRECIOUS: $(MODEL_DIR)/dmt_ops $(MODEL_DIR)/dmt_pipe

model: model-check-rumur $(MODEL_DIR)/dmt_ops.pass $(MODEL_DIR)/dmt_pipe.pass
	python3 model/test_dmt_ref.py

model-check-rumur:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found; install the rumur package to run the models"; exit 1; }
	@command -v cc >/dev/null || { echo "no C compiler (cc) for the model checkers"; exit 1; }

$(MODEL_DIR)/%: model/%.m | model-check-rumur
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%
	timeout $(MODEL_LIMIT) $< > $<.log 2>&1 || { tail -40 $<.log; echo "model $* failed"; exit 1; }
	grep -q "No error found" $<.log
	grep -E "states, .* rules fired" $<.log
	touch $@

# each fault must be caught, so a run without an error is a failure here
model-faults: model-check-rumur
	mkdir -p $(MODEL_DIR)/faults
	@set -e; for model in dmt_ops dmt_pipe; do \
	  faults="$(MODEL_FAULTS_dmt_ops)"; \
	  [ $$model = dmt_pipe ] && faults="$(MODEL_FAULTS_dmt_pipe)"; \
	  for setting in $$faults; do \
	    name=$(MODEL_DIR)/faults/$$model-$${setting%%=*}-$${setting#*=}; \
	    sed -E "s/^(  $${setting%%=*} : )[^;]*;/\1$${setting#*=};/" model/$$model.m > $$name.m; \
	    grep -q "^  $${setting%%=*} : $${setting#*=};" $$name.m || { echo "$$setting not applied"; exit 1; }; \
	    $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$name.c $$name.m; \
	    cc -O2 -mcx16 -o $$name $$name.c -lpthread; \
	    if timeout $(MODEL_LIMIT) $$name > $$name.log 2>&1; then \
	      echo "$$model $$setting: no error found, the checks missed the fault"; exit 1; \
	    fi; \
	    grep -q "error(s) found" $$name.log || { echo "$$model $$setting: run did not finish"; exit 1; }; \
	    echo "$$model $$setting: caught, $$(sed -n '/error trace for the error/{n;n;p}' $$name.log | sed 's/^[[:space:]]*//')"; \
	  done; \
	done

model-cases:
	python3 model/gen_cases.py

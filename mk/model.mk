MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16
RUMUR ?= rumur

MURPHI_MODELS := tag_protocol intake_pipeline

# each fault must make its model fail; a + joins constants switched on together
TAG_PROTOCOL_FAULTS := FAULT_SHARE_RETURNED FAULT_RELEASE_AT_START FAULT_ANY_READY_ENTRY \
	FAULT_KEEP_SHARE_ON_WRITE FAULT_OLDEST_BAG_ONLY
INTAKE_PIPELINE_FAULTS := FAULT_NO_HEAD_BYPASS FAULT_LATE_INSERT FAULT_SHARE_RETURNED \
	FAULT_SHARE_RETURNED+FAULT_SAME_CYCLE_RELEASE HOST_REUSES_EARLY

MODEL_FAULT_RUNS := $(TAG_PROTOCOL_FAULTS:%=tag_protocol.%) $(INTAKE_PIPELINE_FAULTS:%=intake_pipeline.%)

.PHONY: model model-faults model-reference model-vectors
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.pass) model-reference

model-reference:
	python3 model/test_model.py
	for scenario in tests/cases/scenario_*.commands.hex; do python3 model/egr_model.py $${scenario%.commands.hex} || exit 1; done

model-vectors:
	python3 model/gen_vectors.py

model-faults: $(MODEL_FAULT_RUNS:%=$(MODEL_BUILD)/faults/%.caught)

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run passes only on a clean exit with the verifier's own no-error line
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	grep "states, " $(MODEL_BUILD)/$*.log | tail -n 1
	touch $@

# a fault run passes only when the verifier itself reports an error; a
# time-out or a constant that is not in the model fails the run
$(MODEL_BUILD)/faults/%.caught: $(wildcard model/murphi/*.m)
	mkdir -p $(MODEL_BUILD)/faults
	rm -f $@
	@model=$(basename $*); faults="$(subst +, ,$(patsubst .%,%,$(suffix $*)))"; \
	cp model/murphi/$$model.m $(MODEL_BUILD)/faults/$*.m; \
	for fault in $$faults; do \
	  grep -q "^  $$fault: false;" $(MODEL_BUILD)/faults/$*.m || { echo "no constant $$fault in $$model"; exit 1; }; \
	  sed -i "s/^  $$fault: false;/  $$fault: true;/" $(MODEL_BUILD)/faults/$*.m; \
	done; \
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/faults/$*.c $(MODEL_BUILD)/faults/$*.m || exit 1; \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/faults/$*.verifier $(MODEL_BUILD)/faults/$*.c -lpthread || exit 1; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/faults/$*.verifier > $(MODEL_BUILD)/faults/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "$* timed out"; exit 1; fi; \
	grep -q "error(s) found" $(MODEL_BUILD)/faults/$*.log || { echo "$* was not caught"; exit 1; }; \
	echo "$* caught:"; grep -m 1 "failed\|violated" $(MODEL_BUILD)/faults/$*.log; \
	grep "states, " $(MODEL_BUILD)/faults/$*.log | tail -n 1
	touch $@

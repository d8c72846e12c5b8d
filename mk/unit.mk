UNIT_DIR = $(BUILD)/unit
UNIT_THREADS ?= 4
LANE_TOP = lane_tb
LANE_BENCH = tests/unit/lane_tb.sv
LANE_GENERATOR = tests/unit/make_lane_vectors.py
LANE_VECTORS = $(UNIT_DIR)/lane_vectors.hex
LANE_SOURCE = rtl/egr_lane.sv
LANE_FILES = rtl/egr_clock_gate.sv $(LANE_SOURCE)

# the run is short, so the model is compiled without optimization
UNIT_VERILATOR = $(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(UNIT_THREADS) -MAKEFLAGS OPT_FAST=-O0 \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY \
	--x-initial unique --x-assign unique --top-module $(LANE_TOP)

# the bench reports every mismatch with $error, so the first one must not end the run
LANE_RUN_ARGS = +vectors=$(LANE_VECTORS) +verilator+error+limit+1000

# mutants of the lane: line, text on that line, replacement
LANE_MUTANTS = subtract-big-bit5 add-sticky
LANE_MUTANT_subtract-big-bit5 = 132|big_extended - small_extended|{big_extended[27:6], 1'b0, big_extended[4:0]} - small_extended
LANE_MUTANT_add-sticky = 132|big_extended + small_extended|big_extended + {small_extended[27:1], 1'b0}

.PHONY: lane-test lane-test-mutant
.PRECIOUS: $(UNIT_DIR)/mutant/%/egr_lane.sv $(UNIT_DIR)/mutant/%/obj/V$(LANE_TOP)

$(LANE_VECTORS): $(LANE_GENERATOR) model/egr_model.py model/test_model.py
	mkdir -p $(@D)
	python3 $(LANE_GENERATOR) $@

# $(call lane_build,DIRECTORY,LANE FILES)
lane_build = mkdir -p $(1) && $(UNIT_VERILATOR) -Mdir $(1) $(2) $(LANE_BENCH) $(KIT_SEQ_MODEL:%=-v %) \
	>$(1)/build.log 2>&1 || { grep -E "^%Error" $(1)/build.log; exit 1; }

# $(call lane_run,BINARY,LOG)
lane_run = timeout 120 $(1) $(LANE_RUN_ARGS) >$(2) 2>&1; sed -i '/^- /d' $(2)

$(UNIT_DIR)/lane/obj/V$(LANE_TOP): $(LANE_FILES) $(LANE_BENCH) $(KIT_SEQ_MODEL)
	$(call lane_build,$(@D),$(LANE_FILES))

lane-test: $(UNIT_DIR)/lane/obj/V$(LANE_TOP) $(LANE_VECTORS)
	$(call lane_run,$<,$(UNIT_DIR)/lane/run.log)
	grep -E "^(lane bench|coverage)" $(UNIT_DIR)/lane/run.log
	@if [ "$$(tail -n 1 $(UNIT_DIR)/lane/run.log)" = "BENCH PASS" ]; then echo "pass  lane"; \
	else echo "FAIL  lane"; tail -n 12 $(UNIT_DIR)/lane/run.log; exit 1; fi

# a copy differs from the lane in exactly the named line, or the target fails
$(UNIT_DIR)/mutant/%/egr_lane.sv: $(LANE_SOURCE) mk/unit.mk
	mkdir -p $(@D)
	@spec="$(LANE_MUTANT_$*)"; \
	[ -n "$$spec" ] || { echo "no mutant named $*"; exit 1; }; \
	line=$${spec%%|*}; rest=$${spec#*|}; from=$${rest%%|*}; to=$${rest#*|}; \
	sed -n "$${line}p" $< | grep -qF -e "$$from" || { echo "mutant $*: line $$line of $< does not hold '$$from'"; exit 1; }; \
	pattern=$$(printf '%s' "$$from" | sed 's/[][\.*^$$|]/\\&/g'); \
	replacement=$$(printf '%s' "$$to" | sed 's/[\&|]/\\&/g'); \
	sed "$${line}s|$$pattern|$$replacement|" $< >$@.tmp; \
	[ "$$(diff $< $@.tmp | grep -c '^>')" = 1 ] && grep -qF -e "$$to" $@.tmp || { echo "mutant $*: the edit did not apply"; exit 1; }; \
	mv $@.tmp $@

$(UNIT_DIR)/mutant/%/obj/V$(LANE_TOP): $(UNIT_DIR)/mutant/%/egr_lane.sv rtl/egr_clock_gate.sv $(LANE_BENCH) $(KIT_SEQ_MODEL)
	$(call lane_build,$(@D),rtl/egr_clock_gate.sv $<)

# the bench must pass on the lane first, and a mutant is killed only by a reported mismatch
lane-test-mutant: lane-test $(LANE_MUTANTS:%=$(UNIT_DIR)/mutant/%/obj/V$(LANE_TOP))
	@status=0; \
	for mutant in $(LANE_MUTANTS); do \
		directory=$(UNIT_DIR)/mutant/$$mutant; \
		echo "mutant $$mutant: $$(diff $(LANE_SOURCE) $$directory/egr_lane.sv | grep '^>' | sed 's/^> *//')"; \
		$(call lane_run,$$directory/obj/V$(LANE_TOP),$$directory/run.log); \
		if tail -n 1 $$directory/run.log | grep -q "^BENCH FAIL" && grep -q "mismatch at record" $$directory/run.log; then \
			echo "killed  $$mutant: $$(grep -m 1 -o 'mismatch at record.*' $$directory/run.log)"; \
			echo "        $$(tail -n 1 $$directory/run.log)"; \
		else echo "SURVIVED  $$mutant"; tail -n 6 $$directory/run.log; status=1; fi; \
	done; \
	exit $$status

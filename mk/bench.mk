BENCH_TOP = egr_tb
BENCH_DIR = $(BUILD)/bench
BENCH_LIST = tb/files.f
BENCH_FILES = $(shell cat $(BENCH_LIST))
BENCH_PERIOD_NS = 0.909
BENCH_MODEL_LIST = rtl/models.f

# the runs are the plusargs entries of design.json, one a line
BENCH_RUNS_FILE = $(BENCH_DIR)/runs.txt
bench_runs = python3 -c 'import json; [print(entry) for entry in json.load(open("design.json"))["bench"]["plusargs"]]'

# the simulator's command lines come from tools/tools.mk:
# $(call sim_rtl,TOP,FILE LISTS,PLUSARGS) runs from X in four states,
# $(call sim_rtl_random,TOP,FILE LISTS,PLUSARGS,SEED) from a random start of the design's registers
sim_rtl ?= $(error sim_rtl, the simulator's command for RTL, comes from tools/tools.mk)
sim_rtl_random ?= $(error sim_rtl_random, the simulator's command from a random start, comes from tools/tools.mk)

VERILATOR ?= verilator
VERILATOR_BENCH = $(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(THREADS) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY \
	--x-initial unique --x-assign unique --top-module $(BENCH_TOP)

.PHONY: bench bench-verilator bench-sim bench-sim-random

bench: bench-verilator

# every run passes when its last line is BENCH PASS
bench_verdict = for log in $(1)/*.log; do \
		if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass  $$log"; \
		else echo "FAIL  $$log"; tail -n 5 $$log; status=1; fi; \
	done

$(BENCH_DIR)/verilator/obj/V$(BENCH_TOP): $(BENCH_MODEL_LIST) $(RTL_LIST) $(BENCH_LIST) $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES)
	mkdir -p $(@D)
	$(VERILATOR_BENCH) -Mdir $(@D) -f $(BENCH_MODEL_LIST) -f $(RTL_LIST) -f $(BENCH_LIST) $(KIT_CELL_MODELS:%=-v %) \
		>$(@D)/build.log 2>&1 || { grep -E "^%Error" $(@D)/build.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/obj/V$(BENCH_TOP)
	rm -f $(BENCH_DIR)/verilator/*.log
	$(bench_runs) >$(BENCH_RUNS_FILE)
	status=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-'); \
		timeout 300 $< $$plusargs +period_ns=$(BENCH_PERIOD_NS) >$(BENCH_DIR)/verilator/$$name.log 2>&1; \
		sed -i '/^- /d' $(BENCH_DIR)/verilator/$$name.log; \
	done <$(BENCH_RUNS_FILE); \
	grep -h "^FIGURE" $(BENCH_DIR)/verilator/*.log; \
	$(call bench_verdict,$(BENCH_DIR)/verilator); \
	exit $$status

bench-sim:
	mkdir -p $(BENCH_DIR)/sim
	rm -f $(BENCH_DIR)/sim/*.log
	$(bench_runs) >$(BENCH_RUNS_FILE)
	status=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-'); \
		$(call sim_rtl,$(BENCH_TOP),$(BENCH_MODEL_LIST) $(RTL_LIST) $(BENCH_LIST),$$plusargs +period_ns=$(BENCH_PERIOD_NS)) \
			>$(BENCH_DIR)/sim/$$name.log 2>&1; \
	done <$(BENCH_RUNS_FILE); \
	$(call bench_verdict,$(BENCH_DIR)/sim); \
	exit $$status

# every run from three random starts of the design's registers
BENCH_START_SEEDS = 1 2 3

bench-sim-random:
	mkdir -p $(BENCH_DIR)/sim-random
	rm -f $(BENCH_DIR)/sim-random/*.log
	$(bench_runs) >$(BENCH_RUNS_FILE)
	status=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-'); \
		for start in $(BENCH_START_SEEDS); do \
			$(call sim_rtl_random,$(BENCH_TOP),$(BENCH_MODEL_LIST) $(RTL_LIST) $(BENCH_LIST),$$plusargs +period_ns=$(BENCH_PERIOD_NS),$$start) \
				>$(BENCH_DIR)/sim-random/$$name.start-$$start.log 2>&1; \
		done; \
	done <$(BENCH_RUNS_FILE); \
	$(call bench_verdict,$(BENCH_DIR)/sim-random); \
	exit $$status

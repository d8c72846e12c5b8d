ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
ECO_RTL_LIST = $(ECO_SRC)/rtl/files.f
ECO_MODEL_LIST = $(ECO_SRC)/rtl/models.f
ECO_BENCH_LIST = $(ECO_SRC)/tb/files.f
ECO_DESIGN = $(ECO_SRC)/design.json
export ECO_SRC ECO_RTL_LIST ECO_DESIGN

.PHONY: eco-source eco-model eco-bench eco-bench-verilator eco-bench-sim eco-bench-on-1.0

# patched copy of the frozen sources, redone when a source or a patch changes in content
ECO_COPIED = rtl tb model tests/cases
ECO_INPUTS = $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*')) design.json $(ECO_PATCHES) mk/eco.mk

# the copy's design.json names its files from the project root, where the sign-off command runs
define ECO_DESIGN_REWRITE
import json, sys
path, prefix = sys.argv[1], sys.argv[2]
with open(path) as handle:
    design = json.load(handle)
for section in (design, design["bench"]):
    for key in ("files", "inc", "data"):
        section[key] = [prefix + name for name in section.get(key, [])]
design["model"] = prefix + design["model"]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export ECO_DESIGN_REWRITE

eco-source: $(ECO_DESIGN)

$(ECO_DIR)/src.sha256: FORCE
	@$(STAMP) $@ $(ECO_INPUTS)

# built aside and moved in whole, so that a failed patch leaves no copy behind
$(ECO_DESIGN): $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	tar --exclude=__pycache__ -cf - $(ECO_COPIED) design.json | tar -xf - -C $(ECO_SRC).new
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 -d $(ECO_SRC).new --fuzz=0 --no-backup-if-mismatch -s -i $(CURDIR)/$$patch || exit 1; \
	done
	for list in rtl/files.f rtl/models.f tb/files.f; do \
		sed -i -e 's@//.*@@' -e 's@#.*@@' -e '/^\s*$$/d' -e 's@^\s*@$(ECO_SRC)/@' $(ECO_SRC).new/$$list || exit 1; \
	done
	python3 -c "$$ECO_DESIGN_REWRITE" $(ECO_SRC).new/design.json $(ECO_SRC)/
	mv $(ECO_SRC).new $(ECO_SRC)

# reference model
eco-model: $(ECO_DESIGN)
	python3 $(ECO_SRC)/model/test_model.py
	for scenario in $(ECO_SRC)/tests/cases/scenario_*.commands.hex; do \
		python3 $(ECO_SRC)/model/egr_model.py $${scenario%.commands.hex} || exit 1; \
	done

# testbench, each run of the copy's design.json with a log of its own
ECO_BENCH_DIR = $(ECO_DIR)/bench
ECO_REUSE_LOG = test-reuse_seed-1.log
eco_runs = python3 -c 'import json, sys; [print(entry) for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(ECO_DESIGN)

# $(call eco_verilator,FOLDER,FILE LISTS)
# The binary is touched because Verilator leaves it alone when a new copy of the sources has the same content.
eco_verilator = mkdir -p $(1) && $(VERILATOR_BENCH) -Mdir $(1) $(foreach list,$(2),-f $(list)) $(KIT_CELL_MODELS:%=-v %) \
	>$(1)/build.log 2>&1 || { grep -E "^%Error" $(1)/build.log; exit 1; }; touch $(1)/V$(BENCH_TOP)

# $(call eco_run_all,BINARY,LOG FOLDER)
eco_run_all = rm -f $(2)/*.log; \
	$(eco_runs) >$(2)/runs.txt; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-'); \
		timeout 300 $(1) $$plusargs +period_ns=$(BENCH_PERIOD_NS) >$(2)/$$name.log 2>&1; \
		sed -i '/^- /d' $(2)/$$name.log; \
	done <$(2)/runs.txt

$(ECO_BENCH_DIR)/verilator/obj/V$(BENCH_TOP): $(ECO_DESIGN)
	$(call eco_verilator,$(@D),$(ECO_MODEL_LIST) $(ECO_RTL_LIST) $(ECO_BENCH_LIST))

eco-bench: eco-bench-verilator eco-bench-sim

eco-bench-verilator: $(ECO_BENCH_DIR)/verilator/obj/V$(BENCH_TOP)
	$(call eco_run_all,$<,$(ECO_BENCH_DIR)/verilator)
	status=0; \
	grep -h "^FIGURE" $(ECO_BENCH_DIR)/verilator/*.log; \
	$(call bench_verdict,$(ECO_BENCH_DIR)/verilator); \
	exit $$status

eco-bench-sim: $(ECO_DESIGN)
	mkdir -p $(ECO_BENCH_DIR)/sim
	rm -f $(ECO_BENCH_DIR)/sim/*.log
	$(eco_runs) >$(ECO_BENCH_DIR)/sim/runs.txt
	status=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-'); \
		$(call sim_rtl,$(BENCH_TOP),$(ECO_MODEL_LIST) $(ECO_RTL_LIST) $(ECO_BENCH_LIST),$$plusargs +period_ns=$(BENCH_PERIOD_NS)) \
			>$(ECO_BENCH_DIR)/sim/$$name.log 2>&1; \
	done <$(ECO_BENCH_DIR)/sim/runs.txt; \
	$(call bench_verdict,$(ECO_BENCH_DIR)/sim); \
	exit $$status

# the patched bench on the frozen RTL: every run passes but the reuse run, which must fail on ERR_REUSE
$(ECO_BENCH_DIR)/on-1.0/obj/V$(BENCH_TOP): $(ECO_DESIGN) $(RTL_LIST) $(RTL_FILES) $(BENCH_MODEL_LIST) $(MACRO_MODELS)
	$(call eco_verilator,$(@D),$(BENCH_MODEL_LIST) $(RTL_LIST) $(ECO_BENCH_LIST))

eco-bench-on-1.0: $(ECO_BENCH_DIR)/on-1.0/obj/V$(BENCH_TOP)
	$(call eco_run_all,$<,$(ECO_BENCH_DIR)/on-1.0)
	status=0; \
	for log in $(ECO_BENCH_DIR)/on-1.0/*.log; do \
		verdict=$$(tail -n 1 $$log); \
		if [ $$log = $(ECO_BENCH_DIR)/on-1.0/$(ECO_REUSE_LOG) ]; then \
			reason=$$(grep -m 1 "^BENCH FAIL" $$log); \
			if [ "$$verdict" != "BENCH PASS" ] && echo "$$reason" | grep -q "with ERR_REUSE 1,"; then \
				echo "fails as required  $$log"; echo "  $$reason"; \
			else echo "FAIL  $$log does not fail on ERR_REUSE: $${reason:-$$verdict}"; status=1; fi; \
		elif [ "$$verdict" = "BENCH PASS" ]; then echo "pass  $$log"; \
		else echo "FAIL  $$log"; tail -n 5 $$log; status=1; fi; \
	done; \
	test -f $(ECO_BENCH_DIR)/on-1.0/$(ECO_REUSE_LOG) || { echo "FAIL  no reuse run"; status=1; }; \
	exit $$status

# release 2.3's testbench: the patched bench on the patched sources, on release 2.2's RTL, and on a damaged copy
SHARE_OFF_BENCH_DIR = $(SHARE_OFF_DIR)/bench
SHARE_OFF_BENCH_MODEL_LIST = $(SHARE_OFF_SRC)/rtl/models.f
SHARE_OFF_BENCH_RUN = +test=sharing +seed=1
SHARE_OFF_BENCH_RUN_LOG = test-sharing_seed-1.log
SHARE_OFF_BENCH_FIRST_ACCESS = read of 0000005c ended with ERROR

.PHONY: share-off-bench share-off-bench-sim share-off-bench-on-2.2 share-off-bench-figures share-off-bench-selftest

share_off_runs = python3 -c 'import json, sys; [print(entry) for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
	$(SHARE_OFF_DESIGN)

# $(call share_off_run_all,BINARY,LOG FOLDER), every run of the release's design description at the grade's period
share_off_run_all = rm -f $(2)/*.log; \
	$(share_off_runs) >$(2)/runs.txt; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-'); \
		timeout 300 $(1) $$plusargs +period_ns=$(GRADE_PERIOD_NS) >$(2)/$$name.log 2>&1; \
		sed -i '/^- /d' $(2)/$$name.log; \
	done <$(2)/runs.txt

# patched bench on the patched RTL
$(SHARE_OFF_BENCH_DIR)/verilator/obj/V$(BENCH_TOP): $(SHARE_OFF_DESIGN)
	$(call eco_verilator,$(@D),$(SHARE_OFF_BENCH_MODEL_LIST) $(SHARE_OFF_RTL_LIST) $(SHARE_OFF_BENCH_LIST))

share-off-bench: $(SHARE_OFF_BENCH_DIR)/verilator/obj/V$(BENCH_TOP)
	$(call share_off_run_all,$<,$(SHARE_OFF_BENCH_DIR)/verilator)
	status=0; \
	grep -h "^FIGURE" $(SHARE_OFF_BENCH_DIR)/verilator/*.log; \
	$(call bench_verdict,$(SHARE_OFF_BENCH_DIR)/verilator); \
	exit $$status

share-off-bench-sim: $(SHARE_OFF_DESIGN)
	mkdir -p $(SHARE_OFF_BENCH_DIR)/sim
	rm -f $(SHARE_OFF_BENCH_DIR)/sim/*.log
	$(share_off_runs) >$(SHARE_OFF_BENCH_DIR)/sim/runs.txt
	status=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-'); \
		$(call sim_rtl,$(BENCH_TOP),$(SHARE_OFF_BENCH_MODEL_LIST) $(SHARE_OFF_RTL_LIST) $(SHARE_OFF_BENCH_LIST),$$plusargs +period_ns=$(GRADE_PERIOD_NS)) \
			>$(SHARE_OFF_BENCH_DIR)/sim/$$name.log 2>&1; \
	done <$(SHARE_OFF_BENCH_DIR)/sim/runs.txt; \
	$(call bench_verdict,$(SHARE_OFF_BENCH_DIR)/sim); \
	exit $$status

# the patched bench on release 2.2's RTL: every run passes but the sharing run, which holds the checks of CTRL and
# must fail at its first access to it, an offset outside release 2.2's map
$(SHARE_OFF_BENCH_DIR)/on-2.2/obj/V$(BENCH_TOP): $(SHARE_OFF_DESIGN) $(LOW_POWER_SOURCE_DESIGN)
	$(call eco_verilator,$(@D),$(LOW_POWER_SRC)/rtl/models.f $(LOW_POWER_RTL_LIST) $(SHARE_OFF_BENCH_LIST))

share-off-bench-on-2.2: $(SHARE_OFF_BENCH_DIR)/on-2.2/obj/V$(BENCH_TOP)
	$(call share_off_run_all,$<,$(SHARE_OFF_BENCH_DIR)/on-2.2)
	status=0; \
	for log in $(SHARE_OFF_BENCH_DIR)/on-2.2/*.log; do \
		verdict=$$(tail -n 1 $$log); \
		if [ $$log = $(SHARE_OFF_BENCH_DIR)/on-2.2/$(SHARE_OFF_BENCH_RUN_LOG) ]; then \
			reason=$$(grep -m 1 "^BENCH FAIL" $$log); \
			if [ "$$verdict" != "BENCH PASS" ] && echo "$$reason" | grep -q "$(SHARE_OFF_BENCH_FIRST_ACCESS)"; then \
				echo "fails as required  $$log"; echo "  $$reason"; \
			else echo "FAIL  $$log does not fail at its first CTRL access: $${reason:-$$verdict}"; status=1; fi; \
		elif [ "$$verdict" = "BENCH PASS" ]; then echo "pass  $$log"; \
		else echo "FAIL  $$log"; tail -n 5 $$log; status=1; fi; \
	done; \
	test -f $(SHARE_OFF_BENCH_DIR)/on-2.2/$(SHARE_OFF_BENCH_RUN_LOG) || { echo "FAIL  no sharing run"; status=1; }; \
	exit $$status

# the sustained and latency figures, with SHARE_OFF at 0, as release 2.2's RTL gives them
SHARE_OFF_BENCH_FIGURE_RUNS = test-workload_seed-1 test-latency_seed-1

share-off-bench-figures: share-off-bench share-off-bench-on-2.2
	for run in $(SHARE_OFF_BENCH_FIGURE_RUNS); do \
		grep "^FIGURE" $(SHARE_OFF_BENCH_DIR)/on-2.2/$$run.log >$(SHARE_OFF_BENCH_DIR)/figures_on_2.2.txt || exit 1; \
		grep "^FIGURE" $(SHARE_OFF_BENCH_DIR)/verilator/$$run.log | diff $(SHARE_OFF_BENCH_DIR)/figures_on_2.2.txt - || exit 1; \
		cat $(SHARE_OFF_BENCH_DIR)/figures_on_2.2.txt; \
	done

# the sharing run on a copy of the patched RTL whose filter ignores SHARE_OFF
SHARE_OFF_BENCH_SELFTEST_DIR = $(SHARE_OFF_DIR)/bench_selftest
SHARE_OFF_BENCH_SELFTEST_PATCH = tests/cases/share_off_filter_ignored.patch

share-off-bench-selftest: $(SHARE_OFF_DESIGN)
	rm -rf $(SHARE_OFF_BENCH_SELFTEST_DIR)
	mkdir -p $(SHARE_OFF_BENCH_SELFTEST_DIR)
	cp -r $(SHARE_OFF_SRC)/rtl $(SHARE_OFF_BENCH_SELFTEST_DIR)/rtl
	patch -p1 -d $(SHARE_OFF_BENCH_SELFTEST_DIR) --fuzz=0 --no-backup-if-mismatch -s -i $(CURDIR)/$(SHARE_OFF_BENCH_SELFTEST_PATCH)
	sed 's@^$(SHARE_OFF_SRC)/@$(SHARE_OFF_BENCH_SELFTEST_DIR)/@' $(SHARE_OFF_RTL_LIST) >$(SHARE_OFF_BENCH_SELFTEST_DIR)/files.f
	$(call eco_verilator,$(SHARE_OFF_BENCH_SELFTEST_DIR)/obj,$(SHARE_OFF_BENCH_MODEL_LIST) $(SHARE_OFF_BENCH_SELFTEST_DIR)/files.f $(SHARE_OFF_BENCH_LIST))
	log=$(SHARE_OFF_BENCH_SELFTEST_DIR)/$(SHARE_OFF_BENCH_RUN_LOG); \
	timeout 300 $(SHARE_OFF_BENCH_SELFTEST_DIR)/obj/V$(BENCH_TOP) $(SHARE_OFF_BENCH_RUN) +period_ns=$(GRADE_PERIOD_NS) >$$log 2>&1; \
	reason=$$(grep -m 1 "^BENCH FAIL" $$log); \
	if ! grep -q "^BENCH PASS" $$log && echo "$$reason" | grep -q "SHARE_OFF"; then \
		echo "fails as required  $$log"; echo "  $$reason"; \
	else echo "FAIL  $$log does not fail on a filter that ignores SHARE_OFF: $${reason:-no verdict}"; exit 1; fi

# Measurements behind figures of the interface specification and the plan that the locked bench's own runs do not
# give: the sustained rate at longer round trips and longer bags, the first pooled beat with the output stalled, and
# rows whose beats interleave on rr_. They run a copy of the bench with tests/cases/bench_measure.patch, which reads
# the settings as plusargs and leaves every run of the locked bench as it is, on release 1.0's sources at 909 ps and
# on release 3.0's (release 2.3's patched sources) at 833 ps. Every run must end BENCH PASS with its figure.
# (the file sorts after share_off.mk, whose sources its rules name when make reads them)
MEASURE_DIR = $(BUILD)/spec_measure
MEASURE_PATCH = tests/cases/bench_measure.patch
MEASURE_TABLE = $(MEASURE_DIR)/spec_measure.tsv
MEASURE_RECORD = runs/spec_measure.tsv

# release, model list, RTL list, bench folder, bench list, period in ns
MEASURE_RELEASE_1.0 = rtl/models.f $(RTL_LIST) tb $(BENCH_LIST) $(BENCH_PERIOD_NS)
MEASURE_RELEASE_3.0 = $(SHARE_OFF_SRC)/rtl/models.f $(SHARE_OFF_RTL_LIST) $(SHARE_OFF_SRC)/tb $(SHARE_OFF_BENCH_LIST) $(GRADE_PERIOD_NS)
MEASURE_RELEASES = 1.0 3.0

# name:plusargs joined by commas, the bench's seed added per run. The sustained run as the bench has it, then its DRAM latency alone
# changed; the sustained traffic of the plan (bags of 20 to 60 lookups, no reuse) at fixed and random round trips;
# the latency run as it is and with its first two bags one cycle later (the other parity of group 0), each also with
# the output stalled while those bags finish, and with 60 idle cycles between the stalled bag's two rows; the
# sustained run with beats of two rows interleaved, also with idle cycles between beats.
MEASURE_RATE_SEEDS = $(shell seq 1 32)
MEASURE_RATE_RUNS = \
	bench-20-60:+test=workload \
	bench-40-140:+test=workload,+latency_min=40,+latency_max=140 \
	bench-250:+test=workload,+latency_min=250,+latency_max=250 \
	bags-20-60-at-100:+test=workload,+bag_min=20,+bag_max=60,+reuse_percent=0,+latency_min=100,+latency_max=100 \
	bags-20-60-at-150:+test=workload,+bag_min=20,+bag_max=60,+reuse_percent=0,+latency_min=150,+latency_max=150 \
	bags-20-60-at-200:+test=workload,+bag_min=20,+bag_max=60,+reuse_percent=0,+latency_min=200,+latency_max=200 \
	bags-20-60-at-230:+test=workload,+bag_min=20,+bag_max=60,+reuse_percent=0,+latency_min=230,+latency_max=230 \
	bags-20-60-at-250:+test=workload,+bag_min=20,+bag_max=60,+reuse_percent=0,+latency_min=250,+latency_max=250 \
	bags-20-60-40-140:+test=workload,+bag_min=20,+bag_max=60,+reuse_percent=0,+latency_min=40,+latency_max=140 \
	bags-20-60-60-200:+test=workload,+bag_min=20,+bag_max=60,+reuse_percent=0,+latency_min=60,+latency_max=200 \
	interleaved:+test=workload,+interleave=1 \
	interleaved-gaps:+test=workload,+interleave=1,+beat_gap_percent=25
MEASURE_LATENCY_RUNS = \
	latency:+test=latency \
	latency-pad-1:+test=latency,+latency_pad=1 \
	latency-stalled:+test=latency,+stalled_output=1 \
	latency-stalled-pad-1:+test=latency,+stalled_output=1,+latency_pad=1 \
	latency-stalled-gap-60:+test=latency,+stalled_output=1,+stall_gap=60

.PHONY: spec-measure spec-measure-record

# $(call measure_bench,RELEASE): the patched copy of that release's bench, built with its RTL
measure_bench = $(MEASURE_DIR)/$(1)/obj/V$(BENCH_TOP)

$(MEASURE_DIR)/%/obj/V$(BENCH_TOP): $(MEASURE_PATCH) $(SHARE_OFF_DESIGN) $(RTL_FILES) $(BENCH_FILES)
	set -- $(MEASURE_RELEASE_$*); \
	rm -rf $(MEASURE_DIR)/$*; mkdir -p $(MEASURE_DIR)/$*; \
	cp -r $$3 $(MEASURE_DIR)/$*/tb; \
	patch -p1 -d $(MEASURE_DIR)/$* --fuzz=0 --no-backup-if-mismatch -s -i $(CURDIR)/$(MEASURE_PATCH) || exit 1; \
	sed -e 's@//.*@@' -e 's@#.*@@' -e '/^\s*$$/d' -e 's@^\s*@@' -e 's@^.*/\(egr_tb[a-z_]*\.sv\)$$@$(MEASURE_DIR)/$*/tb/\1@' \
		$$4 >$(MEASURE_DIR)/$*/files.f; \
	$(call eco_verilator,$(MEASURE_DIR)/$*/obj,$$1 $$2 $(MEASURE_DIR)/$*/files.f)

# every run of every release, then the table of figures; a run without BENCH PASS or without its figure fails
spec-measure: $(foreach release,$(MEASURE_RELEASES),$(call measure_bench,$(release)))
	status=0; \
	printf 'release\trun\tseed\tfigure\tvalue\tverdict\n' >$(MEASURE_TABLE).new; \
	for release in $(MEASURE_RELEASES); do \
		case $$release in 1.0) period=$(BENCH_PERIOD_NS) ;; 3.0) period=$(GRADE_PERIOD_NS) ;; esac; \
		for entry in $(MEASURE_RATE_RUNS); do \
			name=$${entry%%:*}; plusargs=$$(echo "$${entry#*:}" | tr ',' ' '); \
			for seed in $(MEASURE_RATE_SEEDS); do \
				log=$(MEASURE_DIR)/$$release/$$name.seed-$$seed.log; \
				timeout 600 $(MEASURE_DIR)/$$release/obj/V$(BENCH_TOP) $$plusargs +seed=$$seed +period_ns=$$period \
					+watchdog_ns=2000000 >$$log 2>&1; \
				sed -i '/^- /d' $$log; \
				verdict=$$(tail -n 1 $$log); value=$$(sed -n 's/^FIGURE row_cycles //p' $$log); \
				printf '%s\t%s\t%s\trow_cycles\t%s\t%s\n' $$release $$name $$seed "$${value:-none}" "$$verdict" >>$(MEASURE_TABLE).new; \
				if [ "$$verdict" != "BENCH PASS" ] || [ -z "$$value" ]; then echo "FAIL  $$log"; tail -n 3 $$log; status=1; fi; \
				beats=$$(sed -n 's/^MEASURE interleaved_beats //p' $$log); \
				case $$name in interleaved*) \
					printf '%s\t%s\t%s\tinterleaved_beats\t%s\t%s\n' $$release $$name $$seed "$${beats:-none}" "$$verdict" >>$(MEASURE_TABLE).new; \
					if [ "$${beats:-0}" = 0 ]; then echo "FAIL  $$log interleaved no beat"; status=1; fi ;; \
				esac; \
			done; \
		done; \
		for entry in $(MEASURE_LATENCY_RUNS); do \
			name=$${entry%%:*}; plusargs=$$(echo "$${entry#*:}" | tr ',' ' '); \
			log=$(MEASURE_DIR)/$$release/$$name.seed-1.log; \
			timeout 600 $(MEASURE_DIR)/$$release/obj/V$(BENCH_TOP) $$plusargs +seed=1 +period_ns=$$period >$$log 2>&1; \
			sed -i '/^- /d' $$log; \
			verdict=$$(tail -n 1 $$log); \
			for case in "three rows" "one row" "output stalled"; do \
				value=$$(sed -n "s/^latency, $$case: .* \([0-9][0-9]*\) cycles.*/\1/p; s/^latency, $$case: \([0-9][0-9]*\) cycles$$/\1/p" $$log | head -n 1); \
				printf '%s\t%s\t1\tlatency %s\t%s\t%s\n' $$release $$name "$$case" "$${value:-none}" "$$verdict" >>$(MEASURE_TABLE).new; \
				if [ -z "$$value" ]; then echo "FAIL  $$log has no latency for $$case"; status=1; fi; \
			done; \
			if [ "$$verdict" != "BENCH PASS" ]; then echo "FAIL  $$log"; tail -n 3 $$log; status=1; fi; \
		done; \
	done; \
	mv $(MEASURE_TABLE).new $(MEASURE_TABLE); \
	cat $(MEASURE_TABLE); \
	exit $$status

# the table as the run record quotes it, with the line that names its generator
spec-measure-record: spec-measure
	{ echo "# generated by make spec-measure (mk/spec_measure.mk, tests/cases/bench_measure.patch); do not edit"; \
		cat $(MEASURE_TABLE); } >$(MEASURE_RECORD)

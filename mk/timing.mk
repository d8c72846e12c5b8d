# timing hand-off: both modes at every corner, on a routed layout that already exists
# The layout files are no prerequisites, so that this target never starts the flow: name them on the command line.
TIMING_DEF ?= $(FINAL_DEF)
TIMING_SPEF ?= $(VIEW_DIR)/$(TOP).spef
TIMING_MACRO_LIB_DIR ?= $(BUILD)/macro_lib
TIMING_MACRO_LIBS = $(MACROS:%=$(TIMING_MACRO_LIB_DIR)/%.lib)
TIMING_DIR ?= $(BUILD)/timing
TIMING_EXCERPT ?= runs/timing_excerpt.txt
TIMING_TIMEOUT ?= 1200
TIMING_SOURCES = scripts/report_timing.tcl scripts/timing_excerpt.py mk/timing.mk $(SDC_FUNC) $(SDC_SHIFT)

.PHONY: timing-report timing-excerpt worst-paths

# one session for each mode and corner, since with several corners loaded the fast one gets slow delays
timing-report: override THREADS := 2
timing-report: $(TIMING_MACRO_LIBS)
	for mode in func shift; do \
		case $$mode in func) sdc=$(SDC_FUNC);; shift) sdc=$(SDC_SHIFT);; esac; \
		for corner in SS TT FF; do \
			out=$(TIMING_DIR)/$$mode/$$corner; \
			mkdir -p $$out; \
			TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_SDC=$$sdc TIMING_OUT=$$out TIMING_DEF=$(TIMING_DEF) \
			TIMING_SPEF=$(TIMING_SPEF) TIMING_MACRO_LIBS="$(TIMING_MACRO_LIBS)" \
			timeout $(TIMING_TIMEOUT) $(PNR) scripts/report_timing.tcl >$$out/report.log 2>&1 \
				|| { tail -20 $$out/report.log; exit 1; }; \
			grep "^report_timing:" $$out/report.log; \
		done; \
	done
	commit=$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- $(TIMING_SOURCES) || echo "-modified"); \
	python3 scripts/timing_excerpt.py --commit $$commit --def $(TIMING_DEF) --spef "$(TIMING_SPEF)" \
		--target "make timing-report" $(TIMING_DIR) >$(TIMING_DIR)/timing_excerpt.txt.part
	mv $(TIMING_DIR)/timing_excerpt.txt.part $(TIMING_DIR)/timing_excerpt.txt

# The committed excerpt is copied from the last report only on request, so that a sign-off run leaves runs/ as
# it was checked out.
timing-excerpt:
	test -f $(TIMING_DIR)/timing_excerpt.txt || { echo "timing-excerpt: no $(TIMING_DIR)/timing_excerpt.txt, make timing-report first"; exit 1; }
	cp $(TIMING_DIR)/timing_excerpt.txt $(TIMING_EXCERPT)

# the report failing on the parasitics with the first loaded net taken out
TIMING_SELFTEST_DIR = $(TIMING_DIR)/selftest
TIMING_CUT_NET = /^\*D_NET/ {inside = 1; block = ""; pins = 0} \
	inside {block = block $$0 "\n"; if (/^\*[IP] /) pins++} \
	inside && /^\*END/ {inside = 0; if (!cut && pins > 1) {cut = 1; print "cut " block >"/dev/stderr"; next} printf "%s", block; next} \
	!inside {print} \
	END {if (!cut) exit 1}

.PHONY: timing-annotation-selftest
timing-annotation-selftest: $(TIMING_MACRO_LIBS)
	rm -rf $(TIMING_SELFTEST_DIR)
	mkdir -p $(TIMING_SELFTEST_DIR)
	awk '$(TIMING_CUT_NET)' $(TIMING_SPEF) >$(TIMING_SELFTEST_DIR)/one_net_cut.spef 2>$(TIMING_SELFTEST_DIR)/cut_net.txt
	head -3 $(TIMING_SELFTEST_DIR)/cut_net.txt
	TIMING_MODE=func TIMING_CORNER=SS TIMING_SDC=$(SDC_FUNC) TIMING_OUT=$(TIMING_SELFTEST_DIR) TIMING_DEF=$(TIMING_DEF) \
	TIMING_SPEF=$(TIMING_SELFTEST_DIR)/one_net_cut.spef TIMING_MACRO_LIBS="$(TIMING_MACRO_LIBS)" \
		timeout $(TIMING_TIMEOUT) $(PNR) scripts/report_timing.tcl >$(TIMING_SELFTEST_DIR)/report.log 2>&1; \
	code=$$?; \
	grep "^report_timing:" $(TIMING_SELFTEST_DIR)/report.log; \
	if [ $$code -ne 0 ] && grep -q "pins but has no parasitics" $(TIMING_SELFTEST_DIR)/report.log; then \
		echo "timing-annotation-selftest: PASS"; \
	else \
		echo "timing-annotation-selftest: FAIL, the report took parasitics with a loaded net cut out"; \
		exit 1; \
	fi

# the worst paths in the sign-off command's own reports
SIGNOFF_REPORTS ?= $(BUILD)/signoff

worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_REPORTS)

# every endpoint's setup slack at SS in the functional mode, and their histogram, for a closure record:
# make endpoint-histogram SLACKS_DEF=... [SLACKS_SPEF=...] [SLACKS_SDC=...]
SLACKS_DEF ?= $(PLACED_DEF)
SLACKS_SPEF ?=
SLACKS_SDC ?= $(SDC_FUNC)
SLACKS_OUT ?= $(BUILD)/slacks/$(notdir $(basename $(SLACKS_DEF))).txt

.PHONY: endpoint-histogram
endpoint-histogram: $(TIMING_MACRO_LIBS)
	mkdir -p $(dir $(SLACKS_OUT))
	SLACKS_DEF=$(SLACKS_DEF) SLACKS_SPEF=$(SLACKS_SPEF) SLACKS_SDC=$(SLACKS_SDC) SLACKS_OUT=$(SLACKS_OUT) \
		SLACKS_MACRO_LIBS="$(TIMING_MACRO_LIBS)" $(PNR) scripts/endpoint_slacks.tcl >$(SLACKS_OUT).log 2>&1 \
		|| { tail -5 $(SLACKS_OUT).log; exit 1; }
	python3 scripts/slack_histogram.py $(SLACKS_OUT)

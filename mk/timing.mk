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

.PHONY: timing-report worst-paths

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
		--target "make timing-report" $(TIMING_DIR) >$(TIMING_DIR)/timing_excerpt.txt
	cp $(TIMING_DIR)/timing_excerpt.txt $(TIMING_EXCERPT)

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

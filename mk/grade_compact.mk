# release 3.0: release 2.3's function laid out anew in the next die's slot of 186 x 93 um, with spare cells placed
# after the clock tree and routed with the design, in a build folder of its own
# (the file sorts after grade.mk, whose GRADE its targets name when make reads them)
COMPACT_DIR = $(BUILD)/g$(GRADE)_compact
COMPACT_SIGNOFF_CONFIG = signoff/cavally_egr_$(GRADE)_compact.toml
COMPACT_LIMITS = signoff/cavally_egr_$(GRADE)_compact.limits.toml
COMPACT_SETTINGS_DIR = flow/settings_$(GRADE)_compact
COMPACT_FLOW_DIR = $(COMPACT_DIR)/flow
COMPACT_SYNTH_NETLIST = $(COMPACT_DIR)/synth/$(TOP).v
COMPACT_PLACED_DEF = $(COMPACT_FLOW_DIR)/5_place.def
COMPACT_FINAL_DEF = $(COMPACT_FLOW_DIR)/final.def
COMPACT_BUMP_VIEW = flow/bumps/cavally_egr_compact.bumps
COMPACT_SPARES_SETTINGS = $(SPARES_SETTINGS) $(COMPACT_SETTINGS_DIR)/spares.tcl
COMPACT_SPARE_LIST = $(COMPACT_DIR)/checks/spares/spares.tsv

# the grade's settings, release 2.1's, then the release's own, by stage
compact_settings = $(call low_power_settings,$(1)) $(wildcard $(foreach stage,$(1),$(COMPACT_SETTINGS_DIR)/$(stage).tcl))
COMPACT_SETTINGS = FLOW_SETTINGS_FLOORPLAN="$(call compact_settings,floorplan)" \
	FLOW_SETTINGS_PLACE="$(call compact_settings,floorplan place)" \
	FLOW_SETTINGS_CTS="$(call compact_settings,floorplan place cts)" \
	FLOW_SETTINGS_ROUTE="$(call compact_settings,floorplan place cts route)"

# everything that the release's rules need to make and judge release 3.0: release 2.3's sources (CTRL in the RTL),
# synthesized in a folder of its own, and the layout routed from the stage with spares
COMPACT_VARS = THREADS=$(GRADE_THREADS) SYNTH_DIR=$(COMPACT_DIR)/synth RTL_LIST=$(SHARE_OFF_RTL_LIST) \
	SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) FLOW_DIR=$(COMPACT_FLOW_DIR) CHECK_DIR=$(COMPACT_DIR)/checks \
	VIEW_DIR=$(COMPACT_DIR)/views IR_DIR=$(COMPACT_DIR)/ir TIMING_DIR=$(COMPACT_DIR)/timing \
	TIMING_EXCERPT=runs/timing_excerpt_$(GRADE)_compact.txt SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG) \
	BENCH_LIST=$(SHARE_OFF_BENCH_LIST) BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) IR_LIMITS=$(COMPACT_LIMITS) \
	DOC_PICTURE=doc/images/layout_$(GRADE)_compact.png CHECK_CORE_PERIOD_PS=833 \
	FLOW_FLOORPLAN_INPUTS=flow/pins/cavally_egr.pins BUMP_VIEW=$(COMPACT_BUMP_VIEW) ROUTE_FROM=6_spares \
	SPARE_LIST=$(COMPACT_SPARE_LIST) $(COMPACT_SETTINGS)

.PHONY: compact-source compact-front compact-signoff compact-ci-place

compact-source: share-off-source

# spares on free sites after the clock tree, held fixed, their tie nets routed with the design
COMPACT_SPARES_INPUTS = $(COMPACT_FLOW_DIR)/6_cts.odb flow/spares.tcl $(FLOW_COMMON) \
	$(call compact_settings,floorplan place cts) $(COMPACT_SPARES_SETTINGS)
COMPACT_SPARES_ENV = FLOW_ROOT=$(CURDIR) FLOW_OUT=$(abspath $(COMPACT_FLOW_DIR)) FLOW_SDC=$(abspath $(GRADE_SDC_FUNC)) \
	FLOW_SDC_SHIFT=$(abspath $(GRADE_SDC_SHIFT)) FLOW_THREADS=$(GRADE_THREADS) FLOW_HOOKS=$(CURDIR)/tools/hooks \
	FLOW_HOME=$(FLOW_HOME) FLOW_SETTINGS="$(abspath $(call compact_settings,floorplan place cts) $(COMPACT_SPARES_SETTINGS))" \
	SPARES_START=$(abspath $(COMPACT_FLOW_DIR))/6_cts.odb

$(COMPACT_FLOW_DIR)/stamps/6_spares.sha256: $(COMPACT_FLOW_DIR)/6_cts.odb FORCE
	@$(STAMP) $@ $(COMPACT_SPARES_INPUTS) -- $(GRADE_THREADS)

$(COMPACT_FLOW_DIR)/6_spares.odb: $(COMPACT_FLOW_DIR)/stamps/6_spares.sha256
	mkdir -p $(COMPACT_FLOW_DIR)/logs
	$(COMPACT_SPARES_ENV) $(PNR_BIN) -threads $(GRADE_THREADS) -exit -no_splash flow/spares.tcl \
		>$(COMPACT_FLOW_DIR)/logs/6_spares.log 2>&1 || { tail -30 $(COMPACT_FLOW_DIR)/logs/6_spares.log; exit 1; }
	grep -E "^spares:" $(COMPACT_FLOW_DIR)/logs/6_spares.log | grep -v "cluster " || true

# the stage with spares, made through the release's rules for the stages before it
.PHONY: compact-spares
compact-spares: compact-source
	$(MAKE) --no-print-directory $(COMPACT_FLOW_DIR)/6_spares.odb $(COMPACT_VARS)

# any target of the release's rules, made for release 3.0: make compact-synth, compact-place, compact-final
compact-%: compact-source
	$(MAKE) --no-print-directory $* $(COMPACT_VARS)

# the sources alone, as CI judges them: the shipped RTL and its bench, with coverage and mutants
compact-front: compact-source $(MACRO_POWER_LIBS)
	signoff run $(COMPACT_SIGNOFF_CONFIG) -j $(THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/compact_front \
		--only lock,design,bench,coverage,mutants

compact-signoff: compact-source
	$(MAKE) --no-print-directory signoff-run $(COMPACT_VARS)

compact-ci-place: compact-source
	$(MAKE) --no-print-directory ci-place $(COMPACT_VARS)

# release 2.1: the 1.2 GHz grade with clock gates on the registers that load rarely, from a patch over release
# 1.1's sources, laid out anew in a build folder of its own with the grade's constraints, outline and pins
LOW_POWER_DIR = $(BUILD)/g$(GRADE)_low_power
LOW_POWER_SRC = $(LOW_POWER_DIR)/src
LOW_POWER_PATCHES = $(ECO_PATCHES) low_power/rtl.patch
LOW_POWER_SOURCE_DESIGN = $(LOW_POWER_SRC)/design.json
LOW_POWER_DESIGN = $(LOW_POWER_DIR)/design.json
LOW_POWER_RTL_LIST = $(LOW_POWER_SRC)/rtl/files.f
LOW_POWER_BENCH_LIST = $(LOW_POWER_SRC)/tb/files.f
LOW_POWER_SIGNOFF_CONFIG = signoff/cavally_egr_$(GRADE)_low_power.toml
LOW_POWER_LIMITS = signoff/cavally_egr_$(GRADE)_low_power.limits.toml
LOW_POWER_SETTINGS_DIR = flow/settings_$(GRADE)_low_power
LOW_POWER_FLOW_DIR = $(LOW_POWER_DIR)/flow
LOW_POWER_FINAL_DEF = $(LOW_POWER_FLOW_DIR)/final.def
LOW_POWER_PLACED_DEF = $(LOW_POWER_FLOW_DIR)/5_place.def

# the grade's settings, then the release's own, by stage
low_power_settings = $(wildcard $(foreach stage,$(1),$(GRADE_SETTINGS_DIR)/$(stage).tcl)) \
	$(wildcard $(foreach stage,$(1),$(LOW_POWER_SETTINGS_DIR)/$(stage).tcl))
LOW_POWER_SETTINGS = FLOW_SETTINGS_FLOORPLAN="$(call low_power_settings,floorplan)" \
	FLOW_SETTINGS_PLACE="$(call low_power_settings,floorplan place)" \
	FLOW_SETTINGS_CTS="$(call low_power_settings,floorplan place cts)" \
	FLOW_SETTINGS_ROUTE="$(call low_power_settings,floorplan place cts route)"

LOW_POWER_VARS = THREADS=$(GRADE_THREADS) SYNTH_DIR=$(LOW_POWER_DIR)/synth RTL_LIST=$(LOW_POWER_RTL_LIST) \
	SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) FLOW_DIR=$(LOW_POWER_FLOW_DIR) CHECK_DIR=$(LOW_POWER_DIR)/checks \
	VIEW_DIR=$(LOW_POWER_DIR)/views IR_DIR=$(LOW_POWER_DIR)/ir TIMING_DIR=$(LOW_POWER_DIR)/timing \
	TIMING_EXCERPT=runs/timing_excerpt_$(GRADE)_low_power.txt SIGNOFF_CONFIG=$(LOW_POWER_SIGNOFF_CONFIG) \
	BENCH_LIST=$(LOW_POWER_BENCH_LIST) BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) IR_LIMITS=$(LOW_POWER_LIMITS) \
	DOC_PICTURE=doc/images/layout_$(GRADE)_low_power.png CHECK_CORE_PERIOD_PS=833 \
	FLOW_FLOORPLAN_INPUTS=flow/pins/cavally_egr.pins $(LOW_POWER_SETTINGS)

.PHONY: low-power-source low-power-front low-power-signoff low-power-checks low-power-ci-place low-power-ci-pins

# patched copy: release 1.1's patches, then the clock gates
LOW_POWER_INPUTS = $(ECO_INPUTS) $(LOW_POWER_PATCHES) mk/low_power.mk

$(LOW_POWER_DIR)/src.sha256: FORCE
	@$(STAMP) $@ $(LOW_POWER_INPUTS)

$(LOW_POWER_SOURCE_DESIGN): $(LOW_POWER_DIR)/src.sha256
	rm -rf $(LOW_POWER_SRC) $(LOW_POWER_SRC).new
	mkdir -p $(LOW_POWER_SRC).new
	tar --exclude=__pycache__ -cf - $(ECO_COPIED) design.json | tar -xf - -C $(LOW_POWER_SRC).new
	for patch in $(LOW_POWER_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 -d $(LOW_POWER_SRC).new --fuzz=0 --no-backup-if-mismatch -s -i $(CURDIR)/$$patch || exit 1; \
	done
	for list in rtl/files.f rtl/models.f tb/files.f; do \
		sed -i -e 's@//.*@@' -e 's@#.*@@' -e '/^\s*$$/d' -e 's@^\s*@$(LOW_POWER_SRC)/@' $(LOW_POWER_SRC).new/$$list || exit 1; \
	done
	python3 -c "$$ECO_DESIGN_REWRITE" $(LOW_POWER_SRC).new/design.json $(LOW_POWER_SRC)/
	mv $(LOW_POWER_SRC).new $(LOW_POWER_SRC)

# the design description with the grade's core clock, so that the bench runs at 833 ps
$(LOW_POWER_DESIGN): $(LOW_POWER_SOURCE_DESIGN) mk/grade.mk
	mkdir -p $(@D)
	python3 -c "$$GRADE_DESIGN_REWRITE" $(LOW_POWER_SOURCE_DESIGN) $@ $(GRADE_PERIOD_NS)

low-power-source: $(LOW_POWER_DESIGN)

# any target of the release's rules, made for release 2.1: make low-power-synth, low-power-final
low-power-%: low-power-source
	$(MAKE) --no-print-directory $* $(LOW_POWER_VARS)

# the patched sources alone, as CI judges them
low-power-front: low-power-source $(MACRO_POWER_LIBS)
	signoff run $(LOW_POWER_SIGNOFF_CONFIG) -j $(THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/low_power_front \
		--only lock,design,bench

low-power-signoff: low-power-source
	$(MAKE) --no-print-directory signoff-run $(LOW_POWER_VARS)

# the grade's checks, with the pins and outline held to release 1.1's
low-power-checks: low-power-source eco-layout
	status=0; \
	for check in $(GRADE_CHECKS); do \
		$(MAKE) --no-print-directory $$check $(LOW_POWER_VARS) $(GRADE_CHECK_VARS) || { echo "FAILED: low power $$check"; status=1; }; \
	done; \
	exit $$status

low-power-ci-place: low-power-source
	$(MAKE) --no-print-directory ci-place $(LOW_POWER_VARS)

low-power-ci-pins: low-power-source
	$(MAKE) --no-print-directory check-pins $(LOW_POWER_VARS) PINS_DEF=$(LOW_POWER_PLACED_DEF) PINS_REFERENCE_DEF=$(PLACED_DEF) \
		PINS_LEF_CHECK=0

# power on the workload at a stage before routing, to judge a change's trend: the stage's netlist runs the
# workload, and its placement estimates the wires
TREND_STAGE ?= 6_cts
TREND_DIR = $(FLOW_DIR)/trend_$(TREND_STAGE)
TREND_TREE = $(if $(filter 4_% 5_%,$(TREND_STAGE)),0,1)

$(TREND_DIR)/$(TOP).v: $(FLOW_DIR)/$(TREND_STAGE).odb scripts/write_stage_netlist.tcl
	mkdir -p $(@D)
	STAGE_ODB=$< STAGE_NETLIST=$@ $(PNR) scripts/write_stage_netlist.tcl >$(TREND_DIR)/netlist.log 2>&1 \
		|| { tail -5 $(TREND_DIR)/netlist.log; exit 1; }

$(TREND_DIR)/instances.tsv: $(TREND_DIR)/$(TOP).v scripts/report_power_trend.tcl $(MACRO_POWER_LIBS)
	$(MAKE) --no-print-directory $(TREND_DIR)/window.saif IR_DIR=$(TREND_DIR) IR_NETLIST=$(TREND_DIR)/$(TOP).v \
		IR_DEF=$(FLOW_DIR)/$(TREND_STAGE).def
	TREND_DEF=$(FLOW_DIR)/$(TREND_STAGE).def TREND_SAIF=$(TREND_DIR)/window.saif TREND_SCOPE=$(IR_SCOPE) \
	TREND_OUT=$@.part TREND_TREE=$(TREND_TREE) TREND_MACRO_LIBS="$(MACRO_POWER_LIBS)" TREND_MACRO_MW="$(ir_macro_mw)" \
		$(OPENROAD) scripts/report_power_trend.tcl >$(TREND_DIR)/power.log 2>&1 || { tail -5 $(TREND_DIR)/power.log; exit 1; }
	grep "^power trend" $(TREND_DIR)/power.log
	mv $@.part $@

power-trend: $(TREND_DIR)/instances.tsv

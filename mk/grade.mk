# release 2.0: the 1.2 GHz speed grade of release 1.1's function, laid out again from synthesis in a build folder
# of its own, with the release 1.x outline, bump view and pins
GRADE = 1200
GRADE_DIR = $(BUILD)/g$(GRADE)
GRADE_DESIGN = $(GRADE_DIR)/design.json
GRADE_PERIOD_NS = 0.833
GRADE_SDC_FUNC = constraints/cavally_egr_$(GRADE)_func.sdc
GRADE_SDC_SHIFT = constraints/cavally_egr_$(GRADE)_shift.sdc
GRADE_SIGNOFF_CONFIG = signoff/cavally_egr_$(GRADE).toml
GRADE_LIMITS = signoff/cavally_egr_$(GRADE).limits.toml
GRADE_SETTINGS_DIR = flow/settings_$(GRADE)
GRADE_FLOW_DIR = $(GRADE_DIR)/flow
GRADE_SYNTH_NETLIST = $(GRADE_DIR)/synth/$(TOP).v
GRADE_PLACED_DEF = $(GRADE_FLOW_DIR)/5_place.def
GRADE_FINAL_DEF = $(GRADE_FLOW_DIR)/final.def
export GRADE_DESIGN

# The grade's settings over the release's, by stage; a stage reads those of the stages before it too.
GRADE_SETTINGS = FLOW_SETTINGS_FLOORPLAN="$(wildcard $(GRADE_SETTINGS_DIR)/floorplan.tcl)" \
	FLOW_SETTINGS_PLACE="$(wildcard $(GRADE_SETTINGS_DIR)/floorplan.tcl $(GRADE_SETTINGS_DIR)/place.tcl)" \
	FLOW_SETTINGS_CTS="$(wildcard $(GRADE_SETTINGS_DIR)/floorplan.tcl $(GRADE_SETTINGS_DIR)/place.tcl $(GRADE_SETTINGS_DIR)/cts.tcl)" \
	FLOW_SETTINGS_ROUTE="$(wildcard $(GRADE_SETTINGS_DIR)/floorplan.tcl $(GRADE_SETTINGS_DIR)/place.tcl $(GRADE_SETTINGS_DIR)/cts.tcl $(GRADE_SETTINGS_DIR)/route.tcl)"

# everything that the release's rules need to make and judge the grade instead, at the thread count that its
# layout was closed at, since results differ with the count
GRADE_THREADS = 4
GRADE_VARS = THREADS=$(GRADE_THREADS) SYNTH_DIR=$(GRADE_DIR)/synth RTL_LIST=$(ECO_RTL_LIST) SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) \
	FLOW_DIR=$(GRADE_FLOW_DIR) CHECK_DIR=$(GRADE_DIR)/checks VIEW_DIR=$(GRADE_DIR)/views IR_DIR=$(GRADE_DIR)/ir \
	TIMING_DIR=$(GRADE_DIR)/timing TIMING_EXCERPT=runs/timing_excerpt_$(GRADE).txt \
	SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) BENCH_LIST=$(ECO_BENCH_LIST) BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) \
	IR_LIMITS=$(GRADE_LIMITS) DOC_PICTURE=doc/images/layout_$(GRADE).png CHECK_CORE_PERIOD_PS=833 FLOW_FLOORPLAN_INPUTS=flow/pins/cavally_egr.pins $(GRADE_SETTINGS)

# the design description: release 1.1's, with the grade's core clock, so that the bench runs at 833 ps
define GRADE_DESIGN_REWRITE
import json, sys
source, target, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(source) as handle:
    design = json.load(handle)
for clock in design["clocks"]:
    if clock["port"] == "core_clk":
        clock["period_ns"] = clock["target_ns"] = period
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export GRADE_DESIGN_REWRITE

$(GRADE_DESIGN): $(ECO_DESIGN) mk/grade.mk
	mkdir -p $(@D)
	python3 -c "$$GRADE_DESIGN_REWRITE" $(ECO_DESIGN) $@ $(GRADE_PERIOD_NS)

.PHONY: grade-source grade-front grade-signoff grade-checks grade-ci-place

grade-source: eco-source $(GRADE_DESIGN)

# any target of the release's rules, made for the grade: make grade-synth, grade-place, grade-final, grade-check-vt
grade-%: grade-source
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

# the grade's sources alone, as CI judges them
grade-front: grade-source $(MACRO_POWER_LIBS)
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/grade_front --only lock,design,bench

# sign-off of the grade and the own checks on its layout, the clock-path slew limit required, and its pins and
# outline against release 1.1's
GRADE_CHECKS = $(LAYOUT_CHECKS) check-pins timing-report
GRADE_CHECK_VARS = REQUIRE_CLOCK_SLEW_LIMIT=1 PINS_REFERENCE_DEF=$(ECO_FINAL_DEF) PINS_REFERENCE_LEF=$(ECO_DIR)/views/$(TOP).lef

grade-signoff: grade-source
	$(MAKE) --no-print-directory signoff-run $(GRADE_VARS)

grade-checks: grade-source eco-layout
	status=0; \
	for check in $(GRADE_CHECKS); do \
		$(MAKE) --no-print-directory $$check $(GRADE_VARS) $(GRADE_CHECK_VARS) || { echo "FAILED: grade $$check"; status=1; }; \
	done; \
	exit $$status

# CI: the grade placed, and its pins against the placed release 1.0 layout, whose pins release 1.1 keeps
grade-ci-place: grade-source
	$(MAKE) --no-print-directory ci-place $(GRADE_VARS)

grade-ci-pins: grade-source
	$(MAKE) --no-print-directory check-pins $(GRADE_VARS) PINS_DEF=$(GRADE_PLACED_DEF) PINS_REFERENCE_DEF=$(PLACED_DEF) \
		PINS_LEF_CHECK=0

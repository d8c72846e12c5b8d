SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP = cavally_egr
BUILD ?= build
THREADS ?= 4
SYNTH_THREADS ?= 8

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export FLOW_HOME PLATFORM_DIR

# libraries, every Vt at one corner: $(call cell_libs,SS)
VT_LIST = LVT RVT SLVT
cell_libs = $(foreach vt,$(VT_LIST),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS = $(call cell_libs,SS)
TT_LIBS = $(call cell_libs,TT)
FF_LIBS = $(call cell_libs,FF)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS = fakeregfile_128x64 fakeram7_64x256 fakeram_32x46 fakeregfile_64x64
MACRO_LIBS = $(MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LEFS = $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
MACRO_MODELS = $(MACROS:%=rtl/models/%.sv)
KIT_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
KIT_SEQ_MODEL = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
export TECH_LEF CELL_LEFS MACRO_LEFS SS_LIBS TT_LIBS FF_LIBS MACRO_LIBS

# flops without a scan twin, the scan flops themselves, latches, and the small cells that crowd pin access
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* SDF* ICGx*DC*
export DONT_USE_CELLS

# sources
RTL_LIST = rtl/files.f
RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(RTL_LIST) 2>/dev/null)
SDC_FUNC = constraints/cavally_egr_func.sdc
SDC_SHIFT = constraints/cavally_egr_shift.sdc
SIGNOFF_CONFIG = signoff/cavally_egr.toml
export SDC_FUNC SDC_SHIFT

# results
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
FLOW_DIR ?= $(BUILD)/flow
CHECK_DIR = $(BUILD)/checks
VIEW_DIR = $(BUILD)/views
export SYNTH_NETLIST FLOW_DIR

# layout results that the flow's make include names
PLACED_DEF ?= $(FLOW_DIR)/3_place.def
PLACED_NETLIST ?= $(FLOW_DIR)/3_place.v
FINAL_DEF ?= $(FLOW_DIR)/final.def
FINAL_NETLIST ?= $(FLOW_DIR)/final.v
FINAL_GDS ?= $(FLOW_DIR)/final.gds
SCAN_NETLIST ?= $(FINAL_NETLIST)
CELL_MODELS = $(BUILD)/cells/asap7_cells.v

# targets that the sign-off command does not measure
SLVT_LIMIT_PCT = 35
START_UTILIZATION_PCT = 54
UTILIZATION_LIMIT_PCT = 75
# A layout whose slot fixes the die is held to its plan's starting utilization instead, and the check reports the
# requirement's beside it.
UTILIZATION_TARGET_PCT ?= $(START_UTILIZATION_PCT)
UTILIZATION_REQUIRED_PCT ?=
utilization_required_env = $(if $(UTILIZATION_REQUIRED_PCT), REQUIRED_PCT=$(UTILIZATION_REQUIRED_PCT))
CLOCK_SKEW_LIMIT_PCT = 5
CLOCK_LATENCY_LIMIT_PCT = 50
MACRO_CLOCK_OFFSET_LIMIT_PCT = 10
# a layout whose constraints must limit the clock-path slew, which the check then holds at every pin of the tree
REQUIRE_CLOCK_SLEW_LIMIT ?= 0
# the spare list of a layout with spare cells, whose flops the clock and scan checks leave out
SPARE_LIST ?=

# sign-off command with a pinned core count; SIGNOFF_OUT moves its reports from build/signoff
SIGNOFF_OUT ?=
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D build=$(BUILD) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT))

# macro views for sign-off without the kit's placeholder power, since the specification's figures are added per instance
MACRO_POWER_LIBS = $(MACROS:%=$(BUILD)/macro_lib/%.lib)

STAMP = scripts/content_stamp.sh

# A layout stage waits on a stamp of its inputs' content and the thread count, which is renewed only when
# these change, so that a checkout's or a copy's new file dates redo nothing.
# $(call stage_stamp,STAMP,INPUTS)
define stage_stamp
$(1): $(2) FORCE
	@$$(STAMP) $$@ $(2) -- $$(THREADS)
endef

OPENROAD ?= openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: all rtl-lint synth equiv-synth equiv-place early bench model signoff signoff-run signoff-release ci views \
	check-vt check-vt-synth check-utilization check-clocks check-scan check-xprop check-placed check-floorplan clean FORCE
FORCE:

all: synth

include tools/tools.mk
include $(wildcard mk/*.mk)

rtl-lint: $(LINT_CELLS)
	$(LINT) $(RTL_FILES)

# synthesis, redone when the RTL, constraints or settings change in content
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ $(RTL_LIST) $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl -- $(SS_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS)

# equivalence, in the release's own check folder, so that releases checked side by side share no folder and no
# release takes another's pass for its own
EQUIV_DIR = $(CHECK_DIR)/equiv

equiv-synth: $(EQUIV_DIR)/synth/pass

$(EQUIV_DIR)/synth/pass: $(SYNTH_NETLIST)
	rm -f $@
	$(call equivalence,$(EQUIV_DIR)/synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,0)
	touch $@

equiv-place: $(EQUIV_DIR)/place/pass

$(EQUIV_DIR)/place/pass: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	rm -f $@
	$(call equivalence,$(EQUIV_DIR)/place,$(PLACED_NETLIST),$(SYNTH_DIR)/stages,1)
	touch $@

# constraints and taps on the placed layout
$(BUILD)/macro_lib/%.lib: $(LIB_DIR)/%.lib scripts/macro_power_view.py
	mkdir -p $(@D)
	python3 scripts/macro_power_view.py $< $@

early: $(PLACED_DEF) $(MACRO_POWER_LIBS)
	$(SIGNOFF) --early $(PLACED_DEF)

# own checks
check-vt: $(FINAL_DEF)
	tclsh scripts/check_vt_mix.tcl $(FINAL_DEF) $(SLVT_LIMIT_PCT)

check-vt-synth: $(SYNTH_NETLIST)
	tclsh scripts/check_vt_mix.tcl $(SYNTH_NETLIST) $(SLVT_LIMIT_PCT)

# utilization of the scan netlist at the floorplan, of the placed layout and, once routed, of the final one
SCAN_DEF ?= $(FLOW_DIR)/2_scan.def
UTILIZATION_STAGES = floorplan=$(SCAN_DEF) placed=$(PLACED_DEF) $(if $(UTILIZATION_FINAL),final=$(FINAL_DEF))

check-utilization: $(SCAN_DEF) $(PLACED_DEF) $(if $(UTILIZATION_FINAL),$(FINAL_DEF))
	for stage in $(UTILIZATION_STAGES); do \
		CHECK_STAGE=$${stage%%=*} CHECK_DEF=$${stage#*=} TARGET_PCT=$(UTILIZATION_TARGET_PCT) TOLERANCE_PCT=1$(utilization_required_env) \
			LIMIT_PCT=$(UTILIZATION_LIMIT_PCT) $(OPENROAD) scripts/check_utilization.tcl | grep -E "utilization" || exit 1; \
	done

check-utilization-final:
	$(MAKE) --no-print-directory check-utilization UTILIZATION_FINAL=1

check-placed: $(PLACED_DEF)
	FLOW_ROOT=$(CURDIR) CHECK_DEF=$(PLACED_DEF) $(OPENROAD) scripts/check_placed.tcl

# skew, insertion delay and slew of every clock, at every corner and mode, on the routed layout, and the leaf of
# each flop named in CLOCK_REPORT_FLOPS
CLOCK_REPORT_FLOPS ?=
check-clocks: $(FINAL_DEF) $(VIEW_DIR)/$(TOP).spef $(SPARE_LIST)
	for corner in SS TT FF; do \
		for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
			CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(VIEW_DIR)/$(TOP).spef CHECK_CORNER=$$corner CHECK_SDC=$$sdc \
			SKEW_LIMIT_PCT=$(CLOCK_SKEW_LIMIT_PCT) LATENCY_LIMIT_PCT=$(CLOCK_LATENCY_LIMIT_PCT) \
			MACRO_OFFSET_LIMIT_PCT=$(MACRO_CLOCK_OFFSET_LIMIT_PCT) REQUIRE_CLOCK_SLEW_LIMIT=$(REQUIRE_CLOCK_SLEW_LIMIT) \
			SPARE_LIST=$(SPARE_LIST) CLOCK_REPORT_FLOPS='$(CLOCK_REPORT_FLOPS)' \
			$(OPENROAD) scripts/check_clock_tree.tcl | grep -E "^(core|fabric)_clk|check_clock_tree" || exit 1; \
		done; \
	done

check-scan: $(CHECK_DIR)/scan/pass

XPROP_NETLIST_synth = $(SYNTH_NETLIST)
XPROP_NETLIST_final = $(FINAL_NETLIST)
$(CHECK_DIR)/xprop/synth.pass: $(SYNTH_NETLIST)
$(CHECK_DIR)/xprop/final.pass: $(FINAL_NETLIST)
check-xprop: $(CHECK_DIR)/xprop/synth.pass $(CHECK_DIR)/xprop/final.pass

# gate models of every Vt for simulation, made at run time from the kit's
$(CELL_MODELS): scripts/cell_models.py
	mkdir -p $(@D)
	python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

# hand-off views of the routed layout in VIEW_DEF; the kit has one set of RC rules, so the slow corner's
# functional run writes the parasitics, and every timing view is written on them
VIEW_DEF ?= $(FINAL_DEF)
VIEW_GDS ?= $(FINAL_GDS)
VIEW_CORNERS = SS TT FF
write_view = VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_DEF=$(VIEW_DEF) VIEW_DIR=$(VIEW_DIR) $(PNR) scripts/write_views.tcl \
	>$(VIEW_DIR).$(2)_$(1).log 2>&1 || { tail -20 $(VIEW_DIR).$(2)_$(1).log; exit 1; }

$(VIEW_DIR)/$(TOP).spef: $(VIEW_DEF) scripts/write_views.tcl
	mkdir -p $(VIEW_DIR)
	$(call write_view,SS,func)

views: $(VIEW_GDS) $(VIEW_DIR)/$(TOP).spef
	cp $(VIEW_GDS) $(VIEW_DIR)/$(TOP).gds
	cp $(SDC_FUNC) $(VIEW_DIR)/$(TOP)_func.sdc
	cp $(SDC_SHIFT) $(VIEW_DIR)/$(TOP)_shift.sdc
	for corner in $(filter-out SS,$(VIEW_CORNERS)); do \
		$(call write_view,$$corner,func); \
	done
	for corner in $(VIEW_CORNERS); do \
		$(call write_view,$$corner,shift); \
	done
	ls -l $(VIEW_DIR)

# sign-off: every result from a clean checkout to GDS, then the command, the own checks, the hand-off
# views and their read-back, and the drop report at 1.25 times peak; then the same for release 1.1, the
# change on the release 1.0 layout, for release 2.0, the 1.2 GHz speed grade, for release 2.1, the grade
# with clock gates, for release 2.2, release 2.1 with spare cells, for release 2.3, the change in release 2.2's
# metal layers, and for release 3.0, release 2.3's function in the next die's slot
LAYOUT_CHECKS = check-vt check-utilization-final check-placed check-clocks check-scan check-xprop check-floorplan \
	views check-views ir-report

# The releases' chains run side by side, four at a time at their own thread counts: 1.0 then 1.1, 2.0, 2.1
# then 2.2 and 2.3, and 3.0. The later releases' pin checks read release 1.1's layout and views, so their checks wait for it.
# Files that every chain reads are made first, so that no two chains write one file: release 3.0's sign-off holds its pin
# order to release 2.3's layout, which is laid out before the chains start.
SIGNOFF_JOBS = signoff-1.0 signoff-1.1 signoff-2.0 signoff-2.1 signoff-2.2 signoff-2.3 signoff-3.0
SIGNOFF_STATUS = $(BUILD)/signoff_status

signoff:
	rm -rf $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory $(MACRO_POWER_LIBS) $(CELL_MODELS) eco-source grade-source low-power-source share-off-source
	$(MAKE) --no-print-directory share-off-layout
	$(MAKE) --no-print-directory -j 4 --output-sync=recurse $(SIGNOFF_JOBS)
	test ! -d $(SIGNOFF_STATUS) || { cat $(SIGNOFF_STATUS)/*; exit 1; }

# $(call signoff_step,TARGET): a failed step is written down and the chain goes on; each step runs its own
# rules one at a time, as they were written to run
signoff_step = $(MAKE) -j 1 --no-print-directory $(1) || { mkdir -p $(SIGNOFF_STATUS); echo "FAILED: $(1)" | tee $(SIGNOFF_STATUS)/$(1); }

.PHONY: $(SIGNOFF_JOBS) signoff-2.0-layout signoff-2.1-layout signoff-2.2-layout signoff-2.3-layout signoff-3.0-layout
signoff-1.0:
	$(call signoff_step,signoff-release)

signoff-1.1: signoff-1.0
	$(call signoff_step,eco-signoff)
	$(call signoff_step,eco-checks)

signoff-2.0-layout:
	$(call signoff_step,grade-signoff)

signoff-2.0: signoff-2.0-layout signoff-1.1
	$(call signoff_step,grade-checks)

signoff-2.1-layout:
	$(call signoff_step,low-power-signoff)

signoff-2.1: signoff-2.1-layout signoff-1.1
	$(call signoff_step,low-power-checks)

signoff-2.2-layout: signoff-2.1-layout
	$(call signoff_step,spares-signoff)

signoff-2.2: signoff-2.2-layout signoff-1.1
	$(call signoff_step,spares-checks)

signoff-2.3-layout: signoff-2.2-layout
	$(call signoff_step,share-off-signoff)

signoff-2.3: signoff-2.3-layout signoff-2.2
	$(call signoff_step,share-off-checks)

signoff-3.0-layout:
	$(call signoff_step,compact-signoff)

signoff-3.0: signoff-3.0-layout
	$(call signoff_step,compact-checks)

signoff-run: $(FINAL_GDS) $(FINAL_DEF) $(SYNTH_NETLIST) $(MACRO_POWER_LIBS)
	$(SIGNOFF)

signoff-release:
	status=0; \
	$(MAKE) signoff-run || status=1; \
	for check in $(LAYOUT_CHECKS); do \
		$(MAKE) $$check || { echo "FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

# what CI runs on every landing, for release 1.0, the release 1.1 sources, the speed grade and releases 2.1 and 2.2; steps on a
# placed layout are counted failed, not retried, once its placement fails. Coverage and mutants run on release 3.0's
# sources, the shipped design (compact-front), and release 1.0's sources get lock, design and bench.
CI_STEPS = ci-front eco-front eco-bench-on-1.0 lane-test-mutant synth check-vt-synth equiv-synth
CI_PLACED_STEPS = equiv-place early check-floorplan check-placed check-utilization ci-scan ci-scan-spare-selftest ci-xprop \
	ci-pins-selftest
CI_GRADE_STEPS = grade-front grade-synth grade-check-vt-synth grade-equiv-synth
CI_GRADE_PLACED_STEPS = grade-equiv-place grade-early grade-check-floorplan grade-check-utilization grade-ci-pins
CI_LOW_POWER_STEPS = low-power-front spares-front low-power-prove-rtl low-power-synth low-power-check-vt-synth \
	low-power-equiv-synth
CI_LOW_POWER_PLACED_STEPS = low-power-equiv-place low-power-early low-power-check-floorplan low-power-check-utilization \
	low-power-ci-pins

# $(call ci_group,STEPS,PLACEMENT,PLACED STEPS)
define ci_group
	for step in $(1); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "=== $(2)"; \
	if $(MAKE) --no-print-directory $(2); then passed=$$((passed + 1)); placed=1; \
	else failed=$$((failed + 1)); placed=0; echo "FAILED: $(2)"; fi; \
	for step in $(3); do \
		echo "=== $$step"; \
		if [ $$placed = 0 ]; then failed=$$((failed + 1)); echo "FAILED: $$step (no placed layout)"; \
		elif $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done
endef

# Release 2.3's steps read only its patched sources, so they run beside the others, after the sources and
# libraries that both read are made. Release 3.0's steps read the same sources, with a synthesis and layout of
# their own, and run beside them too. The grade's steps and release 2.1's compare their pins with release 1.0's
# placed layout, so they start once release 1.0's steps are done, side by side: every release checks in folders of
# its own.
CI_SHARE_OFF_STEPS = share-off-front share-off-model share-off-bench-on-2.2
CI_COMPACT_STEPS = compact-front compact-synth compact-check-vt-synth compact-equiv-synth
CI_COMPACT_PLACED_STEPS = compact-equiv-place compact-early compact-ci-check-floorplan compact-ci-check-utilization

# $(call ci_counts,BRANCH): adds the counts that the branch's log ends with, or one failure without them
define ci_counts
	cat $(BUILD)/$(1).log; \
	counts=$$(grep -E "^$(1): [0-9]+ passed, [0-9]+ failed$$" $(BUILD)/$(1).log) \
		|| { counts="$(1): 0 passed, 1 failed"; echo "FAILED: $(1) ended without its counts"; }; \
	set -- $$counts; passed=$$((passed + $$2)); failed=$$((failed + $$4))
endef

ci:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory $(MACRO_POWER_LIBS) $(CELL_MODELS) eco-source low-power-source share-off-source \
		>$(BUILD)/ci_sources.log 2>&1 || { cat $(BUILD)/ci_sources.log; echo "0 passed, 1 failed"; exit 1; }
	@passed=0; failed=0; \
	$(MAKE) --no-print-directory ci-share-off >$(BUILD)/ci-share-off.log 2>&1 & share_off=$$!; \
	$(MAKE) --no-print-directory ci-compact >$(BUILD)/ci-compact.log 2>&1 & compact=$$!; \
	$(call ci_group,$(CI_STEPS),ci-place,$(CI_PLACED_STEPS)); \
	$(MAKE) --no-print-directory ci-grade >$(BUILD)/ci-grade.log 2>&1 & grade=$$!; \
	$(call ci_group,$(CI_LOW_POWER_STEPS),low-power-ci-place,$(CI_LOW_POWER_PLACED_STEPS)); \
	wait $$grade; \
	$(call ci_counts,ci-grade); \
	wait $$share_off; \
	$(call ci_counts,ci-share-off); \
	wait $$compact; \
	$(call ci_counts,ci-compact); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci-share-off ci-grade
ci-share-off:
	@passed=0; failed=0; \
	for step in $(CI_SHARE_OFF_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "ci-share-off: $$passed passed, $$failed failed"

# release 2.0: the grade's sources, synthesis and equivalence, its placement, early sign-off and checks
ci-grade:
	@passed=0; failed=0; \
	$(call ci_group,$(CI_GRADE_STEPS),grade-ci-place,$(CI_GRADE_PLACED_STEPS)); \
	echo "ci-grade: $$passed passed, $$failed failed"

# release 3.0: its sources, synthesis and equivalence, its layout through placement with the early sign-off,
# and the floorplan and utilization checks on that placement
.PHONY: ci-compact
ci-compact:
	@passed=0; failed=0; \
	$(call ci_group,$(CI_COMPACT_STEPS),compact-ci-place,$(CI_COMPACT_PLACED_STEPS)); \
	echo "ci-compact: $$passed passed, $$failed failed"

.PHONY: ci-front ci-place ci-scan ci-scan-spare-selftest ci-xprop ci-pins-selftest
ci-front: $(MACRO_POWER_LIBS)
	$(SIGNOFF) --only lock,design,bench

ci-place: $(PLACED_DEF) $(PLACED_NETLIST)

# the stitched chains and the reset of the placed netlist
ci-scan: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory $(CHECK_DIR)/placed/scan/pass SCAN_NETLIST=$(PLACED_NETLIST) CHECK_DIR=$(CHECK_DIR)/placed

# the scan check failing on a flop taken out of its chain, listed as a spare or not, on the placed netlist
ci-scan-spare-selftest: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory check-scan-spare-selftest SCAN_NETLIST=$(PLACED_NETLIST) \
		SPARE_FLOP_SELFTEST_DIR=$(CHECK_DIR)/placed/spare_selftests

# the pin comparison failing on a moved pin and a wider die, with the placed layout as reference
ci-pins-selftest: $(PLACED_DEF)
	$(MAKE) --no-print-directory check-pins-selftest PINS_REFERENCE_DEF=$(PLACED_DEF)

XPROP_NETLIST_placed = $(PLACED_NETLIST)
$(CHECK_DIR)/xprop/placed.pass: $(PLACED_NETLIST)
ci-xprop: $(CHECK_DIR)/xprop/placed.pass

# the README's picture of the routed layout, at 0.22 um a pixel
.PHONY: doc-picture
DOC_PICTURE ?= doc/images/layout.png

doc-picture: $(FINAL_DEF) flow/picture.tcl
	mkdir -p doc/images
	FLOW_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(DOC_PICTURE) \
		PICTURE_RESOLUTION=0.22 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

clean:
	rm -rf $(SYNTH_DIR) $(CHECK_DIR) $(VIEW_DIR)

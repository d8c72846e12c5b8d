# own checks of release 3.0 on the compact layout, with its own outline, slot and starting utilization
COMPACT_SLOT_WIDTH_UM = 186
COMPACT_SLOT_HEIGHT_UM = 93
COMPACT_START_UTILIZATION_PCT = 62.2
COMPACT_CHECK_VARS = REQUIRE_CLOCK_SLEW_LIMIT=1 FLOORPLAN_CHECK_SETTINGS="$(call compact_settings,floorplan)" \
	SLOT_WIDTH_UM=$(COMPACT_SLOT_WIDTH_UM) SLOT_HEIGHT_UM=$(COMPACT_SLOT_HEIGHT_UM) \
	UTILIZATION_TARGET_PCT=$(COMPACT_START_UTILIZATION_PCT) UTILIZATION_REQUIRED_PCT=$(START_UTILIZATION_PCT)

# The layout's files are held as they stand, so that no check starts a layout run in the folder that the
# layout's own rules write.
COMPACT_CHECK_KEEP = $(foreach kept,$(COMPACT_SYNTH_NETLIST) $(COMPACT_FLOW_DIR)/2_scan.def $(COMPACT_PLACED_DEF) \
	$(COMPACT_FLOW_DIR)/5_place.v $(COMPACT_FINAL_DEF) $(COMPACT_FLOW_DIR)/final.v $(COMPACT_FLOW_DIR)/final.gds,-o $(kept))
compact_check = $(MAKE) --no-print-directory $(COMPACT_CHECK_KEEP) $(COMPACT_VARS) $(COMPACT_CHECK_VARS) $(1)

# The spare checks come first, by their own rules, because they write the spare list that the scan, clock and
# floorplan checks of the routed layout read. The placed layout has no spares yet, so every scan flop must be in a
# chain there. check-utilization with UTILIZATION_FINAL=1 is check-utilization-final with the layout held.
# Release 3.0 has a block view of its own, so the pin check against release 1.1 is left out. The floorplan check's
# pin sides and the sign-off's pin order against release 2.3 stand in its place.
COMPACT_LAYOUT_CHECKS = check-vt check-utilization check-placed check-scan check-xprop views check-views ir-report \
	timing-report

.PHONY: compact-layout-checks compact-checks-selftest
compact-layout-checks: compact-source
	status=0; \
	for check in $(COMPACT_SPARE_CHECKS); do \
		$(MAKE) --no-print-directory compact-$$check || { echo "FAILED: compact $$check"; status=1; }; \
	done; \
	$(call compact_check,check-floorplan) SPARE_LIST= || { echo "FAILED: compact check-floorplan (placed)"; status=1; }; \
	$(call compact_check,check-floorplan) PLACED_DEF=$(COMPACT_FINAL_DEF) \
		|| { echo "FAILED: compact check-floorplan (final)"; status=1; }; \
	for check in $(filter-out $(COMPACT_SPARE_CHECKS),$(COMPACT_LAYOUT_CHECKS)); do \
		$(call compact_check,$$check) UTILIZATION_FINAL=1 || { echo "FAILED: compact $$check"; status=1; }; \
	done; \
	exit $$status

# The floorplan check must fail on copies of the placed layout whose die is one site wider than the slot, one row
# taller, or one site off the origin, each read with settings whose outline is that die, so that the slot rule and
# not the outline rule catches the first two; the utilization check with the requirement's 54% as target; and the
# drop report on release 1.x's bump view and on the compact view less one bump. The unchanged cases must pass.
COMPACT_CHECKS_SELFTEST_DIR = $(COMPACT_DIR)/checks/selftest
COMPACT_SITE_UM = 0.054
COMPACT_ROW_UM = 0.27

# $(call compact_die,NAME,EDIT): a copy of the placed layout with the awk statement EDIT applied to its DIEAREA
# fields x0 ($$3), y0 ($$4), x1 ($$7) and y1 ($$8), in database units of u a micron, and settings with its outline
compact_die = awk '/^UNITS DISTANCE MICRONS/ {u = $$4} /^DIEAREA/ && !seen++ {$(2)} {print}' $(COMPACT_PLACED_DEF) \
		>$(COMPACT_CHECKS_SELFTEST_DIR)/$(1).def; \
	awk '/^UNITS DISTANCE MICRONS/ {u = $$4} /^DIEAREA/ {printf "set outline_width %.3f\nset outline_height %.3f\n", \
		($$7 - $$3) / u, ($$8 - $$4) / u; exit}' $(COMPACT_CHECKS_SELFTEST_DIR)/$(1).def >$(COMPACT_CHECKS_SELFTEST_DIR)/$(1).tcl; \
	grep -m1 "^DIEAREA" $(COMPACT_CHECKS_SELFTEST_DIR)/$(1).def | sed 's/^/$(1): /'; \
	! cmp -s $(COMPACT_CHECKS_SELFTEST_DIR)/$(1).def $(COMPACT_PLACED_DEF) || { echo "$(1): the die did not change"; exit 1; }

# $(call compact_case,NAME,OUTCOME,PATTERN,ARGUMENTS[,SECOND PATTERN]): make ARGUMENTS on release 3.0, which must
# pass or fail as OUTCOME says and print a line that matches PATTERN, and one that matches SECOND PATTERN if given
compact_case = log=$(COMPACT_CHECKS_SELFTEST_DIR)/$(1).log; \
	$(call compact_check,$(4)) >$$log 2>&1; \
	code=$$?; \
	echo "$(1): exit $$code"; \
	grep -E '$(3)$(if $(5),|$(5))' $$log | head -3 | sed 's/^/  /'; \
	if [ $$code $(if $(filter pass,$(2)),-ne,-eq) 0 ] || ! grep -qE '$(3)' $$log $(if $(5),|| ! grep -qE '$(5)' $$log); then \
		echo "compact-checks-selftest: $(1) should $(2) and print '$(3)'$(if $(5), and '$(5)')"; \
		status=1; \
	fi

compact-checks-selftest: compact-source
	rm -rf $(COMPACT_CHECKS_SELFTEST_DIR)
	mkdir -p $(COMPACT_CHECKS_SELFTEST_DIR)/ir_other_die $(COMPACT_CHECKS_SELFTEST_DIR)/ir_missing_bump
	cp $(COMPACT_PLACED_DEF) $(COMPACT_CHECKS_SELFTEST_DIR)/as_built.def
	$(call compact_die,wide,$$7 = int(($(COMPACT_SLOT_WIDTH_UM) + $(COMPACT_SITE_UM)) * u + 0.5))
	$(call compact_die,tall,$$8 = int(($(COMPACT_SLOT_HEIGHT_UM) + $(COMPACT_ROW_UM)) * u + 0.5))
	$(call compact_die,off_origin,$$3 += int($(COMPACT_SITE_UM) * u + 0.5); $$7 += int($(COMPACT_SITE_UM) * u + 0.5))
	$(call compact_check,$(COMPACT_DIR)/ir/window.saif)
	for case in other_die missing_bump; do \
		cp $(COMPACT_DIR)/ir/window.txt $(COMPACT_DIR)/ir/window.saif $(COMPACT_CHECKS_SELFTEST_DIR)/ir_$$case/ || exit 1; \
	done
	awk '!/^V(DD|SS) / || ++bumps > 1' $(COMPACT_BUMP_VIEW) >$(COMPACT_CHECKS_SELFTEST_DIR)/missing_bump.bumps
	status=0; \
	$(call compact_case,floorplan_as_built,pass,^check_floorplan: PASS,check-floorplan SPARE_LIST= \
		PLACED_DEF=$(COMPACT_CHECKS_SELFTEST_DIR)/as_built.def); \
	$(call compact_case,floorplan_wide,fail,^FAIL slot: die 186\.054 x ,check-floorplan SPARE_LIST= \
		PLACED_DEF=$(COMPACT_CHECKS_SELFTEST_DIR)/wide.def \
		FLOORPLAN_CHECK_SETTINGS="$(call compact_settings,floorplan) $(COMPACT_CHECKS_SELFTEST_DIR)/wide.tcl",^PASS outline); \
	$(call compact_case,floorplan_tall,fail,^FAIL slot: die [0-9.]+ x 93\.270 um,check-floorplan SPARE_LIST= \
		PLACED_DEF=$(COMPACT_CHECKS_SELFTEST_DIR)/tall.def \
		FLOORPLAN_CHECK_SETTINGS="$(call compact_settings,floorplan) $(COMPACT_CHECKS_SELFTEST_DIR)/tall.tcl",^PASS outline); \
	$(call compact_case,floorplan_off_origin,fail,^FAIL slot: die [0-9.]+ x [0-9.]+ um from .0\.054,check-floorplan \
		SPARE_LIST= PLACED_DEF=$(COMPACT_CHECKS_SELFTEST_DIR)/off_origin.def \
		FLOORPLAN_CHECK_SETTINGS="$(call compact_settings,floorplan) $(COMPACT_CHECKS_SELFTEST_DIR)/off_origin.tcl"); \
	$(call compact_case,utilization_as_built,pass,^start utilization [0-9.]+% .plan $(COMPACT_START_UTILIZATION_PCT)% within 1,check-utilization); \
	$(call compact_case,utilization_requirement,fail,^floorplan .* .plan $(START_UTILIZATION_PCT)% within 1.$$,check-utilization \
		UTILIZATION_TARGET_PCT=$(START_UTILIZATION_PCT)); \
	$(call compact_case,ir_as_built,pass,^IR VDD PASS,ir-report); \
	$(call compact_case,ir_other_die,fail,bump view \S+ was made for a die of 198\.180 x 99\.090 um,ir-report \
		-o $(COMPACT_CHECKS_SELFTEST_DIR)/ir_other_die/window.saif IR_DIR=$(COMPACT_CHECKS_SELFTEST_DIR)/ir_other_die \
		BUMP_VIEW=flow/bumps/cavally_egr.bumps); \
	$(call compact_case,ir_missing_bump,fail,bump view \S+ holds 7 bumps,ir-report \
		-o $(COMPACT_CHECKS_SELFTEST_DIR)/ir_missing_bump/window.saif IR_DIR=$(COMPACT_CHECKS_SELFTEST_DIR)/ir_missing_bump \
		BUMP_VIEW=$(COMPACT_CHECKS_SELFTEST_DIR)/missing_bump.bumps); \
	[ $$status = 0 ] && echo "compact-checks-selftest: PASS" || echo "compact-checks-selftest: FAIL"; \
	exit $$status

# every own check of release 3.0 on its layout, then the self-tests of its new rules and of its spare check
.PHONY: compact-checks compact-ci-check-floorplan compact-ci-check-utilization
compact-checks: compact-source
	status=0; \
	for target in compact-layout-checks compact-checks-selftest compact-check-spares-selftest; do \
		$(MAKE) --no-print-directory $$target || { echo "FAILED: $$target"; status=1; }; \
	done; \
	exit $$status

# CI: the floorplan and the starting and placed utilization on the placed layout, which has no spares yet
compact-ci-check-floorplan: compact-source
	$(MAKE) --no-print-directory check-floorplan $(COMPACT_VARS) $(COMPACT_CHECK_VARS) SPARE_LIST=

compact-ci-check-utilization: compact-source
	$(MAKE) --no-print-directory check-utilization $(COMPACT_VARS) $(COMPACT_CHECK_VARS)

# outline, pins and block view of a layout against release 1.1's, so that a new layout keeps its chip slot
PINS_REFERENCE_DEF ?= $(BUILD)/eco/flow/final.def
PINS_DEF ?= $(FINAL_DEF)
PINS_REFERENCE_LEF ?= $(BUILD)/eco/views/$(TOP).lef
PINS_LEF ?= $(VIEW_DIR)/$(TOP).lef
PINS_LEF_CHECK ?= 1
PINS_COMPARE = python3 scripts/compare_pins.py

# The layouts are not prerequisites, since making one here could start a layout run. A missing file fails the
# script instead. PINS_LEF_CHECK=0 leaves out the views, for a placed layout that has none yet.
.PHONY: check-pins check-pins-selftest
check-pins:
	$(PINS_COMPARE) --reference-def $(PINS_REFERENCE_DEF) --def $(PINS_DEF) \
		$(if $(filter 1,$(PINS_LEF_CHECK)),--reference-lef $(PINS_REFERENCE_LEF) --lef $(PINS_LEF))

# the reference against itself, and copies with one pin moved by a site width and with a wider die
PINS_SELFTEST_DIR = $(CHECK_DIR)/pins_selftest
PINS_SELFTEST_PIN ?= core_clk
PINS_SELFTEST_STEP_UM = 0.054

check-pins-selftest:
	rm -rf $(PINS_SELFTEST_DIR)
	mkdir -p $(PINS_SELFTEST_DIR)
	$(PINS_COMPARE) --def $(PINS_REFERENCE_DEF) --output $(PINS_SELFTEST_DIR)/moved_pin.def \
		--mutate pin:$(PINS_SELFTEST_PIN):$(PINS_SELFTEST_STEP_UM)
	$(PINS_COMPARE) --def $(PINS_REFERENCE_DEF) --output $(PINS_SELFTEST_DIR)/die_area.def \
		--mutate diearea:$(PINS_SELFTEST_STEP_UM)
	status=0; \
	for case in "same 0 compare_pins: PASS" "moved_pin 1 pin $(PINS_SELFTEST_PIN): location" "die_area 1 die area"; do \
		read -r name expected pattern <<<"$$case"; \
		layout=$(PINS_SELFTEST_DIR)/$$name.def; \
		[ $$name = same ] && layout=$(PINS_REFERENCE_DEF); \
		$(PINS_COMPARE) --reference-def $(PINS_REFERENCE_DEF) --def $$layout >$(PINS_SELFTEST_DIR)/$$name.log 2>&1; \
		code=$$?; \
		echo "$$name: exit $$code, $$(tail -1 $(PINS_SELFTEST_DIR)/$$name.log)"; \
		if [ $$code -ne $$expected ] || ! grep -qF "$$pattern" $(PINS_SELFTEST_DIR)/$$name.log; then \
			echo "check-pins-selftest: $$name should exit $$expected and report '$$pattern'"; \
			status=1; \
		fi; \
	done; \
	[ $$status = 0 ] && echo "check-pins-selftest: PASS" || echo "check-pins-selftest: FAIL"; \
	exit $$status

# static drop of two layouts compared around their worst points, from each drop report's outputs
DROP_BEFORE_DIR ?= $(BUILD)/eco
DROP_AFTER_DIR ?= $(BUILD)/g1200
DROP_BEFORE_LABEL ?= release 1.1
DROP_AFTER_LABEL ?= release 2.0
DROP_BEFORE_IR ?= $(DROP_BEFORE_DIR)/ir
DROP_AFTER_IR ?= $(DROP_AFTER_DIR)/ir
DROP_BEFORE_DEF ?= $(DROP_BEFORE_DIR)/flow/final.def
DROP_AFTER_DEF ?= $(DROP_AFTER_DIR)/flow/final.def
DROP_RADII ?= 5 10

# $(call drop_inputs,SIDE,IR FOLDER,DEF,POWER TABLE)
drop_inputs = --$(1)-power $(4) --$(1)-vdd $(2)/VDD_voltage.csv --$(1)-vss $(2)/VSS_voltage.csv --$(1)-def $(3)

DROP_COMPARE = python3 scripts/compare_drop.py --supply $(call ir_setting,ir_supply_voltage) --radius $(DROP_RADII)

.PHONY: drop-compare drop-compare-selftest

# The reports and layouts are read as they stand and are not prerequisites, so that a comparison never
# starts a layout or a drop report. A missing file fails the script.
drop-compare:
	$(DROP_COMPARE) --before-label "$(DROP_BEFORE_LABEL)" --after-label "$(DROP_AFTER_LABEL)" \
		$(call drop_inputs,before,$(DROP_BEFORE_IR),$(DROP_BEFORE_DEF),$(DROP_BEFORE_IR)/instance_power.tsv) \
		$(call drop_inputs,after,$(DROP_AFTER_IR),$(DROP_AFTER_DEF),$(DROP_AFTER_IR)/instance_power.tsv)

# a power table cut short in its third row, and a table that is not there
DROP_SELFTEST_DIR = $(BUILD)/drop_compare/selftest
DROP_SELFTEST_CASES = "cut_power tests/cases/drop_compare_cut_power.tsv drop_compare_cut_power.tsv:3: not understood" \
	"missing_power $(DROP_SELFTEST_DIR)/no_such_table.tsv no_such_table.tsv: missing file"

drop-compare-selftest:
	rm -rf $(DROP_SELFTEST_DIR)
	mkdir -p $(DROP_SELFTEST_DIR)
	status=0; \
	for case in $(DROP_SELFTEST_CASES); do \
		read -r name table pattern <<<"$$case"; \
		$(DROP_COMPARE) $(call drop_inputs,before,$(DROP_BEFORE_IR),$(DROP_BEFORE_DEF),$$table) \
			$(call drop_inputs,after,$(DROP_AFTER_IR),$(DROP_AFTER_DEF),$(DROP_AFTER_IR)/instance_power.tsv) \
			>$(DROP_SELFTEST_DIR)/$$name.log 2>&1; \
		code=$$?; \
		echo "$$name: exit $$code, $$(tail -1 $(DROP_SELFTEST_DIR)/$$name.log)"; \
		if [ $$code -ne 1 ] || ! grep -qF "$$pattern" $(DROP_SELFTEST_DIR)/$$name.log; then \
			echo "drop-compare-selftest: $$name should exit 1 and report '$$pattern'"; \
			status=1; \
		fi; \
	done; \
	[ $$status = 0 ] && echo "drop-compare-selftest: PASS" || echo "drop-compare-selftest: FAIL"; \
	exit $$status

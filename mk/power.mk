# where the cells' power goes, from a sign-off power check's per-instance table and the routed layout
# The sign-off folders are emptied by later runs, so the tables are read from copies kept in build/power.
POWER_DIR = $(BUILD)/power
POWER_TSV ?= $(POWER_DIR)/rel20_instances.tsv
POWER_DEF ?= $(GRADE_FINAL_DEF)
POWER_OUT ?= $(POWER_DIR)/rel20_breakdown.txt
POWER_BREAKDOWN = python3 scripts/power_breakdown.py
POWER_BAD_TSV = tests/cases/power_breakdown_bad.tsv

.PHONY: power-breakdown check-power-breakdown-selftest
power-breakdown:
	mkdir -p $(dir $(POWER_OUT))
	$(POWER_BREAKDOWN) $(POWER_TSV) $(POWER_DEF) --output $(POWER_OUT)

# a table whose last line was cut short must stop the script at that line
check-power-breakdown-selftest:
	@output=$$($(POWER_BREAKDOWN) $(POWER_BAD_TSV) $(POWER_DEF) 2>&1); \
	code=$$?; \
	echo "$$output"; \
	if [ $$code -ne 0 ] && grep -q "power_breakdown_bad.tsv:10: 3 fields where 6 are expected" <<<"$$output"; then \
		echo "check-power-breakdown-selftest: PASS"; \
	else \
		echo "check-power-breakdown-selftest: FAIL, the script should stop at line 10 of $(POWER_BAD_TSV) (exit $$code)"; \
		exit 1; \
	fi

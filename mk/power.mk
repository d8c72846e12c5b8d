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

# setup slack at the D pins of the registers that release 2.1 gates, on both extractions of a routed layout,
# as make endpoint-histogram writes them
GATED_GROUPS = u_order_queue.next_entry u_order_queue.head_entry u_order_queue.tail_entry u_order_queue.free_map \
	u_dup_filter.count u_row_buffer.beat_count u_row_buffer.row_complete u_row_buffer.waiting u_bag_tracker.order \
	u_intake.table_valid
GROUP_SLACK_LISTS ?= sign-off=$(GRADE_DIR)/slacks/grade_final_signoff.txt hand-off=$(GRADE_DIR)/slacks/grade_final_handoff.txt

.PHONY: register-group-slacks
register-group-slacks:
	python3 scripts/register_group_slacks.py $(foreach list,$(GROUP_SLACK_LISTS),--slacks $(list)) $(GATED_GROUPS)

# power of the gated register groups in two per-instance tables
GROUP_POWER_TABLES ?= before=$(POWER_DIR)/rel20_instances.tsv after=$(POWER_DIR)/rel21_instances.tsv

.PHONY: register-group-power
register-group-power:
	python3 scripts/group_power.py $(foreach table,$(GROUP_POWER_TABLES),--table $(table)) $(GATED_GROUPS)

# hold at FF at the SRAMs' inputs and their clock arrival, on a routed layout and its fast-corner parasitics
MACRO_HOLD_DEF ?= $(FINAL_DEF)
MACRO_HOLD_SPEF ?= $(BUILD)/signoff/$(notdir $(basename $(SIGNOFF_CONFIG)))/parasitics/FF.spef

.PHONY: macro-hold
macro-hold:
	MACRO_HOLD_DEF=$(MACRO_HOLD_DEF) MACRO_HOLD_SPEF=$(MACRO_HOLD_SPEF) MACRO_HOLD_SDC=$(SDC_FUNC) \
		$(OPENROAD) scripts/report_macro_hold.tcl 2>&1 | grep -v "^\[\|^read\|generated-by"

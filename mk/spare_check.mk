# spare cells of a routed layout against the spare plan, with the tiles and core logic of release 2.1
SPARE_PLAN ?= flow/settings_1200_spares/spares.tcl
SPARE_REFERENCE_DEF ?= $(LOW_POWER_FINAL_DEF)
SPARE_CHECK = python3 scripts/check_spares.py
SPARE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# spares in use by a metal-only change, none in the base layers
SPARE_USED ?=
SPARE_MARKED = $(CHECK_DIR)/spares/marked.tsv

# $(call spare_check,LAYOUT,LIST) or $(call spare_check,LAYOUT,LIST,USED,MARKED)
spare_check = $(SPARE_CHECK) --def $(1) --lef $(SPARE_LEFS) --plan $(SPARE_PLAN) --reference $(SPARE_REFERENCE_DEF) \
	--out $(2)$(if $(3), --used $(3) --marked $(4))

# The layouts are not prerequisites, since making one here could start a layout run. A missing file fails the
# script instead.
.PHONY: check-spares check-spares-selftest
check-spares:
	mkdir -p $(CHECK_DIR)/spares
	$(call spare_check,$(FINAL_DEF),$(CHECK_DIR)/spares/spares.tsv,$(SPARE_USED),$(SPARE_MARKED)) \
		| tee $(CHECK_DIR)/spares/check_spares.log

# copies of the layout with one cluster removed and with one spare output joined to a functional net
SPARE_SELFTEST_DIR = $(BUILD)/spare_check/selftest
SPARE_SELFTEST_CLUSTER ?= 0
SPARE_SELFTEST_OUTPUT ?= spare_$(SPARE_SELFTEST_CLUSTER)_nand2_0/Y

check-spares-selftest:
	rm -rf $(SPARE_SELFTEST_DIR)
	mkdir -p $(SPARE_SELFTEST_DIR)
	$(SPARE_CHECK) --def $(FINAL_DEF) --output $(SPARE_SELFTEST_DIR)/missing_cluster.def \
		--mutate remove-cluster:$(SPARE_SELFTEST_CLUSTER)
	$(SPARE_CHECK) --def $(FINAL_DEF) --output $(SPARE_SELFTEST_DIR)/loaded_output.def \
		--mutate load-output:$(SPARE_SELFTEST_OUTPUT)
	status=0; \
	for case in "missing_cluster cluster $(SPARE_SELFTEST_CLUSTER): missing" "loaded_output $(SPARE_SELFTEST_OUTPUT) drives"; do \
		read -r name pattern <<<"$$case"; \
		log=$(SPARE_SELFTEST_DIR)/$$name.log; \
		$(call spare_check,$(SPARE_SELFTEST_DIR)/$$name.def,$(SPARE_SELFTEST_DIR)/$$name.tsv) >$$log 2>&1; \
		code=$$?; \
		echo "$$name: exit $$code, $$(tail -1 $$log)"; \
		grep -F "check_spares: FAIL $$pattern" $$log | head -3 | sed 's/^/  /'; \
		if [ $$code -ne 1 ] || ! grep -qF "check_spares: FAIL $$pattern" $$log; then \
			echo "check-spares-selftest: $$name should exit 1 and report '$$pattern'"; \
			status=1; \
		fi; \
	done; \
	[ $$status = 0 ] && echo "check-spares-selftest: PASS" || echo "check-spares-selftest: FAIL"; \
	exit $$status

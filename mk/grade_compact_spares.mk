# spares of release 3.0: release 2.2's plan with the control column's end of the compact floorplan, judged against
# the tiles and core logic of release 3.0's own database before the spares
# (the file sorts after grade_compact.mk, whose COMPACT_* names its targets use)
COMPACT_SPARE_REFERENCE_DEF = $(COMPACT_FLOW_DIR)/6_cts.def
COMPACT_SPARE_DOC_LIST = doc/spares_$(GRADE)_compact.tsv

# CTRL's register as synthesized. Its name holds a dollar sign, which is written $$$$ because make reads it here
# and once more in the check's own make.
COMPACT_CTRL_FLOP = u_core_regs.share_off$$$$_SDFFE_PP0P_

COMPACT_SPARE_VARS = SPARE_PLAN="$(COMPACT_SPARES_SETTINGS)" SPARE_REFERENCE_DEF=$(COMPACT_SPARE_REFERENCE_DEF) \
	SPARE_LIST=$(COMPACT_SPARE_LIST) CLOCK_REPORT_FLOPS='$(COMPACT_CTRL_FLOP)' REQUIRE_CLOCK_SLEW_LIMIT=1
COMPACT_SPARE_CHECKS = check-spares check-clocks check-scan
COMPACT_KEEP = -o $(COMPACT_FINAL_DEF) -o $(COMPACT_FLOW_DIR)/final.v -o $(COMPACT_FLOW_DIR)/final.gds

# The layout is kept from remaking, so that a check never starts a layout run. A missing file fails the check.
.PHONY: $(COMPACT_SPARE_CHECKS:%=compact-%) compact-check-spares-selftest compact-spares-list compact-spare-reach
$(COMPACT_SPARE_CHECKS:%=compact-%): compact-%: compact-source
	$(MAKE) --no-print-directory $(COMPACT_KEEP) $* $(COMPACT_VARS) $(COMPACT_SPARE_VARS)

# $(call compact_spare_check,LAYOUT,LIST)
compact_spare_check = $(SPARE_CHECK) --def $(1) --lef $(SPARE_LEFS) --plan $(COMPACT_SPARES_SETTINGS) \
	--reference $(COMPACT_SPARE_REFERENCE_DEF) --out $(2)

# The check must pass on the layout as built, then fail on a copy with one cluster removed and on a copy with one
# spare output joined to a functional net, each with its own message.
COMPACT_SPARE_SELFTEST_DIR = $(BUILD)/spare_check/compact_selftest
COMPACT_SELFTEST_CLUSTER ?= 0
COMPACT_SELFTEST_OUTPUT ?= spare_$(COMPACT_SELFTEST_CLUSTER)_nand2_0/Y

compact-check-spares-selftest:
	rm -rf $(COMPACT_SPARE_SELFTEST_DIR)
	mkdir -p $(COMPACT_SPARE_SELFTEST_DIR)
	$(SPARE_CHECK) --def $(COMPACT_FINAL_DEF) --output $(COMPACT_SPARE_SELFTEST_DIR)/missing_cluster.def \
		--mutate remove-cluster:$(COMPACT_SELFTEST_CLUSTER)
	$(SPARE_CHECK) --def $(COMPACT_FINAL_DEF) --output $(COMPACT_SPARE_SELFTEST_DIR)/loaded_output.def \
		--mutate load-output:$(COMPACT_SELFTEST_OUTPUT)
	status=0; \
	for case in "as_built $(COMPACT_FINAL_DEF) 0 check_spares: PASS" \
		"missing_cluster $(COMPACT_SPARE_SELFTEST_DIR)/missing_cluster.def 1 check_spares: FAIL cluster $(COMPACT_SELFTEST_CLUSTER): missing" \
		"loaded_output $(COMPACT_SPARE_SELFTEST_DIR)/loaded_output.def 1 check_spares: FAIL $(COMPACT_SELFTEST_OUTPUT) drives"; do \
		read -r name layout expected pattern <<<"$$case"; \
		log=$(COMPACT_SPARE_SELFTEST_DIR)/$$name.log; \
		$(call compact_spare_check,$$layout,$(COMPACT_SPARE_SELFTEST_DIR)/$$name.tsv) >$$log 2>&1; \
		code=$$?; \
		echo "$$name: exit $$code, $$(tail -1 $$log)"; \
		grep -F "$$pattern" $$log | head -3 | sed 's/^/  /'; \
		if [ $$code -ne $$expected ] || ! grep -qF "$$pattern" $$log; then \
			echo "compact-check-spares-selftest: $$name should exit $$expected and report '$$pattern'"; \
			status=1; \
		fi; \
	done; \
	[ $$status = 0 ] && echo "compact-check-spares-selftest: PASS" || echo "compact-check-spares-selftest: FAIL"; \
	exit $$status

# the spare list for the block owner, from the last passing spare check of the layout
compact-spares-list:
	test -f $(COMPACT_SPARE_LIST) || { echo "compact-spares-list: no $(COMPACT_SPARE_LIST), make compact-check-spares first"; exit 1; }
	test $(COMPACT_SPARE_LIST) -nt $(COMPACT_FINAL_DEF) \
		|| { echo "compact-spares-list: $(COMPACT_SPARE_LIST) is older than $(COMPACT_FINAL_DEF)"; exit 1; }
	grep -q "^check_spares: PASS" $(COMPACT_DIR)/checks/spares/check_spares.log \
		|| { echo "compact-spares-list: the last spare check of $(COMPACT_FINAL_DEF) did not pass"; exit 1; }
	{ echo "# written by make compact-spares-list from the list of scripts/check_spares.py on $(COMPACT_FINAL_DEF)" \
		"(SHA-256 $$(sha256sum $(COMPACT_FINAL_DEF) | cut -c1-16)); places are lower-left corners in um"; \
		cat $(COMPACT_SPARE_LIST); } >$(COMPACT_SPARE_DOC_LIST)
	wc -l $(COMPACT_SPARE_DOC_LIST)

# Reach of a spare gate on release 3.0's extraction, and of the eighth nearest spare flop around each cell of the
# control column, where a change may take twice the 4 flops planned elsewhere.
COMPACT_REACH_VARS = REACH_DIR=$(COMPACT_DIR)/reach REACH_DEF=$(COMPACT_FINAL_DEF) \
	REACH_SPEF=$(COMPACT_DIR)/views/$(TOP).spef REACH_SPARES=$(COMPACT_SPARE_LIST) \
	REACH_PLAN="$(COMPACT_SPARES_SETTINGS)" REACH_FLOPS=8

compact-spare-reach: compact-source
	$(MAKE) --no-print-directory spare-reach $(COMPACT_VARS) $(COMPACT_REACH_VARS)

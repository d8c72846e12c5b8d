# spare check of release 2.3 with the spares that the change uses, from the change stage's own report, and the
# clock check with the leaf of CTRL's flop
SHARE_OFF_USED = $(SHARE_OFF_FLOW_DIR)/reports/share_off_spares.tsv
SHARE_OFF_MARKED = $(SHARE_OFF_DIR)/checks/spares/marked.tsv
SHARE_OFF_CHECK_VARS = SPARE_USED=$(SHARE_OFF_USED) CLOCK_REPORT_FLOPS=spare_39_sdfh_1

# the spare list for the block owner, every spare marked free or with its role in the change
.PHONY: share-off-list share-off-check-spares-selftest
share-off-list:
	test -f $(SHARE_OFF_MARKED) || { echo "share-off-list: no $(SHARE_OFF_MARKED), make share-off-check-spares first"; exit 1; }
	test $(SHARE_OFF_MARKED) -nt $(SHARE_OFF_FINAL_DEF) \
		|| { echo "share-off-list: $(SHARE_OFF_MARKED) is older than $(SHARE_OFF_FINAL_DEF)"; exit 1; }
	grep -q "^check_spares: PASS" $(SHARE_OFF_DIR)/checks/spares/check_spares.log \
		|| { echo "share-off-list: the last spare check of $(SHARE_OFF_FINAL_DEF) did not pass"; exit 1; }
	{ echo "# written by make share-off-list from the marked list of scripts/check_spares.py on $(SHARE_OFF_FINAL_DEF)" \
		"(SHA-256 $$(sha256sum $(SHARE_OFF_FINAL_DEF) | cut -c1-16)); places are lower-left corners in um," \
		"use is free or the role of the spare in the change"; \
		cat $(SHARE_OFF_MARKED); } >doc/spares_$(GRADE)_share_off.tsv
	wc -l doc/spares_$(GRADE)_share_off.tsv

# The check must fail on the changed layout with the flop of CTRL left out of the used list, and with one input
# of that flop moved back onto a tie net of its cluster. The unchanged layout and list must pass first, so that
# each failure comes from its own fault.
SHARE_OFF_SPARE_SELFTEST_DIR = $(BUILD)/spare_check/share_off_selftest
SHARE_OFF_SELFTEST_UNLISTED ?= spare_39_sdfh_1
SHARE_OFF_SELFTEST_TIED ?= spare_39_sdfh_1/D

share-off-check-spares-selftest:
	rm -rf $(SHARE_OFF_SPARE_SELFTEST_DIR)
	mkdir -p $(SHARE_OFF_SPARE_SELFTEST_DIR)
	awk -F'\t' '$$2 != "$(SHARE_OFF_SELFTEST_UNLISTED)"' $(SHARE_OFF_USED) >$(SHARE_OFF_SPARE_SELFTEST_DIR)/unlisted.tsv
	[ $$(wc -l <$(SHARE_OFF_SPARE_SELFTEST_DIR)/unlisted.tsv) -eq $$(($$(wc -l <$(SHARE_OFF_USED)) - 1)) ] \
		|| { echo "share-off-check-spares-selftest: FAIL, $(SHARE_OFF_SELFTEST_UNLISTED) is not once in $(SHARE_OFF_USED)"; exit 1; }
	$(SPARE_CHECK) --def $(SHARE_OFF_FINAL_DEF) --output $(SHARE_OFF_SPARE_SELFTEST_DIR)/tied.def \
		--mutate tie-pin:$(SHARE_OFF_SELFTEST_TIED)
	status=0; \
	for case in "as_built $(SHARE_OFF_FINAL_DEF) $(SHARE_OFF_USED) 0 ^check_spares: PASS" \
		"unlisted $(SHARE_OFF_FINAL_DEF) $(SHARE_OFF_SPARE_SELFTEST_DIR)/unlisted.tsv 1 ^check_spares: FAIL $(SHARE_OFF_SELFTEST_UNLISTED)/[A-Z]+ is on \S+, not on a tie net" \
		"tied $(SHARE_OFF_SPARE_SELFTEST_DIR)/tied.def $(SHARE_OFF_USED) 1 ^check_spares: FAIL $(SHARE_OFF_SELFTEST_TIED) \(\w+\) is still on tie net"; do \
		read -r name layout used expected pattern <<<"$$case"; \
		log=$(SHARE_OFF_SPARE_SELFTEST_DIR)/$$name.log; \
		$(call spare_check,$$layout,$(SHARE_OFF_SPARE_SELFTEST_DIR)/$$name.tsv,$$used,$(SHARE_OFF_SPARE_SELFTEST_DIR)/$$name.marked.tsv) \
			>$$log 2>&1; \
		code=$$?; \
		echo "$$name: exit $$code, $$(tail -1 $$log)"; \
		grep -E "$$pattern" $$log | head -5 | sed 's/^/  /'; \
		if [ $$code -ne $$expected ] || ! grep -qE "$$pattern" $$log; then \
			echo "share-off-check-spares-selftest: $$name should exit $$expected and report '$$pattern'"; \
			status=1; \
		fi; \
	done; \
	[ $$status = 0 ] && echo "share-off-check-spares-selftest: PASS" || echo "share-off-check-spares-selftest: FAIL"; \
	exit $$status

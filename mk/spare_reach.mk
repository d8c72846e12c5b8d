# reach of the spares of release 2.2: a spare gate and its route at SS on the router's extraction, and the slack
# that one spare 20 um away leaves on the tightest paths
REACH_DIR ?= $(BUILD)/g$(GRADE)_spares/reach
REACH_DEF ?= $(SPARES_FINAL_DEF)
REACH_SPEF ?= $(SPARES_DIR)/views/$(TOP).spef
REACH_SPARES ?= $(SPARES_LIST)
REACH_PLAN ?= $(SPARES_SETTINGS)
# the rank of the spare flop whose distance from each cell of the control column is reported, none by default
REACH_FLOPS ?=
reach_run = REACH_DEF=$(1) REACH_SPEF=$(2) REACH_SDC=$(GRADE_SDC_FUNC) REACH_SPARES=$(REACH_SPARES) \
	REACH_PLAN="$(REACH_PLAN)" REACH_MACRO_LIBS="$(MACRO_POWER_LIBS)" REACH_OUT=$(3) \
	$(if $(REACH_FLOPS),REACH_FLOPS=$(REACH_FLOPS)) $(PNR) scripts/spare_reach.tcl >$(3)/spare_reach.log 2>&1

# The layout, its parasitics and the spare list are no prerequisites, so that this target never starts the
# spare stage or the views. A missing file fails the script.
.PHONY: spare-reach spare-reach-selftest
spare-reach: $(MACRO_POWER_LIBS)
	rm -rf $(REACH_DIR)/fragments $(REACH_DIR)/paths
	mkdir -p $(REACH_DIR)
	$(call reach_run,$(REACH_DEF),$(REACH_SPEF),$(REACH_DIR)) || { tail -20 $(REACH_DIR)/spare_reach.log; exit 1; }
	grep "^spare_reach:" $(REACH_DIR)/spare_reach.log
	cat $(REACH_DIR)/spare_reach.txt

# the measurement failing on parasitics with the first loaded net taken out
REACH_SELFTEST_DIR = $(REACH_DIR)/selftest

spare-reach-selftest: $(MACRO_POWER_LIBS)
	rm -rf $(REACH_SELFTEST_DIR)
	mkdir -p $(REACH_SELFTEST_DIR)
	awk '$(TIMING_CUT_NET)' $(REACH_SPEF) >$(REACH_SELFTEST_DIR)/one_net_cut.spef 2>$(REACH_SELFTEST_DIR)/cut_net.txt
	head -3 $(REACH_SELFTEST_DIR)/cut_net.txt
	$(call reach_run,$(REACH_DEF),$(REACH_SELFTEST_DIR)/one_net_cut.spef,$(REACH_SELFTEST_DIR)); \
	code=$$?; \
	grep "FAIL" $(REACH_SELFTEST_DIR)/spare_reach.log; \
	if [ $$code -eq 1 ] && grep -q "but has no parasitics" $(REACH_SELFTEST_DIR)/spare_reach.log; then \
		echo "spare-reach-selftest: PASS"; \
	else \
		echo "spare-reach-selftest: FAIL, the measurement took parasitics with a loaded net cut out"; \
		exit 1; \
	fi

# read-back of the hand-off views, against the routed layout in HANDOFF_DEF timed flat on the views' parasitics
HANDOFF_DEF ?= $(FINAL_DEF)
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_VIEW_DIR ?= $(VIEW_DIR)
HANDOFF_CHECK_DIR ?= $(CHECK_DIR)/views
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
VIEW_SLACK_TOLERANCE_PCT = 10
VIEW_SLACK_TOLERANCE_PS = 5
# The netlist read under a top loses the wire delay from an output's last cell to its pin, up to 4 ps.
NETLIST_SLACK_TOLERANCE_PS = 5

check_view = CHECK_STEP=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_DEF=$(HANDOFF_DEF) \
	CHECK_SPEF=$(HANDOFF_VIEW_DIR)/$(TOP).spef CHECK_VIEW_DIR=$(HANDOFF_VIEW_DIR) CHECK_OUT=$(HANDOFF_CHECK_DIR) \
	CHECK_TOLERANCE_PCT=$(VIEW_SLACK_TOLERANCE_PCT) CHECK_TOLERANCE_PS=$(VIEW_SLACK_TOLERANCE_PS) \
	CHECK_NETLIST_TOLERANCE_PS=$(NETLIST_SLACK_TOLERANCE_PS) $(if $(CHECK_CORE_PERIOD_PS),CHECK_CORE_PERIOD_PS=$(CHECK_CORE_PERIOD_PS)) \
	$(PNR) scripts/check_views.tcl

.PHONY: check-views
check-views:
	mkdir -p $(HANDOFF_CHECK_DIR)
	rm -f $(HANDOFF_CHECK_DIR)/*.txt $(HANDOFF_CHECK_DIR)/flat_*.tcl
	status=0; \
	cmp $(HANDOFF_GDS) $(HANDOFF_VIEW_DIR)/$(TOP).gds && echo "check_views: $(TOP).gds equals $(HANDOFF_GDS)" || status=1; \
	for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			log=$(HANDOFF_CHECK_DIR)/$$mode.$$corner; \
			$(call check_view,flat,$$mode,$$corner) >$$log.flat.log 2>&1 \
				|| { tail -5 $$log.flat.log; status=1; continue; }; \
			$(call check_view,view,$$mode,$$corner) >$$log.view.log 2>&1 || status=1; \
			grep -E "^(check_views|$$mode )" $$log.view.log || { tail -5 $$log.view.log; status=1; }; \
			$(call check_view,netlist,$$mode,$$corner) >$$log.netlist.log 2>&1 || status=1; \
			grep -E "^check_views" $$log.netlist.log || { tail -5 $$log.netlist.log; status=1; }; \
		done; \
	done; \
	exit $$status

# pin map of the routed layout in PIN_MAP_DEF, included from the integration notes
PIN_MAP_DEF ?= $(FINAL_DEF)
PIN_MAP_LAYOUT ?= $(PIN_MAP_DEF)

.PHONY: pin-map
pin-map:
	python3 scripts/pin_map.py $(PIN_MAP_DEF) doc/pin_map.rst --layout $(PIN_MAP_LAYOUT)

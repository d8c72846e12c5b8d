IR_DIR ?= $(BUILD)/ir
IR_DEF ?= $(FINAL_DEF)
IR_NETLIST ?= $(FINAL_NETLIST)
IR_RUN = +test=workload +seed=1
IR_SCOPE = egr_tb/dut
IR_PEAK_FACTOR = 1.25
IR_LIMIT_PCT = 3
IR_LIMITS = signoff/cavally_egr.limits.toml
IR_SIM_FILES = -f $(BENCH_LIST) $(IR_NETLIST) $(CELL_MODELS) $(MACRO_MODELS)
IR_SIM_DIR = $(IR_DIR)/sim
IR_SOURCES = scripts/report_ir_peak.tcl flow/settings.tcl mk/ir.mk $(IR_LIMITS) $(SDC_FUNC)
# named after the release's timing excerpt, which every release's variables set
IR_EXCERPT ?= $(patsubst runs/timing_excerpt%,runs/ir_peak_excerpt%,$(TIMING_EXCERPT))

# each macro's power at full activity, in mW, as the specification's limits give it
ir_macro_mw = $(shell python3 -c 'import tomllib; \
	figures = tomllib.load(open("$(IR_LIMITS)", "rb"))["power"]["macro_mw"]; \
	print(" ".join(f"{name} {value}" for name, value in figures.items()))')

.PHONY: ir-report ir-excerpt ir-pictures ir-compare

sim_netlist_activity ?= $(error sim_netlist_activity, the simulator's activity command, comes from tools/tools.mk)

# $(call ir_bench,NAME,FROM_PS): one netlist run of the workload, kept only if the bench passes
ir_bench = $(call sim_netlist_activity,$(BENCH_TOP),$(IR_SIM_FILES),$(IR_RUN) +period_ns=$(BENCH_PERIOD_NS),$(IR_SCOPE),$(2),$(IR_SIM_DIR)/$(1).saif) \
		>$(IR_SIM_DIR)/$(1).log 2>&1 || { grep -v warning $(IR_SIM_DIR)/$(1).log | tail -20; exit 1; }; \
	grep -qx "BENCH PASS" $(IR_SIM_DIR)/$(1).log && ! grep -q "^BENCH FAIL" $(IR_SIM_DIR)/$(1).log \
		|| { echo "$(1): the bench did not pass"; exit 1; }

# sustained window of the workload, as the netlist run prints it
$(IR_DIR)/window.txt: $(IR_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES)
	mkdir -p $(IR_SIM_DIR)
	rm -f $@
	$(call ir_bench,whole,0)
	start=$$(awk '/^FIGURE sustained_start_ns/ {print $$3}' $(IR_SIM_DIR)/whole.log); \
	end=$$(awk '/^FIGURE sustained_end_ns/ {print $$3}' $(IR_SIM_DIR)/whole.log); \
	test -n "$$start" -a -n "$$end" || { echo "no sustained window in $(IR_SIM_DIR)/whole.log"; exit 1; }; \
	echo "$$start $$end" >$@
	cat $@

# Activity over the window is the run from its start less the run from its end. The simulator counts from a
# given time to the end of the run only, and the bench must run to its end to pass.
$(IR_DIR)/window.saif: $(IR_DIR)/window.txt $(IR_DEF) scripts/activity_window.py
	rm -f $@
	read start end <$<; \
	start_ps=$$(python3 -c "print(round($$start * 1000))"); \
	end_ps=$$(python3 -c "print(round($$end * 1000))"); \
	$(call ir_bench,from_start,$$start_ps); \
	$(call ir_bench,from_end,$$end_ps); \
	for run in from_start from_end; do \
		grep -h "^FIGURE sustained" $(IR_SIM_DIR)/$$run.log | awk '{printf "%s ", $$3} END {print ""}' | \
			grep -qx "$$start $$end " || { echo "$$run: the window moved"; exit 1; }; \
	done; \
	python3 scripts/activity_window.py --from-start $(IR_SIM_DIR)/from_start.saif --from-end $(IR_SIM_DIR)/from_end.saif \
		--start-ps $$start_ps --end-ps $$end_ps --scope $(IR_SCOPE) --def $(IR_DEF) --out $@.part
	mv $@.part $@

# drop per rail at the slow corner
$(IR_DIR)/ir_peak.rpt: $(IR_DIR)/window.saif $(IR_DEF) $(MACRO_POWER_LIBS) $(SDC_FUNC) $(BUMP_VIEW) \
		scripts/report_ir_peak.tcl flow/settings.tcl $(IR_LIMITS) mk/ir.mk
	rm -f $@
	FLOW_ROOT=$(CURDIR) FLOW_BUMPS=$(abspath $(BUMP_VIEW)) IR_DEF=$(IR_DEF) IR_SAIF=$< IR_SCOPE=$(IR_SCOPE) IR_DIR=$(IR_DIR) \
	IR_MACRO_LIBS="$(MACRO_POWER_LIBS)" IR_MACRO_MW="$(ir_macro_mw)" IR_PEAK_FACTOR=$(IR_PEAK_FACTOR) \
	IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_WINDOW="$$(cat $(IR_DIR)/window.txt)" \
		$(PNR) scripts/report_ir_peak.tcl >$(IR_DIR)/ir_peak.log 2>&1; \
	status=$$?; \
	test -f $@ || { tail -20 $(IR_DIR)/ir_peak.log; exit 1; }; \
	test $$(grep -c "^IR VDD PASS\|^IR VSS PASS" $@) -eq 2 -a $$status -eq 0 || { cat $@; mv $@ $@.failed; exit 1; }
	commit=$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- $(IR_SOURCES) || echo "-modified"); \
	digest=$$(sha256sum $(IR_DEF) | cut -c1-16); \
	{ echo "Written by make ir-report at commit $$commit, on the layout $(IR_DEF) (SHA-256 $$digest), workload run at $(BENCH_PERIOD_NS) ns."; \
		echo "The macros draw the figures of $(IR_LIMITS) and their views are typical only, so these drops are estimates."; \
		echo; cat $@; } >$(IR_DIR)/ir_peak_excerpt.txt.part
	mv $(IR_DIR)/ir_peak_excerpt.txt.part $(IR_DIR)/ir_peak_excerpt.txt

ir-report: $(IR_DIR)/ir_peak.rpt
	cat $<

# The committed excerpt is copied from the last report only on request, so that a sign-off run leaves runs/ as
# it was checked out.
ir-excerpt:
	test -f $(IR_DIR)/ir_peak_excerpt.txt || { echo "ir-excerpt: no $(IR_DIR)/ir_peak_excerpt.txt, make ir-report first"; exit 1; }
	cp $(IR_DIR)/ir_peak_excerpt.txt $(IR_EXCERPT)

# drop maps for the documents, drawn from the report's voltage files
ir_setting = $$(awk '/^set $(1) / {print $$3}' flow/settings.tcl)

ir-pictures: $(IR_DIR)/ir_peak.rpt scripts/draw_drop_map.py
	mkdir -p doc/images
	for net in VDD VSS; do \
		python3 scripts/draw_drop_map.py --voltage $(IR_DIR)/$${net}_voltage.csv --net $$net \
			--supply $(call ir_setting,ir_supply_voltage) --pad $(call ir_setting,bump_pad_size) \
			--def $(IR_DEF) --lef $(MACRO_LEFS) --bumps $(BUMP_VIEW) --out doc/images/ir_drop_$$net.png \
			--title "$$net drop at $(IR_PEAK_FACTOR) x peak power, SS $(call ir_setting,ir_supply_voltage) V" || exit 1; \
	done

# the same drop in the router and in plain OpenROAD, from the per-instance power of the last make ir-report
IR_COMPARE_DIR ?= $(BUILD)/ir_compare
IR_COMPARE_ODB ?= $(patsubst %.def,%.odb,$(IR_DEF))
IR_COMPARE_INPUTS = $(IR_DIR)/instance_power.tsv $(IR_DIR)/ir.spef $(IR_DIR)/window.saif $(IR_DEF) $(IR_COMPARE_ODB)

# $(call ir_compare,NAME,COMMAND,LAYOUT)
ir_compare = FLOW_ROOT=$(CURDIR) COMPARE_SOLVER=$(1) COMPARE_LAYOUT=$(3) COMPARE_DIR=$(IR_COMPARE_DIR)/$(1) \
	COMPARE_POWER=$(IR_DIR)/instance_power.tsv COMPARE_SPEF=$(IR_DIR)/ir.spef COMPARE_SAIF=$(IR_DIR)/window.saif \
	IR_SCOPE=$(IR_SCOPE) IR_MACRO_LIBS="$(MACRO_POWER_LIBS)" $(2) scripts/compare_ir_solvers.tcl >$(IR_COMPARE_DIR)/$(1).log 2>&1

# The report's outputs are read as they stand and are not prerequisites, so that a comparison never rebuilds the
# layout that it is asked about. The routed database is read by the router alone, since plain OpenROAD refuses
# its newer schema, and the DEF written with it is the layout of both solvers.
ir-compare: scripts/compare_ir_solvers.tcl
	for input in $(IR_COMPARE_INPUTS) $(MACRO_POWER_LIBS); do \
		test -f $$input || { echo "ir-compare: $$input is missing, make ir-report first"; exit 1; }; \
	done
	mkdir -p $(IR_COMPARE_DIR)
	$(call ir_compare,router,$(PNR),$(IR_DEF)) & router=$$!; \
	$(call ir_compare,openroad,$(OPENROAD),$(IR_DEF)) & openroad=$$!; \
	status=0; \
	wait $$router || { tail -5 $(IR_COMPARE_DIR)/router.log; status=1; }; \
	wait $$openroad || { tail -5 $(IR_COMPARE_DIR)/openroad.log; status=1; }; \
	$(call ir_compare,router_database,$(PNR),$(IR_COMPARE_ODB)) || { tail -5 $(IR_COMPARE_DIR)/router_database.log; status=1; }; \
	for name in router openroad router_database; do \
		echo "== $$name"; \
		grep -iE "warn.*resistance|resistance.*(guess|zero)" $(IR_COMPARE_DIR)/$$name.log | sort | uniq -c; \
		test -f $(IR_COMPARE_DIR)/$$name/compare.rpt && sed -n '/^case/,$$p' $(IR_COMPARE_DIR)/$$name/compare.rpt; \
	done; \
	exit $$status

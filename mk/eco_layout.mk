# release 1.1: the ERR_REUSE change on the routed release 1.0 database
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_CHANGE_LIST = eco/err_reuse.tcl
ECO_FINAL_DEF = $(ECO_FLOW_DIR)/final.def
ECO_FINAL_NETLIST = $(ECO_FLOW_DIR)/final.v
ECO_FINAL_GDS = $(ECO_FLOW_DIR)/final.gds
ECO_START = $(FLOW_DIR)/final.odb

ECO_FLOW_ENV = FLOW_ROOT=$(CURDIR) FLOW_OUT=$(abspath $(ECO_FLOW_DIR)) FLOW_SDC=$(abspath $(SDC_FUNC)) \
	FLOW_SDC_SHIFT=$(abspath $(SDC_SHIFT)) FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(CURDIR)/tools/hooks FLOW_HOME=$(FLOW_HOME) \
	CHANGE_START=$(abspath $(ECO_START)) CHANGE_RELEASED=$(abspath $(ECO_FLOW_DIR))/released_cells.txt

# $(call eco_stage,SCRIPT,LOG)
eco_stage = mkdir -p $(ECO_FLOW_DIR)/logs && $(ECO_FLOW_ENV) $(PNR) flow/$(1).tcl >$(ECO_FLOW_DIR)/logs/$(2).log 2>&1 \
	|| { tail -30 $(ECO_FLOW_DIR)/logs/$(2).log; exit 1; }

.PHONY: eco eco-synth eco-layout

eco: eco-layout eco-synth

# the patched RTL, synthesized with the release's script and settings, for the equivalence of the changed layout
eco-synth: eco-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_LIST=$(ECO_RTL_LIST)

eco-layout: $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST)

$(eval $(call stage_stamp,$(ECO_FLOW_DIR)/stamps/10_change.sha256,$(ECO_START) $(ECO_CHANGE_LIST) flow/change.tcl flow/settings.tcl flow/common.tcl))
$(ECO_FLOW_DIR)/10_change.odb: $(ECO_FLOW_DIR)/stamps/10_change.sha256
	export CHANGE_LIST=$(abspath $(ECO_CHANGE_LIST)) CHANGE_TO=10_change; $(call eco_stage,change,10_change)

$(eval $(call stage_stamp,$(ECO_FLOW_DIR)/stamps/10_change_spef.sha256,$(ECO_FLOW_DIR)/10_change.odb flow/extract.tcl))
$(ECO_FLOW_DIR)/10_change.spef: $(ECO_FLOW_DIR)/stamps/10_change_spef.sha256
	export EXTRACT_STAGE=10_change; $(call eco_stage,extract,10_extract)

$(eval $(call stage_stamp,$(ECO_FLOW_DIR)/stamps/11_repair_hold.sha256,$(ECO_FLOW_DIR)/10_change.odb $(ECO_FLOW_DIR)/10_change.spef flow/change_repair.tcl))
$(ECO_FLOW_DIR)/11_repair_hold.odb: $(ECO_FLOW_DIR)/stamps/11_repair_hold.sha256
	export FLOW_CORNER=fast REPAIR_FROM=10_change REPAIR_TO=11_repair_hold; $(call eco_stage,change_repair,11_repair_hold)

$(eval $(call stage_stamp,$(ECO_FLOW_DIR)/stamps/11_repair_hold_spef.sha256,$(ECO_FLOW_DIR)/11_repair_hold.odb flow/extract.tcl))
$(ECO_FLOW_DIR)/11_repair_hold.spef: $(ECO_FLOW_DIR)/stamps/11_repair_hold_spef.sha256
	export EXTRACT_STAGE=11_repair_hold; $(call eco_stage,extract,11_extract_hold)

$(eval $(call stage_stamp,$(ECO_FLOW_DIR)/stamps/11_repair.sha256,$(ECO_FLOW_DIR)/11_repair_hold.odb $(ECO_FLOW_DIR)/11_repair_hold.spef flow/change_repair.tcl))
$(ECO_FLOW_DIR)/11_repair.odb: $(ECO_FLOW_DIR)/stamps/11_repair.sha256
	export FLOW_CORNER=slow REPAIR_FROM=11_repair_hold REPAIR_TO=11_repair; $(call eco_stage,change_repair,11_repair)

$(eval $(call stage_stamp,$(ECO_FLOW_DIR)/stamps/11_repair_spef.sha256,$(ECO_FLOW_DIR)/11_repair.odb flow/extract.tcl))
$(ECO_FLOW_DIR)/11_repair.spef: $(ECO_FLOW_DIR)/stamps/11_repair_spef.sha256
	export EXTRACT_STAGE=11_repair; $(call eco_stage,extract,11_extract)

$(eval $(call stage_stamp,$(ECO_FLOW_DIR)/stamps/final.sha256,$(ECO_FLOW_DIR)/11_repair.odb $(ECO_FLOW_DIR)/11_repair.spef flow/change_finish.tcl))
$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST): $(ECO_FLOW_DIR)/stamps/final.sha256
	export FINISH_FROM=11_repair; $(call eco_stage,change_finish,12_final)

$(eval $(call stage_stamp,$(ECO_FLOW_DIR)/stamps/final_gds.sha256,$(ECO_FINAL_DEF)))
$(ECO_FINAL_GDS): $(ECO_FLOW_DIR)/stamps/final_gds.sha256
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(ECO_FLOW_DIR)/klayout.lyt --reference-dir $(ECO_FLOW_DIR) --lef-files $(FLOW_LEFS)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(ECO_FINAL_DEF) \
		-rd in_files="$(GDS_FILES)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
		-rd tech_file=$(ECO_FLOW_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py >$(ECO_FLOW_DIR)/logs/gds.log 2>&1 \
		|| { tail -30 $(ECO_FLOW_DIR)/logs/gds.log; exit 1; }

# sign-off of the changed layout, and the own checks on it with the patched bench
ECO_SIGNOFF_CONFIG = signoff/cavally_egr_eco.toml
ECO_SIGNOFF = signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) -D build=$(BUILD) $(if $(ECO_SIGNOFF_OUT),--out $(ECO_SIGNOFF_OUT))
ECO_CHECK_VARS = FINAL_DEF=$(ECO_FINAL_DEF) FINAL_NETLIST=$(ECO_FINAL_NETLIST) FINAL_GDS=$(ECO_FINAL_GDS) \
	XPROP_NETLIST_synth=$(ECO_SYNTH_NETLIST) CHECK_DIR=$(ECO_DIR)/checks VIEW_DIR=$(ECO_DIR)/views IR_DIR=$(ECO_DIR)/ir \
	BENCH_LIST=$(ECO_BENCH_LIST)
# The changed layout and netlists are made here, never by the release's rules that the checks name, and
# the release's netlist is held too: a check that named the patched netlist as SYNTH_NETLIST once
# rebuilt the release layout from it.
ECO_KEEP = -o $(ECO_FINAL_DEF) -o $(ECO_FINAL_NETLIST) -o $(ECO_FINAL_GDS) -o $(ECO_SYNTH_NETLIST) -o $(SYNTH_NETLIST)
ECO_CHECKS = check-vt check-utilization-final check-clocks check-scan check-xprop views check-views ir-report
ECO_PLACED_CHECKS = check-placed check-floorplan

.PHONY: eco-signoff eco-checks eco-front

# the patched sources alone, as CI judges them
eco-front: eco-source $(MACRO_POWER_LIBS)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/eco_front --only lock,design,bench

eco-signoff: eco-layout eco-synth $(MACRO_POWER_LIBS) $(FINAL_DEF)
	$(ECO_SIGNOFF)

eco-checks: eco-layout eco-synth
	status=0; \
	for check in $(ECO_CHECKS); do \
		$(MAKE) --no-print-directory $(ECO_KEEP) $$check $(ECO_CHECK_VARS) || { echo "FAILED: eco $$check"; status=1; }; \
	done; \
	for check in $(ECO_PLACED_CHECKS); do \
		$(MAKE) --no-print-directory $(ECO_KEEP) -o $(ECO_FINAL_DEF) $$check $(ECO_CHECK_VARS) PLACED_DEF=$(ECO_FINAL_DEF) \
			|| { echo "FAILED: eco $$check"; status=1; }; \
	done; \
	exit $$status

# the worst paths that the change touches or sits beside, in both layouts, on each one's sign-off parasitics
ECO_PATHS_DIR = $(ECO_DIR)/paths
RELEASE_SIGNOFF_DIR ?= $(BUILD)/signoff/cavally_egr
ECO_SIGNOFF_DIR ?= $(BUILD)/signoff/cavally_egr-eco
ECO_PATHS_EXCERPT ?= runs/eco_paths_excerpt.txt
eco_paths = PATHS_DEF=$(2) PATHS_SPEF=$(3)/parasitics/$(5).spef PATHS_MODE=$(4) PATHS_CORNER=$(5) \
	PATHS_SDC=$(if $(filter func,$(4)),$(SDC_FUNC),$(SDC_SHIFT)) PATHS_ENDS=$(ECO_PATHS_DIR)/ends.txt \
	PATHS_MACRO_LIBS="$(MACRO_POWER_LIBS)" PATHS_OUT=$(ECO_PATHS_DIR)/$(1).$(4).$(5).txt \
	$(PNR) scripts/report_change_paths.tcl >$(ECO_PATHS_DIR)/$(1).$(4).$(5).log 2>&1 \
	|| { tail -5 $(ECO_PATHS_DIR)/$(1).$(4).$(5).log; exit 1; }

.PHONY: eco-paths
eco-paths: $(MACRO_POWER_LIBS)
	mkdir -p $(ECO_PATHS_DIR)
	python3 scripts/change_endpoints.py --def $(ECO_FINAL_DEF) --released $(ECO_FLOW_DIR)/released_cells.txt \
		--out $(ECO_PATHS_DIR)/ends.txt
	$(foreach mode,func shift,$(foreach corner,SS FF, \
		$(call eco_paths,release,$(FINAL_DEF),$(RELEASE_SIGNOFF_DIR),$(mode),$(corner)); \
		$(call eco_paths,change,$(ECO_FINAL_DEF),$(ECO_SIGNOFF_DIR),$(mode),$(corner));))
	cat $(ECO_PATHS_DIR)/release.*.*.txt >$(ECO_PATHS_DIR)/release.txt
	cat $(ECO_PATHS_DIR)/change.*.*.txt >$(ECO_PATHS_DIR)/change.txt
	grep -h "^report_change_paths" $(ECO_PATHS_DIR)/*.log
	python3 scripts/change_paths_excerpt.py --release $(ECO_PATHS_DIR)/release.txt --change $(ECO_PATHS_DIR)/change.txt \
		--title "Paths of release 1.1 beside the ERR_REUSE change, commit $$(git rev-parse --short HEAD)" >$(ECO_PATHS_EXCERPT)
	cat $(ECO_PATHS_EXCERPT)

# where the change put its cells, for the run record
.PHONY: eco-picture
eco-picture:
	mkdir -p doc/images
	python3 scripts/draw_change_map.py --def $(ECO_FINAL_DEF) --lef $(MACRO_LEFS) --released $(ECO_FLOW_DIR)/released_cells.txt \
		--title "Release 1.1: cells of the ERR_REUSE change on the release 1.0 layout" --out doc/images/eco_change.png

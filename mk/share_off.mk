# release 2.3: register CTRL (bit 0 SHARE_OFF) made in the metal layers alone on release 2.2's routed database,
# from patches over release 2.1's sources
SHARE_OFF_DIR = $(BUILD)/g$(GRADE)_share_off
SHARE_OFF_SRC = $(SHARE_OFF_DIR)/src
SHARE_OFF_OWN_PATCHES = eco/share_off_rtl.patch eco/share_off_model.patch eco/share_off_bench.patch
SHARE_OFF_PATCHES = $(LOW_POWER_PATCHES) $(SHARE_OFF_OWN_PATCHES)
SHARE_OFF_SOURCE_DESIGN = $(SHARE_OFF_SRC)/design.json
SHARE_OFF_DESIGN = $(SHARE_OFF_DIR)/design.json
SHARE_OFF_RTL_LIST = $(SHARE_OFF_SRC)/rtl/files.f
SHARE_OFF_BENCH_LIST = $(SHARE_OFF_SRC)/tb/files.f
SHARE_OFF_SIGNOFF_CONFIG = signoff/cavally_egr_$(GRADE)_share_off.toml

.PHONY: share-off-source share-off-front

# patched copy: release 2.1's patches, then the switch
SHARE_OFF_INPUTS = $(ECO_INPUTS) $(SHARE_OFF_PATCHES) mk/share_off.mk

$(SHARE_OFF_DIR)/src.sha256: FORCE
	@$(STAMP) $@ $(SHARE_OFF_INPUTS)

$(SHARE_OFF_SOURCE_DESIGN): $(SHARE_OFF_DIR)/src.sha256
	rm -rf $(SHARE_OFF_SRC) $(SHARE_OFF_SRC).new
	mkdir -p $(SHARE_OFF_SRC).new
	tar --exclude=__pycache__ -cf - $(ECO_COPIED) design.json | tar -xf - -C $(SHARE_OFF_SRC).new
	for patch in $(SHARE_OFF_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 -d $(SHARE_OFF_SRC).new --fuzz=0 --no-backup-if-mismatch -s -i $(CURDIR)/$$patch || exit 1; \
	done
	for list in rtl/files.f rtl/models.f tb/files.f; do \
		sed -i -e 's@//.*@@' -e 's@#.*@@' -e '/^\s*$$/d' -e 's@^\s*@$(SHARE_OFF_SRC)/@' $(SHARE_OFF_SRC).new/$$list || exit 1; \
	done
	python3 -c "$$ECO_DESIGN_REWRITE" $(SHARE_OFF_SRC).new/design.json $(SHARE_OFF_SRC)/
	mv $(SHARE_OFF_SRC).new $(SHARE_OFF_SRC)

# the design description with the grade's core clock, so that the bench runs at 833 ps
$(SHARE_OFF_DESIGN): $(SHARE_OFF_SOURCE_DESIGN) mk/grade.mk
	mkdir -p $(@D)
	python3 -c "$$GRADE_DESIGN_REWRITE" $(SHARE_OFF_SOURCE_DESIGN) $@ $(GRADE_PERIOD_NS)

share-off-source: $(SHARE_OFF_DESIGN)

# the patched sources alone, as CI judges them
share-off-front: share-off-source $(MACRO_POWER_LIBS)
	signoff run $(SHARE_OFF_SIGNOFF_CONFIG) -j $(THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/share_off_front \
		--only lock,design,bench

# the patched RTL synthesized again, which the equivalence check compares with the changed layout
SHARE_OFF_SYNTH_VARS = SYNTH_DIR=$(SHARE_OFF_DIR)/synth RTL_LIST=$(SHARE_OFF_RTL_LIST) BENCH_LIST=$(SHARE_OFF_BENCH_LIST)
SHARE_OFF_SYNTH_NETLIST = $(SHARE_OFF_DIR)/synth/$(TOP).v

share-off-synth: share-off-source
	$(MAKE) --no-print-directory synth $(LOW_POWER_VARS) $(SHARE_OFF_SYNTH_VARS)

# the change on a copy of release 2.2's routed database
SHARE_OFF_FLOW_DIR = $(SHARE_OFF_DIR)/flow
SHARE_OFF_SETTINGS = flow/settings_$(GRADE)_share_off/share_off.tcl
SHARE_OFF_CHANGES = eco/share_off.tcl
SHARE_OFF_FINAL_DEF = $(SHARE_OFF_FLOW_DIR)/final.def
SHARE_OFF_FINAL_NETLIST = $(SHARE_OFF_FLOW_DIR)/final.v
SHARE_OFF_FINAL_GDS = $(SHARE_OFF_FLOW_DIR)/final.gds
SHARE_OFF_FLOW_SETTINGS = $(SPARES_FLOW_SETTINGS) $(SHARE_OFF_SETTINGS)
SHARE_OFF_FLOW_ENV = FLOW_ROOT=$(CURDIR) FLOW_OUT=$(abspath $(SHARE_OFF_FLOW_DIR)) FLOW_SDC=$(abspath $(GRADE_SDC_FUNC)) \
	FLOW_SDC_SHIFT=$(abspath $(GRADE_SDC_SHIFT)) FLOW_THREADS=$(GRADE_THREADS) FLOW_HOOKS=$(CURDIR)/tools/hooks \
	FLOW_HOME=$(FLOW_HOME) FLOW_SETTINGS="$(SHARE_OFF_FLOW_SETTINGS)"

# $(call share_off_stage,SCRIPT,LOG)
share_off_stage = mkdir -p $(SHARE_OFF_FLOW_DIR)/logs && $(SHARE_OFF_FLOW_ENV) $(PNR_BIN) -threads $(GRADE_THREADS) -exit \
	-no_splash flow/$(1).tcl >$(SHARE_OFF_FLOW_DIR)/logs/$(2).log 2>&1 || { tail -30 $(SHARE_OFF_FLOW_DIR)/logs/$(2).log; exit 1; }
share_off_stamp = @$(STAMP) $(1) $(2) -- $(GRADE_THREADS)

.PHONY: share-off-release share-off-layout

# release 2.2's routed layout, made by its own rules
share-off-release: spares-source
	$(MAKE) --no-print-directory spares-layout

share-off-layout: share-off-release
	$(MAKE) --no-print-directory $(SHARE_OFF_FINAL_GDS) $(SHARE_OFF_FINAL_NETLIST)

$(SHARE_OFF_FLOW_DIR)/stamps/start.sha256: FORCE
	mkdir -p $(@D)
	$(call share_off_stamp,$@,$(SPARES_FLOW_DIR)/final.odb $(SPARES_FINAL_DEF))

$(SHARE_OFF_FLOW_DIR)/start.odb: $(SHARE_OFF_FLOW_DIR)/stamps/start.sha256
	cp $(SPARES_FLOW_DIR)/final.odb $@
	cp $(SPARES_FINAL_DEF) $(SHARE_OFF_FLOW_DIR)/start.def

# the change list's connections, with the changed nets' wiring removed
SHARE_OFF_CHANGE_INPUTS = $(SHARE_OFF_FLOW_DIR)/start.odb flow/share_off.tcl $(SHARE_OFF_CHANGES) $(FLOW_COMMON) \
	$(SHARE_OFF_FLOW_SETTINGS)
$(SHARE_OFF_FLOW_DIR)/stamps/15_change.sha256: $(SHARE_OFF_CHANGE_INPUTS) FORCE
	$(call share_off_stamp,$@,$(SHARE_OFF_CHANGE_INPUTS))

$(SHARE_OFF_FLOW_DIR)/15_change.def: $(SHARE_OFF_FLOW_DIR)/stamps/15_change.sha256
	export SHARE_OFF_START=$(abspath $(SHARE_OFF_FLOW_DIR))/start.odb SHARE_OFF_CHANGES=$(abspath $(SHARE_OFF_CHANGES)); \
		$(call share_off_stage,share_off,15_change)
	grep -E "^share off: [0-9]+ spares" $(SHARE_OFF_FLOW_DIR)/logs/15_change.log

# the changed nets routed with every other net held
SHARE_OFF_ROUTE_INPUTS = $(SHARE_OFF_FLOW_DIR)/15_change.def flow/share_off_route.tcl $(FLOW_COMMON) $(SHARE_OFF_FLOW_SETTINGS)
$(SHARE_OFF_FLOW_DIR)/stamps/16_routes.sha256: $(SHARE_OFF_ROUTE_INPUTS) FORCE
	$(call share_off_stamp,$@,$(SHARE_OFF_ROUTE_INPUTS))

$(SHARE_OFF_FLOW_DIR)/16_routes.def: $(SHARE_OFF_FLOW_DIR)/stamps/16_routes.sha256
	$(call share_off_stage,share_off_route,16_routes)
	grep -E "^share off route:|Number of violations" $(SHARE_OFF_FLOW_DIR)/logs/16_routes.log | tail -4

$(SHARE_OFF_FLOW_DIR)/16_routed.def: $(SHARE_OFF_FLOW_DIR)/15_change.def $(SHARE_OFF_FLOW_DIR)/16_routes.def scripts/splice_nets.py
	python3 scripts/splice_nets.py --into $(SHARE_OFF_FLOW_DIR)/15_change.def --wiring $(SHARE_OFF_FLOW_DIR)/16_routes.def \
		--nets-file $(SHARE_OFF_FLOW_DIR)/reports/share_off_routed.txt --out $@.part
	mv $@.part $@

# final views
SHARE_OFF_FINISH_INPUTS = $(SHARE_OFF_FLOW_DIR)/16_routed.def flow/share_off_finish.tcl $(FLOW_COMMON) $(SHARE_OFF_FLOW_SETTINGS)
$(SHARE_OFF_FLOW_DIR)/stamps/final.sha256: $(SHARE_OFF_FINISH_INPUTS) FORCE
	$(call share_off_stamp,$@,$(SHARE_OFF_FINISH_INPUTS))

$(SHARE_OFF_FINAL_DEF) $(SHARE_OFF_FINAL_NETLIST): $(SHARE_OFF_FLOW_DIR)/stamps/final.sha256
	$(call share_off_stage,share_off_finish,final)
	grep -E "^share off finish:" $(SHARE_OFF_FLOW_DIR)/logs/final.log

$(SHARE_OFF_FLOW_DIR)/stamps/final_gds.sha256: $(SHARE_OFF_FINAL_DEF) FORCE
	$(call share_off_stamp,$@,$(SHARE_OFF_FINAL_DEF))

$(SHARE_OFF_FINAL_GDS): $(SHARE_OFF_FLOW_DIR)/stamps/final_gds.sha256
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(SHARE_OFF_FLOW_DIR)/klayout.lyt --reference-dir $(SHARE_OFF_FLOW_DIR) --lef-files $(FLOW_LEFS)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(SHARE_OFF_FINAL_DEF) \
		-rd in_files="$(GDS_FILES)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
		-rd tech_file=$(SHARE_OFF_FLOW_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
		>$(SHARE_OFF_FLOW_DIR)/logs/gds.log 2>&1 || { tail -30 $(SHARE_OFF_FLOW_DIR)/logs/gds.log; exit 1; }

# Sign-off and the own checks of release 2.3 are release 2.2's rules on the changed layout, with the list of the
# spares left free. They keep release 2.1's synthesis and flow folders, which they only read: with the patched
# netlist named there, the flow's rules would lay release 2.1 out again from it.
SHARE_OFF_LIST = $(SHARE_OFF_DIR)/checks/spares/spares.tsv
SHARE_OFF_VARS = $(LOW_POWER_VARS) FINAL_DEF=$(SHARE_OFF_FINAL_DEF) \
	FINAL_NETLIST=$(SHARE_OFF_FINAL_NETLIST) FINAL_GDS=$(SHARE_OFF_FINAL_GDS) CHECK_DIR=$(SHARE_OFF_DIR)/checks \
	VIEW_DIR=$(SHARE_OFF_DIR)/views IR_DIR=$(SHARE_OFF_DIR)/ir TIMING_DIR=$(SHARE_OFF_DIR)/timing \
	TIMING_EXCERPT=runs/timing_excerpt_$(GRADE)_share_off.txt SIGNOFF_CONFIG=$(SHARE_OFF_SIGNOFF_CONFIG) \
	DOC_PICTURE=doc/images/layout_$(GRADE)_share_off.png SPARE_LIST=$(SHARE_OFF_LIST)
SHARE_OFF_VARS += $(SHARE_OFF_CHECK_VARS)
SHARE_OFF_KEEP = -o $(SHARE_OFF_FINAL_DEF) -o $(SHARE_OFF_FINAL_NETLIST) -o $(SHARE_OFF_FINAL_GDS)

SHARE_OFF_CHECKS = check-spares check-vt check-utilization-final check-clocks check-scan check-xprop views check-views \
	ir-report check-pins timing-report
SHARE_OFF_PLACED_CHECKS = check-placed check-floorplan

.PHONY: share-off-signoff share-off-checks

share-off-signoff: share-off-layout share-off-synth $(MACRO_POWER_LIBS)
	signoff run $(SHARE_OFF_SIGNOFF_CONFIG) -j $(GRADE_THREADS) -D build=$(BUILD) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT))

share-off-checks: share-off-layout
	status=0; \
	for check in $(SHARE_OFF_CHECKS); do \
		$(MAKE) --no-print-directory $(SHARE_OFF_KEEP) $$check $(SHARE_OFF_VARS) $(GRADE_CHECK_VARS) \
			|| { echo "FAILED: share off $$check"; status=1; }; \
	done; \
	for check in $(SHARE_OFF_PLACED_CHECKS); do \
		$(MAKE) --no-print-directory $(SHARE_OFF_KEEP) $$check $(SHARE_OFF_VARS) PLACED_DEF=$(SHARE_OFF_FINAL_DEF) \
			|| { echo "FAILED: share off $$check"; status=1; }; \
	done; \
	exit $$status

# any other target of the release's rules on the changed layout: make share-off-check-clocks
share-off-%: share-off-source
	$(MAKE) --no-print-directory $(SHARE_OFF_KEEP) $* $(SHARE_OFF_VARS) $(GRADE_CHECK_VARS)

# reference model: its own tests, then each scenario with sharing on and with SHARE_OFF set from reset
.PHONY: share-off-model
share-off-model: $(SHARE_OFF_DESIGN)
	python3 $(SHARE_OFF_SRC)/model/test_model.py
	for scenario in $(SHARE_OFF_SRC)/tests/cases/scenario_*.commands.hex; do \
		python3 $(SHARE_OFF_SRC)/model/egr_model.py $${scenario%.commands.hex} || exit 1; \
		python3 $(SHARE_OFF_SRC)/model/egr_model.py --share-off $${scenario%.commands.hex} || exit 1; \
	done

# the worst paths to every register that the changed nets reach, in release 2.2 and in release 2.3, each on its
# own sign-off parasitics
SHARE_OFF_PATHS_DIR = $(SHARE_OFF_DIR)/paths
SPARES_SIGNOFF_DIR ?= $(BUILD)/signoff/cavally_egr-1200-spares
SHARE_OFF_SIGNOFF_DIR ?= $(BUILD)/signoff/cavally_egr-1200-share-off
share_off_paths = PATHS_DEF=$(2) PATHS_SPEF=$(3)/parasitics/$(5).spef PATHS_MODE=$(4) PATHS_CORNER=$(5) \
	PATHS_SDC=$(if $(filter func,$(4)),$(GRADE_SDC_FUNC),$(GRADE_SDC_SHIFT)) PATHS_ENDS=$(SHARE_OFF_PATHS_DIR)/ends.txt \
	PATHS_MACRO_LIBS="$(MACRO_POWER_LIBS)" PATHS_OUT=$(SHARE_OFF_PATHS_DIR)/$(1).$(4).$(5).txt \
	$(PNR) scripts/report_change_paths.tcl >$(SHARE_OFF_PATHS_DIR)/$(1).$(4).$(5).log 2>&1 \
	|| { tail -5 $(SHARE_OFF_PATHS_DIR)/$(1).$(4).$(5).log; exit 1; }

.PHONY: share-off-paths
share-off-paths: $(MACRO_POWER_LIBS)
	mkdir -p $(SHARE_OFF_PATHS_DIR)
	python3 scripts/net_endpoints.py --netlist $(SHARE_OFF_FINAL_NETLIST) --lib-dir $(PLATFORM_DIR)/lib/NLDM \
		--nets-file $(SHARE_OFF_FLOW_DIR)/reports/share_off_nets.txt --out $(SHARE_OFF_PATHS_DIR)/ends.txt
	$(foreach mode,func shift,$(foreach corner,SS FF, \
		$(call share_off_paths,release,$(SPARES_FINAL_DEF),$(SPARES_SIGNOFF_DIR),$(mode),$(corner)); \
		$(call share_off_paths,change,$(SHARE_OFF_FINAL_DEF),$(SHARE_OFF_SIGNOFF_DIR),$(mode),$(corner));))
	cat $(SHARE_OFF_PATHS_DIR)/release.*.*.txt >$(SHARE_OFF_PATHS_DIR)/release.txt
	cat $(SHARE_OFF_PATHS_DIR)/change.*.*.txt >$(SHARE_OFF_PATHS_DIR)/change.txt
	grep -h "^report_change_paths" $(SHARE_OFF_PATHS_DIR)/*.log
	python3 scripts/change_paths_excerpt.py --release $(SHARE_OFF_PATHS_DIR)/release.txt --change $(SHARE_OFF_PATHS_DIR)/change.txt \
		--title "Paths of release 2.2 reached by the SHARE_OFF change, commit $$(git rev-parse --short HEAD)" \
		--made-by "make share-off-paths" --before-name "release 2.2" \
		--named 'spare_|held_rdata\[0\]|shareable' >runs/share_off_paths_excerpt.txt
	cat runs/share_off_paths_excerpt.txt

# where the change put its connections, for the integration notes
.PHONY: share-off-picture
share-off-picture:
	mkdir -p doc/images
	python3 scripts/draw_share_off_map.py --def $(SHARE_OFF_FINAL_DEF) --lef $(MACRO_LEFS) \
		--used $(SHARE_OFF_FLOW_DIR)/reports/share_off_spares.tsv --nets $(SHARE_OFF_FLOW_DIR)/reports/share_off_nets.txt \
		--title "Release 2.3: spares used for register CTRL on the release 2.2 layout" --out doc/images/share_off_1200.png

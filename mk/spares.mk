# release 2.2: release 2.1's routed layout with spare cells in its base layers, for later metal-only changes
SPARES_DIR ?= $(BUILD)/g$(GRADE)_spares
SPARES_FLOW_DIR = $(SPARES_DIR)/flow
SPARES_SETTINGS = flow/settings_$(GRADE)_spares/spares.tcl
SPARES_SIGNOFF_CONFIG = signoff/cavally_egr_$(GRADE)_spares.toml
SPARES_START_DIR = $(LOW_POWER_FLOW_DIR)
SPARES_FINAL_DEF = $(SPARES_FLOW_DIR)/final.def
SPARES_FINAL_NETLIST = $(SPARES_FLOW_DIR)/final.v
SPARES_FINAL_GDS = $(SPARES_FLOW_DIR)/final.gds
SPARES_LIST = $(SPARES_DIR)/checks/spares/spares.tsv

# a trial inserts only the first clusters
SPARES_CLUSTERS ?=

SPARES_FLOW_SETTINGS = $(call low_power_settings,floorplan place cts route) $(SPARES_SETTINGS)
SPARES_FLOW_ENV = FLOW_ROOT=$(CURDIR) FLOW_OUT=$(abspath $(SPARES_FLOW_DIR)) FLOW_SDC=$(abspath $(GRADE_SDC_FUNC)) \
	FLOW_SDC_SHIFT=$(abspath $(GRADE_SDC_SHIFT)) FLOW_THREADS=$(GRADE_THREADS) FLOW_HOOKS=$(CURDIR)/tools/hooks \
	FLOW_HOME=$(FLOW_HOME) FLOW_SETTINGS="$(SPARES_FLOW_SETTINGS)"

# $(call spares_stage,SCRIPT,LOG)
spares_stage = mkdir -p $(SPARES_FLOW_DIR)/logs && $(SPARES_FLOW_ENV) $(PNR_BIN) -threads $(GRADE_THREADS) -exit -no_splash \
	flow/$(1).tcl >$(SPARES_FLOW_DIR)/logs/$(2).log 2>&1 || { tail -30 $(SPARES_FLOW_DIR)/logs/$(2).log; exit 1; }
spares_stamp = @$(STAMP) $(1) $(2) -- $(GRADE_THREADS) $(SPARES_CLUSTERS)

.PHONY: spares-release spares-layout spares-front spares-signoff spares-checks spares-source

# release 2.1's routed layout, made by its own rules
spares-release: low-power-source
	$(MAKE) --no-print-directory low-power-final low-power-gds

spares-source: low-power-source

spares-layout: spares-release
	$(MAKE) --no-print-directory $(SPARES_FINAL_GDS) $(SPARES_FINAL_NETLIST)

# start: a copy of release 2.1's database
$(SPARES_FLOW_DIR)/stamps/start.sha256: FORCE
	mkdir -p $(@D)
	$(call spares_stamp,$@,$(SPARES_START_DIR)/final.odb $(SPARES_START_DIR)/final.def)

$(SPARES_FLOW_DIR)/start.odb: $(SPARES_FLOW_DIR)/stamps/start.sha256
	cp $(SPARES_START_DIR)/final.odb $@
	cp $(SPARES_START_DIR)/final.def $(SPARES_FLOW_DIR)/start.def

# spares placed and tied
SPARES_PLACE_INPUTS = $(SPARES_FLOW_DIR)/start.odb flow/spares.tcl $(FLOW_COMMON) $(SPARES_FLOW_SETTINGS)
$(SPARES_FLOW_DIR)/stamps/13_spares.sha256: $(SPARES_PLACE_INPUTS) FORCE
	$(call spares_stamp,$@,$(SPARES_PLACE_INPUTS))

$(SPARES_FLOW_DIR)/13_spares.def: $(SPARES_FLOW_DIR)/stamps/13_spares.sha256
	export SPARES_START=$(abspath $(SPARES_FLOW_DIR))/start.odb $(if $(SPARES_CLUSTERS),SPARES_CLUSTERS=$(SPARES_CLUSTERS)); \
		$(call spares_stage,spares,13_spares)
	grep -E "^spares:" $(SPARES_FLOW_DIR)/logs/13_spares.log | grep -v "cluster " || true

# tie nets routed on the lowest layers with every other net held
SPARES_ROUTE_INPUTS = $(SPARES_FLOW_DIR)/13_spares.def flow/spares_route.tcl $(FLOW_COMMON) $(SPARES_FLOW_SETTINGS)
$(SPARES_FLOW_DIR)/stamps/14_ties.sha256: $(SPARES_ROUTE_INPUTS) FORCE
	$(call spares_stamp,$@,$(SPARES_ROUTE_INPUTS))

$(SPARES_FLOW_DIR)/14_ties.def: $(SPARES_FLOW_DIR)/stamps/14_ties.sha256
	export SPARES_ROUTE_FROM=13_spares SPARES_ROUTE_TO=14_ties; $(call spares_stage,spares_route,14_ties)
	grep -E "^spares route:|DRT-0199|Number of violations" $(SPARES_FLOW_DIR)/logs/14_ties.log | tail -4

$(SPARES_FLOW_DIR)/14_spares_routed.def: $(SPARES_FLOW_DIR)/13_spares.def $(SPARES_FLOW_DIR)/14_ties.def scripts/splice_nets.py
	python3 scripts/splice_nets.py --into $(SPARES_FLOW_DIR)/13_spares.def --wiring $(SPARES_FLOW_DIR)/14_ties.def \
		--nets 'spare_tie_*' --out $@.part
	mv $@.part $@

# final views
SPARES_FINISH_INPUTS = $(SPARES_FLOW_DIR)/14_spares_routed.def flow/spares_finish.tcl $(FLOW_COMMON) $(SPARES_FLOW_SETTINGS)
$(SPARES_FLOW_DIR)/stamps/final.sha256: $(SPARES_FINISH_INPUTS) FORCE
	$(call spares_stamp,$@,$(SPARES_FINISH_INPUTS))

$(SPARES_FINAL_DEF) $(SPARES_FINAL_NETLIST): $(SPARES_FLOW_DIR)/stamps/final.sha256
	export SPARES_FINISH_FROM=14_spares_routed; $(call spares_stage,spares_finish,final)
	grep -E "^spares finish:" $(SPARES_FLOW_DIR)/logs/final.log

$(SPARES_FLOW_DIR)/stamps/final_gds.sha256: $(SPARES_FINAL_DEF) FORCE
	$(call spares_stamp,$@,$(SPARES_FINAL_DEF))

$(SPARES_FINAL_GDS): $(SPARES_FLOW_DIR)/stamps/final_gds.sha256
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(SPARES_FLOW_DIR)/klayout.lyt --reference-dir $(SPARES_FLOW_DIR) --lef-files $(FLOW_LEFS)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(SPARES_FINAL_DEF) \
		-rd in_files="$(GDS_FILES)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
		-rd tech_file=$(SPARES_FLOW_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py >$(SPARES_FLOW_DIR)/logs/gds.log 2>&1 \
		|| { tail -30 $(SPARES_FLOW_DIR)/logs/gds.log; exit 1; }

# sign-off and the own checks of release 2.2: release 2.1's rules on the layout with spares, with the spare
# list for the clock and scan checks; floorplan and placed utilization stay release 2.1's
SPARES_VARS = $(LOW_POWER_VARS) FINAL_DEF=$(SPARES_FINAL_DEF) FINAL_NETLIST=$(SPARES_FINAL_NETLIST) \
	FINAL_GDS=$(SPARES_FINAL_GDS) CHECK_DIR=$(SPARES_DIR)/checks VIEW_DIR=$(SPARES_DIR)/views IR_DIR=$(SPARES_DIR)/ir \
	TIMING_DIR=$(SPARES_DIR)/timing TIMING_EXCERPT=runs/timing_excerpt_$(GRADE)_spares.txt \
	SIGNOFF_CONFIG=$(SPARES_SIGNOFF_CONFIG) DOC_PICTURE=doc/images/layout_$(GRADE)_spares.png SPARE_LIST=$(SPARES_LIST)
SPARES_KEEP = -o $(SPARES_FINAL_DEF) -o $(SPARES_FINAL_NETLIST) -o $(SPARES_FINAL_GDS)
SPARES_CHECKS = check-spares check-vt check-utilization-final check-clocks check-scan check-xprop views check-views \
	ir-report check-pins timing-report
SPARES_PLACED_CHECKS = check-placed check-floorplan

spares-front: spares-source $(MACRO_POWER_LIBS)
	signoff run $(SPARES_SIGNOFF_CONFIG) -j $(THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/spares_front \
		--only lock,design

spares-signoff: spares-layout $(MACRO_POWER_LIBS)
	signoff run $(SPARES_SIGNOFF_CONFIG) -j $(GRADE_THREADS) -D build=$(BUILD) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT))

spares-checks: spares-layout
	status=0; \
	for check in $(SPARES_CHECKS); do \
		$(MAKE) --no-print-directory $(SPARES_KEEP) $$check $(SPARES_VARS) $(GRADE_CHECK_VARS) \
			|| { echo "FAILED: spares $$check"; status=1; }; \
	done; \
	for check in $(SPARES_PLACED_CHECKS); do \
		$(MAKE) --no-print-directory $(SPARES_KEEP) $$check $(SPARES_VARS) PLACED_DEF=$(SPARES_FINAL_DEF) \
			|| { echo "FAILED: spares $$check"; status=1; }; \
	done; \
	exit $$status

# any other target of the release's rules on the layout with spares: make spares-doc-picture
spares-%: spares-source
	$(MAKE) --no-print-directory $(SPARES_KEEP) $* $(SPARES_VARS) $(GRADE_CHECK_VARS)

# where the clusters stand, for the integration notes, from the spare check's list
.PHONY: spares-picture
spares-picture:
	mkdir -p doc/images
	python3 scripts/draw_spare_map.py --def $(SPARES_FINAL_DEF) --lef $(MACRO_LEFS) --cell-lef $(CELL_LEFS) --spares $(SPARES_LIST) \
		--tile $$(awk '/^set spare_tile / {print $$3}' $(SPARES_SETTINGS)) \
		--title "Release 2.2: spare cells on the release 2.1 layout" --out doc/images/spares_1200.png

# the spare list for the block owner, from the spare check's list of the release layout
.PHONY: spares-list
spares-list:
	test -f $(SPARES_LIST) || { echo "spares-list: no $(SPARES_LIST), make spares-check-spares first"; exit 1; }
	{ echo "# written by make spares-list from the list of scripts/check_spares.py on $(SPARES_FINAL_DEF)" \
		"(SHA-256 $$(sha256sum $(SPARES_FINAL_DEF) | cut -c1-16)); places are lower-left corners in um"; \
		cat $(SPARES_LIST); } >doc/spares_$(GRADE).tsv
	wc -l doc/spares_$(GRADE).tsv

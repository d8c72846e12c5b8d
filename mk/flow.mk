PNR ?= $(error PNR, the place-and-route command, comes from tools/tools.mk)
OPENROAD ?= openroad -no_init -no_splash -exit
KLAYOUT ?= klayout
TOP ?= cavally_egr
BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v
SDC_FUNC ?= constraints/cavally_egr_func.sdc
SDC_SHIFT ?= constraints/cavally_egr_shift.sdc
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# the placed layout is the one after legalization and timing repair
PLACED_DEF = $(FLOW_DIR)/5_place.def
PLACED_NETLIST = $(FLOW_DIR)/5_place.v
FINAL_DEF = $(FLOW_DIR)/final.def
FINAL_NETLIST = $(FLOW_DIR)/final.v
FINAL_GDS = $(FLOW_DIR)/final.gds

BUMP_VIEW = flow/bumps/cavally_egr.bumps
FLOW_COMMON = flow/settings.tcl flow/common.tcl
FLOW_ENV = FLOW_ROOT=$(CURDIR) FLOW_OUT=$(abspath $(FLOW_DIR)) FLOW_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	FLOW_SDC=$(abspath $(SDC_FUNC)) FLOW_SDC_SHIFT=$(abspath $(SDC_SHIFT)) FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(CURDIR)/tools/hooks FLOW_HOME=$(FLOW_HOME)
GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeregfile_128x64 fakeram7_64x256 fakeram_32x46 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: floorplan place cts route repair final gds picture bumps pins check-floorplan

# files that a variant's floorplan settings read, such as an earlier release's pin view
FLOW_FLOORPLAN_INPUTS ?=

# A variant's settings over flow/settings.tcl, for the stages from the floorplan to the grid, for placement,
# for the clock tree and for routing to the end; each list holds those of the stages before it too.
FLOW_SETTINGS_FLOORPLAN ?=
FLOW_SETTINGS_PLACE ?= $(FLOW_SETTINGS_FLOORPLAN)
FLOW_SETTINGS_CTS ?= $(FLOW_SETTINGS_PLACE)
FLOW_SETTINGS_ROUTE ?= $(FLOW_SETTINGS_CTS)

# $(call run_stage,SCRIPT,LOG,SETTINGS)
run_stage = mkdir -p $(FLOW_DIR)/logs && $(FLOW_ENV) $(if $(3),FLOW_SETTINGS="$(abspath $(3))") $(PNR) flow/$(1).tcl \
	>$(FLOW_DIR)/logs/$(2).log 2>&1 \
	|| { tail -30 $(FLOW_DIR)/logs/$(2).log; exit 1; }

floorplan: $(FLOW_DIR)/3_grid.odb
place: $(PLACED_DEF)
cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/7_route.odb
repair: $(FLOW_DIR)/8_eco.spef
final: $(FINAL_DEF)
gds: $(FINAL_GDS)

$(eval $(call stage_stamp,$(FLOW_DIR)/stamps/1_floorplan.sha256,$(SYNTH_NETLIST) $(SDC_FUNC) $(SDC_SHIFT) flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SETTINGS_FLOORPLAN) $(FLOW_FLOORPLAN_INPUTS)))
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/stamps/1_floorplan.sha256
	$(call run_stage,floorplan,1_floorplan,$(FLOW_SETTINGS_FLOORPLAN))

$(eval $(call stage_stamp,$(FLOW_DIR)/stamps/2_scan.sha256,$(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_SETTINGS_FLOORPLAN)))
$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/stamps/2_scan.sha256
	$(call run_stage,scan_swap,2_scan,$(FLOW_SETTINGS_FLOORPLAN))

$(eval $(call stage_stamp,$(FLOW_DIR)/stamps/3_grid.sha256,$(FLOW_DIR)/2_scan.odb flow/grid.tcl $(BUMP_VIEW) $(FLOW_SETTINGS_FLOORPLAN)))
$(FLOW_DIR)/3_grid.odb: $(FLOW_DIR)/stamps/3_grid.sha256
	$(call run_stage,grid,3_grid,$(FLOW_SETTINGS_FLOORPLAN))

$(eval $(call stage_stamp,$(FLOW_DIR)/stamps/4_global_place.sha256,$(FLOW_DIR)/3_grid.odb flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_SETTINGS_PLACE)))
$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/stamps/4_global_place.sha256
	$(call run_stage,global_place,4_global_place,$(FLOW_SETTINGS_PLACE))

$(eval $(call stage_stamp,$(FLOW_DIR)/stamps/5_place.sha256,$(FLOW_DIR)/4_global_place.odb flow/detail_place.tcl $(FLOW_SETTINGS_PLACE)))
$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/stamps/5_place.sha256
	$(call run_stage,detail_place,5_place,$(FLOW_SETTINGS_PLACE))

$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW_DIR)/5_place.odb

$(eval $(call stage_stamp,$(FLOW_DIR)/stamps/6_cts.sha256,$(FLOW_DIR)/5_place.odb flow/cts.tcl flow/scan_reorder.tcl $(FLOW_SETTINGS_CTS)))
$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/stamps/6_cts.sha256
	$(call run_stage,cts,6_cts,$(FLOW_SETTINGS_CTS))

# the stage that routing starts from: the clock tree's, or one after it that a layout's rules add
ROUTE_FROM ?= 6_cts
$(eval $(call stage_stamp,$(FLOW_DIR)/stamps/7_route.sha256,$(FLOW_DIR)/$(ROUTE_FROM).odb flow/route.tcl $(FLOW_SETTINGS_ROUTE)))
$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/stamps/7_route.sha256
	export ROUTE_FROM=$(ROUTE_FROM); $(call run_stage,route,7_route,$(FLOW_SETTINGS_ROUTE))

# post-route timing repair on extracted parasitics, at the fast corner and then at the slow one,
# each repair and extraction in a session of its own
$(eval $(call stage_stamp,$(FLOW_DIR)/stamps/7_route_spef.sha256,$(FLOW_DIR)/7_route.odb flow/extract.tcl $(FLOW_SETTINGS_ROUTE)))
$(FLOW_DIR)/7_route.spef: $(FLOW_DIR)/stamps/7_route_spef.sha256
	export EXTRACT_STAGE=7_route; $(call run_stage,extract,7_extract,$(FLOW_SETTINGS_ROUTE))

$(eval $(call stage_stamp,$(FLOW_DIR)/stamps/8_eco_hold.sha256,$(FLOW_DIR)/7_route.odb $(FLOW_DIR)/7_route.spef flow/eco.tcl $(FLOW_SETTINGS_ROUTE)))
$(FLOW_DIR)/8_eco_hold.odb: $(FLOW_DIR)/stamps/8_eco_hold.sha256
	export FLOW_CORNER=fast ECO_FROM=7_route ECO_TO=8_eco_hold; $(call run_stage,eco,8_eco_hold,$(FLOW_SETTINGS_ROUTE))

$(eval $(call stage_stamp,$(FLOW_DIR)/stamps/8_eco_hold_spef.sha256,$(FLOW_DIR)/8_eco_hold.odb flow/extract.tcl $(FLOW_SETTINGS_ROUTE)))
$(FLOW_DIR)/8_eco_hold.spef: $(FLOW_DIR)/stamps/8_eco_hold_spef.sha256
	export EXTRACT_STAGE=8_eco_hold; $(call run_stage,extract,8_extract_hold,$(FLOW_SETTINGS_ROUTE))

$(eval $(call stage_stamp,$(FLOW_DIR)/stamps/8_eco.sha256,$(FLOW_DIR)/8_eco_hold.odb $(FLOW_DIR)/8_eco_hold.spef flow/eco.tcl $(FLOW_SETTINGS_ROUTE)))
$(FLOW_DIR)/8_eco.odb: $(FLOW_DIR)/stamps/8_eco.sha256
	export FLOW_CORNER=slow ECO_FROM=8_eco_hold ECO_TO=8_eco; $(call run_stage,eco,8_eco,$(FLOW_SETTINGS_ROUTE))

$(eval $(call stage_stamp,$(FLOW_DIR)/stamps/8_eco_spef.sha256,$(FLOW_DIR)/8_eco.odb flow/extract.tcl $(FLOW_SETTINGS_ROUTE)))
$(FLOW_DIR)/8_eco.spef: $(FLOW_DIR)/stamps/8_eco_spef.sha256
	export EXTRACT_STAGE=8_eco; $(call run_stage,extract,8_extract,$(FLOW_SETTINGS_ROUTE))

$(eval $(call stage_stamp,$(FLOW_DIR)/stamps/final.sha256,$(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/8_eco.spef flow/finish.tcl $(FLOW_SETTINGS_ROUTE)))
$(FINAL_DEF) $(FINAL_NETLIST): $(FLOW_DIR)/stamps/final.sha256
	$(call run_stage,finish,9_final,$(FLOW_SETTINGS_ROUTE))

# GDS merge in KLayout, with a run-time technology file whose LEF paths count from the DEF's folder
$(eval $(call stage_stamp,$(FLOW_DIR)/stamps/final_gds.sha256,$(FINAL_DEF)))
$(FINAL_GDS): $(FLOW_DIR)/stamps/final_gds.sha256
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(FLOW_DIR)/klayout.lyt --reference-dir $(FLOW_DIR) --lef-files $(FLOW_LEFS)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(FINAL_DEF) \
		-rd in_files="$(GDS_FILES)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
		-rd tech_file=$(FLOW_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py >$(FLOW_DIR)/logs/gds.log 2>&1 \
		|| { tail -30 $(FLOW_DIR)/logs/gds.log; exit 1; }

# timing, endpoints under the limit by unit and congestion per layer of a stage before routing, to judge a layout
REPORT_STAGE ?= 5_place

.PHONY: report-place
report-place: $(FLOW_DIR)/$(REPORT_STAGE).odb
	export REPORT_STAGE=$(REPORT_STAGE); $(call run_stage,report_place,report_$(REPORT_STAGE),$(FLOW_SETTINGS_ROUTE))
	cat $(FLOW_DIR)/reports/$(REPORT_STAGE)/summary.rpt
	grep -A12 "Final congestion report" $(FLOW_DIR)/logs/report_$(REPORT_STAGE).log
	grep "GRT-9011" $(FLOW_DIR)/logs/report_$(REPORT_STAGE).log

# pictures for the README
picture: $(FLOW_DIR)/reports/layout.png

$(FLOW_DIR)/reports/layout.png: $(FINAL_DEF) flow/picture.tcl
	FLOW_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/picture.tcl

# pin view of release 1.1's routed layout, which later layouts of the block keep
PIN_VIEW = flow/pins/cavally_egr.pins

pins: $(BUILD)/eco/flow/final.def
	python3 flow/pins/make_pins.py $< "release 1.1" >$(PIN_VIEW)

# bump view from the die of the last floorplan
bumps: $(FLOW_DIR)/1_floorplan.odb
	tclsh flow/bumps/make_bumps.tcl $$(awk '/^die/ {print $$2, $$4; exit}' $(FLOW_DIR)/reports/floorplan.rpt) >$(BUMP_VIEW)

# A layout with an outline of its own names its floorplan settings, and the slot that its die must fit, for the check.
FLOORPLAN_CHECK_SETTINGS ?=
SLOT_WIDTH_UM ?=
SLOT_HEIGHT_UM ?=
floorplan_settings_env = $(if $(FLOORPLAN_CHECK_SETTINGS), FLOW_SETTINGS="$(abspath $(FLOORPLAN_CHECK_SETTINGS))")
floorplan_slot_env = $(if $(SLOT_WIDTH_UM)$(SLOT_HEIGHT_UM), SLOT_WIDTH_UM=$(SLOT_WIDTH_UM) SLOT_HEIGHT_UM=$(SLOT_HEIGHT_UM))

check-floorplan: $(PLACED_DEF)
	FLOW_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(PLACED_DEF) CHECK_SCAN=1 SPARE_LIST=$(SPARE_LIST)$(floorplan_settings_env)$(floorplan_slot_env) \
		$(OPENROAD) scripts/check_floorplan.tcl

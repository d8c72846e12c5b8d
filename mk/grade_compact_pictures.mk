# (named after grade_compact.mk, whose COMPACT_ names the rules below use)
# release 3.0's floorplan beside release 2.3's, and the placement density of release 3.0 and release 2.1
COMPACT_DENSITY_DIR = $(COMPACT_DIR)/checks/density
LOW_POWER_DENSITY_DIR = $(LOW_POWER_DIR)/checks/density
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
picture_setting = $$(awk '/^set $(1) / {print $$3}' flow/settings.tcl)

# The layouts are no prerequisites, so that these targets never start a flow stage. A missing file fails the script.
.PHONY: compact-floorplan-picture compact-density
compact-floorplan-picture:
	mkdir -p doc/images
	python3 scripts/draw_floorplans.py --lef $(PICTURE_LEFS) --halo $(call picture_setting,macro_halo) \
		--pad $(call picture_setting,bump_pad_size) --slot $(COMPACT_SLOT_WIDTH_UM) $(COMPACT_SLOT_HEIGHT_UM) \
		--panel "Release 2.3 (floorplan of release 2.1)" $(SHARE_OFF_FINAL_DEF) $(BUMP_VIEW) \
			$(LOW_POWER_FLOW_DIR)/reports/floorplan.rpt \
		--panel "Release 3.0" $(COMPACT_PLACED_DEF) $(COMPACT_BUMP_VIEW) $(COMPACT_FLOW_DIR)/reports/floorplan.rpt \
		--out doc/images/floorplan_$(GRADE)_compact.png

# $(call density_map,DEF,FOLDER,TITLE)
density_map = mkdir -p $(2) && python3 scripts/density_map.py --def $(1) --lef $(PICTURE_LEFS) \
	--halo $(call picture_setting,macro_halo) --title $(3) --table $(2)/density.txt --out $(2)/density.png

compact-density:
	$(call density_map,$(COMPACT_PLACED_DEF),$(COMPACT_DENSITY_DIR),"Release 3.0: placement density after detailed placement")
	$(call density_map,$(LOW_POWER_PLACED_DEF),$(LOW_POWER_DENSITY_DIR),"Release 2.1: placement density after detailed placement")
	mkdir -p doc/images
	cp $(COMPACT_DENSITY_DIR)/density.png doc/images/density_$(GRADE)_compact.png

# clock tree, routing, final database, GDS and the tile's views for the top

KIT_CELL_GDS := $(foreach vt,$(KIT_VTS),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LAYER_MAP := $(KIT)/KLayout/asap7.lyt
export KIT_RCX

# the stages after placement load the slow and the fast corner side by side
# (macros too, each corner with its own view), with the clock arrival inside the hardened blocks
backend_env = $(call layout_env,$(1)) FLOW_LIBS= FLOW_LIBS_SS="$(KIT_SLOW_LIBS)" FLOW_LIBS_FF="$(KIT_FAST_LIBS)" \
  FLOW_MACRO_LIBS= FLOW_MACRO_LIBS_SS="$(MACRO_LIBS_SS_$(1))" FLOW_MACRO_LIBS_FF="$(MACRO_LIBS_FF_$(1))" \
  FLOW_BLOCK_CLOCKS="$(BLOCK_CLOCKS_$(1))"

# the top's tree hangs the macros and the tiles on the register tree itself
CTS_$(TILE) := flow/cts.tcl
CTS_$(TOP) := flow/cts_top.tcl

# scripts that a stage sources besides its own
STAGE_SCRIPTS_eco := flow/leakage.tcl

# level, stage, script, database it starts from, settings sections
define backend_stage
$(BUILD)/$(1)/$(2).hash: $(4) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)) $(MACRO_LIBS_FF_$(1)) $(BLOCK_CLOCKS_$(1)) FORCE
	@$(STAMP) $$@ --settings flow/$(1).cfg --sections "$(5)" \
	  --text "$(GRADE_TEXT) $(KIT_SLOW_LIBS) $(KIT_FAST_LIBS) $(FLOW_DONT_USE) $(KIT_RCX)" \
	  $(3) flow/load.tcl flow/check_spares.tcl flow/corners.tcl flow/scan_restitch.tcl $(STAGE_SCRIPTS_$(2)) $(SDC_$(1)) $(4) $(MACRO_LEFS_$(1)) \
	  $(MACRO_LIBS_$(1)) $(MACRO_LIBS_FF_$(1)) $(BLOCK_CLOCKS_$(1))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	@$$(call run_logged,$(1),$(2),$(call backend_env,$(1)) $(PNR_$(1)) $(3))
endef

define backend_rules
$(call backend_stage,$(1),cts,$(CTS_$(1)),$(BUILD)/$(1)/placed.odb,routing cts)
$(call backend_stage,$(1),route,flow/route.tcl,$(BUILD)/$(1)/cts.odb,routing route)
$(call backend_stage,$(1),eco,flow/eco.tcl,$(BUILD)/$(1)/route.odb,routing route eco)
$(call backend_stage,$(1),final,flow/finish.tcl,$(BUILD)/$(1)/eco.odb,finish)

# the final stage writes the DEF and the netlist beside the database; rules that read them
# name the database, since make would not see a file that a rule without a recipe rewrote
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.odb

# the GDS: routed database streamed with the kit's layer map, cells merged from the kit's GDS
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb scripts/stream_gds.py $(KIT_CELL_GDS) $(MACRO_GDS_$(1))
	@$$(call run_logged,$(1),gds,python3 scripts/stream_gds.py --def $(BUILD)/$(1)/final.def --layer-map $(KIT_LAYER_MAP) \
	  --lef $(KIT_TECH_LEF) $(foreach lef,$(KIT_CELL_LEFS) $(MACRO_LEFS_$(1)),--lef $(lef)) \
	  $(foreach gds,$(KIT_CELL_GDS) $(MACRO_GDS_$(1)),--gds $(gds)) $(GDS_OPTIONS_$(1)) --out $$@)

# clock slew at the typical corner, where sign-off sets its limit, in a session of its own
$(BUILD)/$(1)/reports/clock_slew_tt.txt: $(BUILD)/$(1)/final.odb flow/clock_slew.tcl
	@$$(call run_logged,$(1),clock_slew,$(call layout_env,$(1)) FLOW_LIBS="$(KIT_TYPICAL_LIBS)" \
	  FLOW_MACRO_LIBS="$(MACRO_LIBS_TT_$(1))" $(PNR_$(1)) flow/clock_slew.tcl)

$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-final: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v $(BUILD)/$(1)/reports/clock_slew_tt.txt
endef

$(eval $(call backend_rules,$(TILE)))

# the top places the routed tile, so its views follow the final database
$(VIEWS)/$(TILE).hash: $(BUILD)/$(TILE)/final.odb
$(VIEW_FILES): $(BUILD)/$(TILE)/final.odb

# constraints of each mode as timed on the routed layout, once for each speed grade, since
# the same mode files read the grade's periods in ps from the environment
VIEW_GRADES := g1125 g10625
VIEW_PERIODS_g1125 := EGT_CORE_PERIOD=888 EGT_AXI_PERIOD=1776
VIEW_PERIODS_g10625 := EGT_CORE_PERIOD=941 EGT_AXI_PERIOD=1882

# level, its views folder, grade
define view_sdc_rule
$(2)/$(1)_%_$(3).sdc: $(BUILD)/$(1)/final.odb constraints/$(1)_%.sdc flow/write_sdc.tcl
	@$$(call run_logged,$(1),views_$$*_$(3),$$(call backend_env,$(1)) $(VIEW_PERIODS_$(3)) \
	  FLOW_MODE_SDC=constraints/$(1)_$$*.sdc FLOW_VIEW=$$@ $$(PNR_$(1)) flow/write_sdc.tcl)
endef

TILE_MODES := func shift capture bist tap
$(foreach grade,$(VIEW_GRADES),$(eval $(call view_sdc_rule,$(TILE),$(VIEWS),$(grade))))

tile-views: $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(TILE_MODES),$(VIEWS)/$(TILE)_$(mode)_$(grade).sdc))

$(TILE)-final: views tile-views

# picture of the routed tile
doc/$(TILE)_routed.png: $(BUILD)/$(TILE)/final.odb flow/image_routed.tcl
	@$(call run_logged,$(TILE),image_routed,FLOW_BUILD=$(BUILD)/$(TILE) FLOW_IMAGE=$@ \
	  FLOW_IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$(TILE)) FLOW_MACRO_LEFS="$(MACRO_LEFS_$(TILE))" $(IMAGE) flow/image_routed.tcl)

.PHONY: $(TILE)-route $(TILE)-final tile-views

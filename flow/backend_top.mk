# the top's back end: the tiles' routed layout merged into its GDS, and its hand-off views

MACRO_GDS_$(TOP) := $(BUILD)/$(TILE)/final.gds
# the kit's SRAMs come as abstracts only, so they stay empty cells in the GDS
GDS_OPTIONS_$(TOP) := --black-box 'fakeram*'

# the SRAMs' typical views at both corners, the tile's view of each corner
MACRO_LIBS_SS_$(TOP) := $(KIT_MACRO_LIBS) $(VIEWS)/$(TILE)_ss.lib
MACRO_LIBS_FF_$(TOP) := $(KIT_MACRO_LIBS) $(VIEWS)/$(TILE)_ff.lib
MACRO_LIBS_TT_$(TOP) := $(KIT_MACRO_LIBS) $(VIEWS)/$(TILE)_tt.lib

# the tree drives each tile's clock pin from the arrival inside the tile at both corners
BLOCK_CLOCKS_$(TOP) := $(VIEWS)/$(TILE)_ss.clock $(VIEWS)/$(TILE)_ff.clock

$(eval $(call backend_rules,$(TOP)))

# constraints of each mode and grade as timed on the built tree, and the routed wires
TOP_MODES := func shift capture bist tap
TOP_VIEWS := $(BUILD)/$(TOP)/views
$(foreach grade,$(VIEW_GRADES),$(eval $(call view_sdc_rule,$(TOP),$(TOP_VIEWS),$(grade))))

# the kit has one set of extraction rules, so the wires are the same at every corner
$(TOP_VIEWS)/$(TOP)_%.spef: $(BUILD)/$(TOP)/final.odb
	mkdir -p $(TOP_VIEWS)
	cp $(BUILD)/$(TOP)/final.spef $@

top-views: $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(TOP_MODES),$(TOP_VIEWS)/$(TOP)_$(mode)_$(grade).sdc)) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).spef)
$(TOP)-final: top-views

# picture of the routed top
doc/$(TOP)_routed.png: $(BUILD)/$(TOP)/final.odb flow/image_routed.tcl
	@$(call run_logged,$(TOP),image_routed,FLOW_BUILD=$(BUILD)/$(TOP) FLOW_IMAGE=$@ \
	  FLOW_IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$(TOP)) FLOW_MACRO_LEFS="$(MACRO_LEFS_$(TOP))" $(IMAGE) flow/image_routed.tcl)

.PHONY: $(TOP)-route $(TOP)-final top-views

# the route stage's first global route alone, from the tree's database, with the guides and
# the nets that scripts/congestion_nets.py reads
$(TOP)-global-route: $(BUILD)/$(TOP)/cts.odb
	@$(call run_logged,$(TOP),global_route,$(call backend_env,$(TOP)) FLOW_START=cts \
	  FLOW_OUT=$(BUILD)/$(TOP)/global_route $(PNR_$(TOP)) scripts/global_route.tcl)

.PHONY: $(TOP)-global-route

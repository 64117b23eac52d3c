# release 1.2: the lane enable, made as a functional ECO on release 1.1's routed top

ECO := egt_top_eco1
ECO_BUILD := $(BUILD)/$(ECO)
ECO_PATCH := eco/lane_enable.patch
ECO_SRC := $(BUILD)/eco1/src
ECO_COPIED := rtl tb model tests

# the release's sources with the patch applied, in build/
$(BUILD)/eco1/src.hash: FORCE
	@mkdir -p $(BUILD)/eco1
	@$(STAMP) $@ $(ECO_PATCH) $(shell git ls-files $(ECO_COPIED))

$(ECO_SRC)/applied: $(BUILD)/eco1/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git ls-files -z $(ECO_COPIED) | xargs -0 cp --parents -t $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

# the patched RTL resynthesized: the reference of the ECO's equivalence
RTL_$(ECO) = $(shell python3 scripts/design_files.py eco/$(ECO).json)
SDC_$(ECO) := $(SDC_$(TOP))
SYNTH_TOP_$(ECO) := $(TOP)
BLACKBOXES_$(ECO) := $(TILE)
SYNTH_LIBS_$(ECO) := $(KIT_MACRO_LIBS)
$(BUILD)/$(ECO)/synth.hash: $(ECO_SRC)/applied
$(eval $(call synth_rules,$(ECO)))

# the delta against release 1.1's netlist, synthesized alone and listed as cells
DELTA := lane_enable_delta
RTL_$(DELTA) = $(ECO_SRC)/rtl/egt_pkg.sv $(ECO_SRC)/rtl/egt_lane_flush.sv eco/lane_enable_register.sv eco/$(DELTA).sv
SDC_$(DELTA) := constraints/$(ECO)_delta.sdc
BLACKBOXES_$(DELTA) :=
SYNTH_LIBS_$(DELTA) :=
$(BUILD)/$(DELTA)/synth.hash: $(ECO_SRC)/applied
$(eval $(call synth_rules,$(DELTA)))

$(ECO_BUILD)/delta_cells.tcl: $(BUILD)/$(DELTA)/synth.v scripts/eco_cells.py
	mkdir -p $(ECO_BUILD)
	python3 scripts/eco_cells.py $< --out $@

# the ECO stage on the top's final database, then the top's own finish on its result
eco_env = $(call backend_env,$(TOP)) FLOW_BUILD=$(ECO_BUILD)
ECO_INPUTS := $(BUILD)/$(TOP)/final.odb $(ECO_BUILD)/delta_cells.tcl

$(ECO_BUILD)/eco.hash: $(ECO_INPUTS) $(MACRO_LEFS_$(TOP)) $(MACRO_LIBS_FF_$(TOP)) $(BLOCK_CLOCKS_$(TOP)) FORCE
	@$(STAMP) $@ --settings flow/$(TOP).cfg --sections "floorplan routing scan route eco eco_lane_enable" \
	  --text "$(KIT_SLOW_LIBS) $(KIT_FAST_LIBS) $(FLOW_DONT_USE) $(KIT_RCX)" \
	  flow/eco_lane_enable.tcl flow/load.tcl flow/corners.tcl flow/scan_restitch.tcl $(SDC_$(TOP)) \
	  $(ECO_INPUTS) $(MACRO_LEFS_$(TOP)) $(MACRO_LIBS_FF_$(TOP)) $(BLOCK_CLOCKS_$(TOP))

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.hash
	@$(call run_logged,$(ECO),eco,$(eco_env) FLOW_ECO_START=$(BUILD)/$(TOP)/final.odb \
	  FLOW_ECO_CELLS=$(ECO_BUILD)/delta_cells.tcl $(PNR_$(TOP)) flow/eco_lane_enable.tcl)

$(ECO_BUILD)/final.hash: $(ECO_BUILD)/eco.odb FORCE
	@$(STAMP) $@ --settings flow/$(TOP).cfg --sections "finish" flow/finish.tcl flow/load.tcl flow/corners.tcl \
	  $(SDC_$(TOP)) $(ECO_BUILD)/eco.odb

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.hash
	@$(call run_logged,$(ECO),final,$(eco_env) $(PNR_$(TOP)) flow/finish.tcl)

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb scripts/stream_gds.py $(KIT_CELL_GDS) $(MACRO_GDS_$(TOP))
	@$(call run_logged,$(ECO),gds,python3 scripts/stream_gds.py --def $(ECO_BUILD)/final.def --layer-map $(KIT_LAYER_MAP) \
	  --lef $(KIT_TECH_LEF) $(foreach lef,$(KIT_CELL_LEFS) $(MACRO_LEFS_$(TOP)),--lef $(lef)) \
	  $(foreach gds,$(KIT_CELL_GDS) $(MACRO_GDS_$(TOP)),--gds $(gds)) $(GDS_OPTIONS_$(TOP)) --out $@)

# the five modes' constraints as timed on the patched layout, and its wires
ECO_VIEWS := $(ECO_BUILD)/views
$(ECO_VIEWS)/$(TOP)_%.sdc: $(ECO_BUILD)/final.odb constraints/$(TOP)_%.sdc flow/write_sdc.tcl
	@$(call run_logged,$(ECO),views_$*,$(eco_env) FLOW_MODE_SDC=constraints/$(TOP)_$*.sdc \
	  FLOW_VIEW=$@ $(PNR_$(TOP)) flow/write_sdc.tcl)

$(ECO_VIEWS)/$(TOP)_%.spef: $(ECO_BUILD)/final.odb
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_BUILD)/final.spef $@

.PHONY: $(ECO)-final eco-views
eco-views: $(foreach mode,$(TOP_MODES),$(ECO_VIEWS)/$(TOP)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/$(TOP)_$(corner).spef)
$(ECO)-final: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v $(BUILD)/$(ECO)/synth.v eco-views

# picture of the ECO top with the added cells drawn over the release's
doc/$(ECO)_cells.png: $(ECO_BUILD)/final.odb scripts/layout_maps.py
	python3 scripts/layout_maps.py --eco-def $(ECO_BUILD)/final.def --eco-cells $(ECO_BUILD)/reports/eco_cells.txt \
	  --lef $(VIEWS)/$(TILE).lef $(foreach lef,$(KIT_MACRO_LEFS),--lef $(lef)) --out doc

# release 1.4: STATUS.FLUSH_ACTIVE and IDCODE version 2, made in metal alone on release 1.3's
# routed top with its spare gates

ECO := egt_top_eco2
ECO_BUILD := $(BUILD)/$(ECO)
ECO_PATCH := eco/flush_status.patch
ECO_SRC := $(BUILD)/eco2/src
ECO_COPIED := rtl tb model tests

# the release's sources with the patch applied, in build/
$(BUILD)/eco2/src.hash: FORCE
	@mkdir -p $(BUILD)/eco2
	@$(STAMP) $@ $(ECO_PATCH) $(shell git ls-files $(ECO_COPIED))

$(ECO_SRC)/applied: $(BUILD)/eco2/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git ls-files -z $(ECO_COPIED) | xargs -0 cp --parents -t $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

# the patched RTL synthesized: the ECO's reference netlist and the source of its cones
RTL_$(ECO) = $(shell python3 scripts/design_files.py eco/$(ECO).json)
SDC_$(ECO) := $(SDC_$(TOP))
SYNTH_TOP_$(ECO) := $(TOP)
BLACKBOXES_$(ECO) := $(TILE)
SYNTH_LIBS_$(ECO) := $(KIT_MACRO_LIBS)
$(BUILD)/$(ECO)/synth.hash: $(ECO_SRC)/applied
$(eval $(call synth_rules,$(ECO)))

# the spare gates and the nets they join, from the released and the patched netlist
$(ECO_BUILD)/plan.hash: $(BUILD)/$(TOP)/final.odb $(ECO_BUILD)/synth.v FORCE
	@$(STAMP) $@ scripts/eco2_patch.py scripts/eco_cones.py $(BUILD)/$(TOP)/final.v $(ECO_BUILD)/synth.v

$(ECO_BUILD)/plan.tcl: $(ECO_BUILD)/plan.hash
	mkdir -p $(ECO_BUILD)/reports
	python3 scripts/eco2_patch.py $(BUILD)/$(TOP)/final.v $(ECO_BUILD)/synth.v --plan $@ \
	  --report $(ECO_BUILD)/reports/eco2_patch.txt

# the ECO stage on the top's final database, then the top's own finish on its result; every
# stage checks the spares against release 1.3's list and the ECO's table of used spares
eco_env = $(call backend_env,$(TOP)) FLOW_BUILD=$(ECO_BUILD) FLOW_SPARES_LIST=$(BUILD)/$(TOP)/spares.txt \
  FLOW_SPARES_USED=$(ECO_BUILD)/used_spares.txt
ECO_INPUTS := $(BUILD)/$(TOP)/final.odb $(BUILD)/$(TOP)/final.spef $(BUILD)/$(TOP)/spares.txt $(ECO_BUILD)/plan.tcl

$(ECO_BUILD)/eco.hash: $(ECO_INPUTS) $(MACRO_LEFS_$(TOP)) $(MACRO_LIBS_FF_$(TOP)) $(BLOCK_CLOCKS_$(TOP)) FORCE
	@$(STAMP) $@ --settings flow/$(TOP).cfg --sections "routing" \
	  --text "$(KIT_SLOW_LIBS) $(KIT_FAST_LIBS) $(FLOW_DONT_USE) $(KIT_RCX)" \
	  flow/eco2.tcl flow/load.tcl flow/corners.tcl flow/check_spares.tcl $(SDC_$(TOP)) \
	  $(ECO_INPUTS) $(MACRO_LEFS_$(TOP)) $(MACRO_LIBS_FF_$(TOP)) $(BLOCK_CLOCKS_$(TOP))

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.hash
	@$(call run_logged,$(ECO),eco,$(eco_env) FLOW_ECO_START=$(BUILD)/$(TOP)/final.odb \
	  FLOW_ECO_PLAN=$(ECO_BUILD)/plan.tcl $(PNR_$(TOP)) flow/eco2.tcl)

$(ECO_BUILD)/final.hash: $(ECO_BUILD)/eco.odb FORCE
	@$(STAMP) $@ --settings flow/$(TOP).cfg --sections "finish" flow/finish.tcl flow/load.tcl flow/corners.tcl \
	  flow/check_spares.tcl $(SDC_$(TOP)) $(ECO_BUILD)/eco.odb $(ECO_BUILD)/used_spares.txt

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.hash
	@$(call run_logged,$(ECO),final,$(eco_env) $(PNR_$(TOP)) flow/finish.tcl)

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb scripts/stream_gds.py $(KIT_CELL_GDS) $(MACRO_GDS_$(TOP))
	@$(call run_logged,$(ECO),gds,python3 scripts/stream_gds.py --def $(ECO_BUILD)/final.def --layer-map $(KIT_LAYER_MAP) \
	  --lef $(KIT_TECH_LEF) $(foreach lef,$(KIT_CELL_LEFS) $(MACRO_LEFS_$(TOP)),--lef $(lef)) \
	  $(foreach gds,$(KIT_CELL_GDS) $(MACRO_GDS_$(TOP)),--gds $(gds)) $(GDS_OPTIONS_$(TOP)) --out $@)

$(ECO_BUILD)/reports/clock_slew_tt.txt: $(ECO_BUILD)/final.odb flow/clock_slew.tcl
	@$(call run_logged,$(ECO),clock_slew,$(call layout_env,$(TOP)) FLOW_BUILD=$(ECO_BUILD) FLOW_LIBS="$(KIT_TYPICAL_LIBS)" \
	  FLOW_MACRO_LIBS="$(MACRO_LIBS_TT_$(TOP))" $(PNR_$(TOP)) flow/clock_slew.tcl)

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
$(ECO)-final: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v $(ECO_BUILD)/reports/clock_slew_tt.txt \
  $(BUILD)/$(ECO)/synth.v eco-views

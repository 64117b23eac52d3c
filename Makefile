SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

include tools/tools.mk
include flow/kit.mk

BUILD := build
TILE := egt_tile
TOP := egt_top

FLOW_LIBS := $(KIT_SLOW_LIBS)
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*
export KIT_TECH_LEF KIT_CELL_LEFS KIT_RC KIT_TRACKS FLOW_LIBS FLOW_DONT_USE

# sources, as the sign-off design files list them
RTL_$(TILE) ?= $(shell python3 scripts/design_files.py designs/egt_tile.json)
RTL_$(TOP) ?= $(shell python3 scripts/design_files.py design.json)
SDC_$(TILE) ?= constraints/egt_tile.sdc
SDC_$(TOP) ?= constraints/egt_top.sdc
SDC_DIR := /opt/signoff
INCLUDE ?= rtl

# the tile is a black box at the top, placed from its abstract
BLACKBOXES_$(TILE) :=
BLACKBOXES_$(TOP) := $(TILE)
VIEWS := $(BUILD)/$(TILE)/views
MACRO_LEFS_$(TILE) :=
MACRO_LEFS_$(TOP) := $(KIT_MACRO_LEFS) $(VIEWS)/$(TILE).lef
MACRO_LIBS_$(TILE) :=
MACRO_LIBS_$(TOP) := $(KIT_MACRO_LIBS) $(VIEWS)/$(TILE)_ss.lib
SYNTH_LIBS_$(TILE) :=
SYNTH_LIBS_$(TOP) := $(KIT_MACRO_LIBS)
PNR_$(TILE) = $(PNR)
PNR_$(TOP) = $(TOP_PNR)
KIND_$(TILE) := tile
KIND_$(TOP) := top

# the chains are stitched after global placement, the top's through the tiles with lockups at the joins
BEFORE_LEGALIZE_$(TILE) := stitch
BEFORE_LEGALIZE_$(TOP) := stitch
STITCH_$(TILE) := flow/scan_stitch.tcl
STITCH_$(TOP) := flow/scan_stitch_top.tcl
SCAN_DEFS_$(TOP) := $(BUILD)/$(TILE)/placed.def

comma := ,
STAMP := python3 scripts/stamp.py
# files that a stage reads besides its script, by level and stage
STAGE_INPUTS_$(TILE)_floorplan := flow/pins/$(TILE).tcl
STAGE_INPUTS_$(TOP)_floorplan := flow/pins/$(TOP).tcl

# the layouts are built at the 1.125 GHz grade's periods, in ps, and signed off at both grades
export EGT_CORE_PERIOD := 888
export EGT_AXI_PERIOD := 1776
GRADE_TEXT := core $(EGT_CORE_PERIOD) axi $(EGT_AXI_PERIOD)

layout_env = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_CFG=flow/$(1).cfg FLOW_SDC=$(SDC_$(1)) \
  FLOW_MACRO_LEFS="$(MACRO_LEFS_$(1))" FLOW_MACRO_LIBS="$(MACRO_LIBS_$(1))"

# run a stage, keep its log, and show the end of it when it fails
run_logged = mkdir -p $(BUILD)/$(1)/logs; \
  start=$$(date +%s); \
  if ! $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
    tail -n 30 $(BUILD)/$(1)/logs/$(2).log; echo "$(1): $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; \
  fi; \
  echo "$(1): $(2) done in $$(( $$(date +%s) - start )) s"

.PHONY: FORCE all synth floorplan place views images equivalence check ci signoff clean \
  $(foreach level,$(TILE) $(TOP),$(level)-synth $(level)-floorplan $(level)-place $(level)-check)
FORCE:

# synthesis
define synth_rules
$(BUILD)/$(1)/synth.hash: FORCE
	@$(STAMP) $$@ --text "$(GRADE_TEXT) $(FLOW_LIBS) $(SYNTH_LIBS_$(1)) $(BLACKBOXES_$(1))" tools/synth.tcl $(SDC_$(1)) $$(RTL_$(1))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	@$$(call run_logged,$(1),synth,FLOW_TOP=$(or $(SYNTH_TOP_$(1)),$(1)) FLOW_RTL="$$(RTL_$(1))" FLOW_INCLUDE=$(INCLUDE) \
	  FLOW_BLACKBOXES="$(BLACKBOXES_$(1))" FLOW_MACRO_LIBS="$(SYNTH_LIBS_$(1))" FLOW_SDC=$(SDC_$(1)) \
	  FLOW_SDC_DIR=$(SDC_DIR) FLOW_THREADS=$(SYNTH_THREADS) FLOW_STAGES=$(BUILD)/$(1)/synth_stages \
	  FLOW_REPORTS=$(BUILD)/$(1)/reports FLOW_NETLIST=$$@ $(SYNTH))
endef

# a layout stage: level, stage, script, database it starts from, settings sections, result
define layout_rules
$(BUILD)/$(1)/$(2).hash: $(4) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)) FORCE
	@$(STAMP) $$@ --settings flow/$(1).cfg --sections "$(5)" --text "$(GRADE_TEXT) $(FLOW_LIBS) $(FLOW_DONT_USE)" \
	  $(3) flow/load.tcl flow/check_spares.tcl $(STAGE_INPUTS_$(1)_$(2)) $(SDC_$(1)) $(4) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1))

$(or $(6),$(BUILD)/$(1)/$(2).odb): $(BUILD)/$(1)/$(2).hash
	@$$(call run_logged,$(1),$(2),$(call layout_env,$(1)) FLOW_START=$(basename $(notdir $(4))) $(PNR_$(1)) $(3))
endef

define level_rules
$(call synth_rules,$(1))
$(call layout_rules,$(1),floorplan,flow/floorplan_$(KIND_$(1)).tcl,$(BUILD)/$(1)/synth.v,floorplan routing scan)
$(call layout_rules,$(1),scan,flow/scan_swap.tcl,$(BUILD)/$(1)/floorplan.odb,scan)
$(call layout_rules,$(1),tapcell,flow/tapcell.tcl,$(BUILD)/$(1)/scan.odb,tapcell)
$(call layout_rules,$(1),grid,flow/grid_$(KIND_$(1)).tcl,$(BUILD)/$(1)/tapcell.odb,grid)
$(call layout_rules,$(1),global,flow/place.tcl,$(BUILD)/$(1)/grid.odb,place)
$(if $(filter stitch,$(BEFORE_LEGALIZE_$(1))),$(call layout_rules,$(1),stitch,$(STITCH_$(1)),$(BUILD)/$(1)/global.odb,scan))
$(call layout_rules,$(1),spares,flow/spares.tcl,$(BUILD)/$(1)/$(BEFORE_LEGALIZE_$(1)).odb,floorplan spares)
$(call layout_rules,$(1),legal,flow/legalize.tcl,$(BUILD)/$(1)/spares.odb,place)
$(call layout_rules,$(1),placed,flow/timing_repair.tcl,$(BUILD)/$(1)/legal.odb,place)

$(BUILD)/$(1)/placed.def $(BUILD)/$(1)/placed.v: $(BUILD)/$(1)/placed.odb

$(call layout_rules,$(1),report,flow/report_placed.tcl,$(BUILD)/$(1)/placed.odb,place,$(BUILD)/$(1)/reports/placed_summary.txt)

$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
# the chain definition handed over with the level, traced from its layout and checked
$(BUILD)/$(1)/scan_chains.txt: $(BUILD)/$(1)/placed.def $(SCAN_DEFS_$(1)) scripts/check_scan.py
	BUILD=$(BUILD) python3 scripts/check_scan.py $(1) --write $$@ || { rm -f $$@; exit 1; }

$(1)-place: $(BUILD)/$(1)/reports/placed_summary.txt $(BUILD)/$(1)/scan_chains.txt
$(1)-check: $(BUILD)/$(1)/reports/placed_summary.txt
	BUILD=$(BUILD) python3 scripts/check_floorplan.py $(1)
	BUILD=$(BUILD) python3 scripts/check_scan.py $(1)
endef

$(eval $(call level_rules,$(TILE)))
$(eval $(call level_rules,$(TOP)))

# the spare checks, each seen to fail on a spoilt copy of the final layout: the stage check
# in a session on the tile's database, and the checks of the final DEF and scan of both levels
.PHONY: spare-tests
spare-tests: $(BUILD)/$(TILE)/final.odb $(BUILD)/$(TOP)/final.odb
	@$(call run_logged,$(TILE),spare_test,$(call layout_env,$(TILE)) $(PNR_$(TILE)) tests/spares/spoilt.tcl)
	@grep '^spare test' $(BUILD)/$(TILE)/logs/spare_test.log
	BUILD=$(BUILD) tests/spares/run.sh $(TILE)
	BUILD=$(BUILD) tests/spares/run.sh $(TOP)

# abstract of the routed tile for the top
$(VIEWS)/$(TILE).hash: $(BUILD)/$(TILE)/final.odb FORCE
	@$(STAMP) $@ --text "$(GRADE_TEXT)" flow/abstract.tcl flow/load.tcl $(SDC_$(TILE)) $(BUILD)/$(TILE)/final.odb

# one session for each corner, since a view written beside other corners takes the slow clock-to-output
VIEW_CORNERS := ss tt ff
LIBS_ss := $(KIT_SLOW_LIBS)
LIBS_tt := $(KIT_TYPICAL_LIBS)
LIBS_ff := $(KIT_FAST_LIBS)
# each corner's view comes with the clock arrival at the tile's registers
VIEW_FILES := $(VIEWS)/$(TILE).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TILE)_$(corner).lib $(VIEWS)/$(TILE)_$(corner).clock)
$(VIEW_FILES) &: $(VIEWS)/$(TILE).hash
	@$(foreach corner,$(VIEW_CORNERS),$(call run_logged,$(TILE),views_$(corner),$(call layout_env,$(TILE)) \
	  FLOW_VIEWS=$(VIEWS) FLOW_CORNER=$(corner) FLOW_LIBS="$(LIBS_$(corner))" $(PNR) flow/abstract.tcl);)

views: $(VIEW_FILES)

# sign-off at the top reads the tile's views at every corner
$(TOP)-place: views

synth: $(TILE)-synth $(TOP)-synth
floorplan: $(TILE)-floorplan $(TOP)-floorplan
place: $(TILE)-place $(TOP)-place
check: $(TILE)-check $(TOP)-check
all: place

# pictures of the placed levels
IMAGE_RESOLUTION_$(TILE) := 0.2
IMAGE_RESOLUTION_$(TOP) := 0.5
images: doc/$(TILE)_placed.png doc/$(TOP)_placed.png
doc/%_placed.png: $(BUILD)/%/placed.def flow/image.tcl
	@$(call run_logged,$*,image,FLOW_BUILD=$(BUILD)/$* FLOW_IMAGE=$@ FLOW_IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$*) \
	  FLOW_MACRO_LEFS="$(MACRO_LEFS_$*)" $(IMAGE) flow/image.tcl)

# report excerpts and maps of the implementation document, from the sign-off runs and the final layouts
.PHONY: excerpts maps
EXCERPT_LABEL_$(TILE) ?= $(SIGNOFF_RUN_$(TILE))
EXCERPT_LABEL_$(TOP) ?= $(SIGNOFF_RUN_$(TOP))
excerpts: $(BUILD)/$(TOP)/final_scan_chains.txt
	python3 scripts/report_excerpts.py --tile-run $(SIGNOFF_RUN_$(TILE)) --top-run $(SIGNOFF_RUN_$(TOP)) \
	  --tile-label "$(EXCERPT_LABEL_$(TILE))" --top-label "$(EXCERPT_LABEL_$(TOP))" \
	  --route-label "route stage of $(BUILD)/$(TOP)" --chains $< --congestion $(BUILD)/$(TOP)/reports/route_congestion.rpt

# both levels with their spare groups marked
.PHONY: spare-maps
spare-maps: $(BUILD)/$(TILE)/final.odb $(BUILD)/$(TOP)/final.odb
	python3 scripts/layout_maps.py --spares $(TILE) $(BUILD)/$(TILE)/final.def --spares $(TOP) $(BUILD)/$(TOP)/final.def \
	  --lef $(VIEWS)/$(TILE).lef $(foreach lef,$(KIT_MACRO_LEFS),--lef $(lef))

maps: $(BUILD)/$(TOP)/final_scan_chains.txt
	python3 scripts/layout_maps.py --tile-run $(SIGNOFF_RUN_$(TILE)) --top-def $(BUILD)/$(TOP)/final.def --chains $< \
	  --lef $(VIEWS)/$(TILE).lef $(foreach lef,$(KIT_MACRO_LEFS),--lef $(lef))

# the placed tile's netlist against its RTL
equivalence: $(BUILD)/$(TILE)/placed.v
	$(EQUIVALENCE) $(TILE) $(BUILD)/$(TILE)/placed.v $(RTL_$(TILE))

ci:
	scripts/ci.sh

# every level to GDS, sign-off of each grade's tile and then its top on the same layouts,
# the hand-off package, scan shift, the project's own checks and the spare tests;
# SIGNOFF_OPTIONS=--release holds each run to the release bars. Every step runs, so that a
# failed sign-off run stops nothing after it, and the target fails at the end if any step failed
SIGNOFF_OPTIONS ?=
signoff:
	$(MAKE) $(TILE)-final $(TOP)-final
	@status=0; \
	for config in $(TILE)_1125 $(TOP)_1125 $(TILE) $(TOP); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_OPTIONS) || { status=1; failed="$$failed $$config"; }; \
	done; \
	$(MAKE) handoff handoff-tests || { status=1; failed="$$failed handoff"; }; \
	tests/scan/run.sh final || { status=1; failed="$$failed scan"; }; \
	$(MAKE) own-checks OWN_SIM_TOP=$(call OWN_FINAL,$(TOP)) OWN_SIM_TILE=$(call OWN_FINAL,$(TILE)) \
	  || { status=1; failed="$$failed own-checks"; }; \
	$(MAKE) spare-tests || { status=1; failed="$$failed spare-tests"; }; \
	[ $$status -eq 0 ] || { echo "make signoff: not passed:$$failed"; exit 1; }

clean:
	rm -rf $(BUILD)/$(TILE) $(BUILD)/$(TOP)
include flow/backend.mk
include flow/backend_top.mk
include handoff.mk

# static drop of each level's grid before placement, at the estimated power
.PHONY: ir-early
ir-early: $(BUILD)/$(TILE)/grid.odb $(BUILD)/$(TOP)/grid.odb
	@$(foreach level,$(TILE) $(TOP),$(call run_logged,$(level),ir_early,$(call layout_env,$(level)) $(PNR) flow/ir_early.tcl); \
	  grep '^ir:' $(BUILD)/$(level)/logs/ir_early.log;)

# the project's own checks, on the final netlists and parasitics that sign-off writes
# and the synthesized netlists; OWN_SIM_TOP and OWN_SIM_TILE move to the final ones
OWN := $(BUILD)/own_checks
OWN_FINAL = $(SIGNOFF_RUN_$(1))/layout/final.v
OWN_SPEF = $(SIGNOFF_RUN_$(1))/parasitics/$(2).spef
OWN_SIM_TOP ?= $(BUILD)/$(TOP)/synth.v
OWN_SIM_TILE ?= $(BUILD)/$(TILE)/synth.v
# the SRAM given one stuck cell in the second BIST run, which must show in fail_by_sram bit 10
BIST_STUCK_RAM := xcheck_tb.dut.g_column[2].u_cluster.u_sram.u_ram
# hold buffer targets, counted on the final layouts
HOLD_BUFFERS_$(TOP) := 4800
HOLD_BUFFERS_$(TILE) := 1200
# flat timing at each grade's periods and setup floor: release 2.0's 5 ps at 888 ps, and
# release 1.1's 15 ps at the mission's 941 ps
FLAT_GRADES := g1125 g10625
FLAT_GRADE_g1125 := EGT_CORE_PERIOD=888 EGT_AXI_PERIOD=1776 FLAT_SETUP_FLOOR_PS=5
FLAT_GRADE_g10625 := EGT_CORE_PERIOD=941 EGT_AXI_PERIOD=1882 FLAT_SETUP_FLOOR_PS=15
OWN_KIT = KIT_SLOW_LIBS="$(KIT_SLOW_LIBS)" KIT_FAST_LIBS="$(KIT_FAST_LIBS)" KIT_MACRO_LIBS="$(KIT_MACRO_LIBS)"
.PHONY: own-checks
own-checks:
	@mkdir -p $(OWN); status=0; \
	$(foreach grade,$(FLAT_GRADES),$(OWN_KIT) $(FLAT_GRADE_$(grade)) tools/flat_timing.sh $(OWN)/flat_$(grade) \
	  $(call OWN_FINAL,$(TOP)) $(call OWN_SPEF,$(TOP),SS) $(call OWN_SPEF,$(TOP),FF) \
	  $(call OWN_FINAL,$(TILE)) $(call OWN_SPEF,$(TILE),SS) $(call OWN_SPEF,$(TILE),FF) || status=1;) \
	python3 scripts/check_vt.py --tile $(call OWN_FINAL,$(TILE)) --top $(call OWN_FINAL,$(TOP)) || status=1; \
	BUILD=$(BUILD) python3 scripts/check_spares.py $(TILE) || status=1; \
	BUILD=$(BUILD) python3 scripts/check_spares.py $(TOP) || status=1; \
	$(OWN_KIT) HOLD_TILE_VIEWS=$(VIEWS) HOLD_REPORT=$(OWN)/hold_buffers_$(TOP).rpt tools/hold_buffers.sh $(BUILD)/$(TOP) $(TOP) \
	  $(call OWN_SPEF,$(TOP),SS) $(call OWN_SPEF,$(TOP),FF) --limit $(HOLD_BUFFERS_$(TOP)) || status=1; \
	$(OWN_KIT) HOLD_REPORT=$(OWN)/hold_buffers_$(TILE).rpt tools/hold_buffers.sh $(BUILD)/$(TILE) $(TILE) \
	  $(call OWN_SPEF,$(TILE),SS) $(call OWN_SPEF,$(TILE),FF) --limit $(HOLD_BUFFERS_$(TILE)) || status=1; \
	WINDOW_BUILD=$(OWN)/window tests/window/run.sh || status=1; \
	tools/xcheck.sh $(OWN)/xcheck_rtl/run.log rtl || status=1; \
	tools/xcheck.sh $(OWN)/xcheck_netlist/run.log $(OWN_SIM_TOP) $(OWN_SIM_TILE) || status=1; \
	tools/xcheck.sh $(OWN)/bist_netlist/run.log $(OWN_SIM_TOP) $(OWN_SIM_TILE) +bist || status=1; \
	XCHECK_SRAM_MODELS=tests/unit/test_logic/fault tools/xcheck.sh $(OWN)/bist_netlist_stuck/run.log \
	  $(OWN_SIM_TOP) $(OWN_SIM_TILE) +bist '+stuck_ram=$(BIST_STUCK_RAM)' || status=1; \
	[ $$status -eq 0 ] && echo "own checks PASS" || { echo "own checks FAIL"; exit 1; }

# power over the whole workload: one power run of each configuration on a copy whose window
# is taken out (scripts/whole_run_configs.py), repeated when a configuration, its limits or a
# layout changes
POWER := $(BUILD)/power_report
POWER_LAYOUTS := $(BUILD)/$(TILE)/final.gds $(BUILD)/$(TILE)/final.v $(BUILD)/$(TOP)/final.gds $(BUILD)/$(TOP)/final.v
# configuration, folder, options of scripts/whole_run_configs.py, further inputs
whole_run = mkdir -p $(2)/configs; \
  python3 scripts/whole_run_configs.py signoff/$(1).toml --out $(2)/configs $(3) > /dev/null; \
  digest=$$(cat $(2)/configs/$(1).toml $(sort $(wildcard signoff/*.toml)) $(POWER_LAYOUTS) $(4) | sha256sum); \
  if [ -f $(2)/$(1)/report.json ] && [ "$$(cat $(2)/$(1).digest 2>/dev/null)" = "$$digest" ]; then \
    echo "$(1): whole-run power in $(2) up to date"; \
  else \
    echo "$(1): whole-run power in $(2)"; rm -f $(2)/$(1).digest; \
    signoff run $(2)/configs/$(1).toml --only power --out $(2)/$(1) > $(2)/$(1).log 2>&1 \
      || { tail -n 20 $(2)/$(1).log; exit 1; }; \
    echo "$$digest" > $(2)/$(1).digest; \
  fi

.PHONY: power-whole power-report power-report-tests
# the breakdown at full load reads the four sign-off runs; over the whole workload, one power
# run of each configuration with its window taken out, whose tops count their tiles by the
# whole-run tile of the same grade
POWER_WHOLE = $(POWER)/whole/$(1)
power-whole:
	@$(foreach config,$(TILE)_1125 $(TILE),$(call whole_run,$(config),$(POWER)/whole);)
	@$(foreach config,$(TOP)_1125 $(TOP),$(call whole_run,$(config),$(POWER)/whole,--tiles $(POWER)/whole,\
	  $(POWER)/whole/$(subst $(TOP),$(TILE),$(config))/report.json);)

power-report: power-whole
	python3 scripts/power_report.py --out $(POWER) --lef $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(VIEWS)/$(TILE).lef \
	  --grade "1.125 GHz (888 ps):$(BUILD)/signoff/$(TILE)_1125:$(BUILD)/signoff/$(TOP)_1125:$(call POWER_WHOLE,$(TILE)_1125):$(call POWER_WHOLE,$(TOP)_1125)" \
	  --grade "1.0625 GHz (941 ps):$(BUILD)/signoff/$(TILE):$(BUILD)/signoff/$(TOP):$(call POWER_WHOLE,$(TILE)):$(call POWER_WHOLE,$(TOP))"
	$(MAKE) power-report-tests

# registers whose output holds at full load, at 888 ps, with their nearest clock gate
.PHONY: power-holding
power-holding: power-whole
	@$(foreach level,$(TILE) $(TOP),python3 scripts/holding_registers.py $(BUILD)/signoff/$(level)_1125 \
	  --whole $(call POWER_WHOLE,$(level)_1125) --lef $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(VIEWS)/$(TILE).lef \
	  > $(POWER)/holding_$(level)_1125.txt || exit 1; echo "$(POWER)/holding_$(level)_1125.txt";)
	tests/power/holding.sh $(POWER)/holding_tests $(BUILD)/signoff/$(TOP)_1125 $(call POWER_WHOLE,$(TOP)_1125) \
	  $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(VIEWS)/$(TILE).lef

# the breakdown must fail on a total that its units miss and on a line it can't read
power-report-tests:
	tests/power/run.sh $(POWER) $(BUILD)/signoff $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(VIEWS)/$(TILE).lef

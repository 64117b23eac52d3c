# the hand-off package: each level as its sign-off run judged it, and a manifest.
# it is gathered from the runs that make signoff leaves and never starts one, so a
# layout that no run has judged fails here
HANDOFF := $(BUILD)/handoff
SIGNOFF_RUN_$(TILE) ?= $(BUILD)/signoff/$(TILE)
SIGNOFF_RUN_$(TOP) ?= $(BUILD)/signoff/$(TOP)
# the tile alone may be handed over once its own run has passed
HANDOFF_LEVELS ?= $(TILE) $(TOP)

# scan chains for the tester, traced from the final layouts and checked
$(BUILD)/$(TILE)/final_scan_chains.txt: $(BUILD)/$(TILE)/final.odb scripts/check_scan.py
	BUILD=$(BUILD) python3 scripts/check_scan.py $(TILE) --def $(BUILD)/$(TILE)/final.def --write $@ || { rm -f $@; exit 1; }

$(BUILD)/$(TOP)/final_scan_chains.txt: $(BUILD)/$(TOP)/final.odb $(BUILD)/$(TILE)/final.odb scripts/check_scan.py
	BUILD=$(BUILD) python3 scripts/check_scan.py $(TOP) --def $(BUILD)/$(TOP)/final.def \
	  --tile-def $(BUILD)/$(TILE)/final.def --write $@ || { rm -f $@; exit 1; }

# spare cells for a later metal-only fix: group, name, master, place, checked on the final layouts
$(BUILD)/%/final_spares.txt: $(BUILD)/%/final.odb scripts/check_spares.py
	BUILD=$(BUILD) python3 scripts/check_spares.py $* --def $(BUILD)/$*/final.def --write $@ || { rm -f $@; exit 1; }

.PHONY: handoff handoff-check
handoff: $(TILE)-final $(TOP)-final $(BUILD)/$(TILE)/final_scan_chains.txt $(BUILD)/$(TOP)/final_scan_chains.txt \
  $(BUILD)/$(TILE)/final_spares.txt $(BUILD)/$(TOP)/final_spares.txt
	python3 scripts/handoff.py --build $(BUILD) --out $(HANDOFF) --release 1.3 --levels "$(HANDOFF_LEVELS)" \
	  --tile-run $(SIGNOFF_RUN_$(TILE)) --top-run $(SIGNOFF_RUN_$(TOP))

# the package as it stands against its manifest and the runs
handoff-check:
	python3 scripts/handoff.py --out $(HANDOFF) --check

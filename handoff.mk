# the hand-off package: one layout of each level as the sign-off runs of both grades judged
# it, and a manifest. it is gathered from the runs that make signoff leaves and never starts
# one, so a layout that no run has judged fails here
HANDOFF := $(BUILD)/handoff
HANDOFF_RELEASE := 2.1.1
HANDOFF_REVISION := D
SIGNOFF_RUN_$(TILE) ?= $(BUILD)/signoff/$(TILE)
SIGNOFF_RUN_$(TOP) ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_RUN_$(TILE)_1125 ?= $(BUILD)/signoff/$(TILE)_1125
SIGNOFF_RUN_$(TOP)_1125 ?= $(BUILD)/signoff/$(TOP)_1125
# the tile alone may be handed over once both of its runs have passed
HANDOFF_LEVELS ?= $(TILE) $(TOP)

# the IDCODE names the function and register map, not the layout revision, so the
# integration notes that go with the top must give it
HANDOFF_DOCUMENTS := doc/integration.rst
HANDOFF_IDCODE := 0x2E670001

# scan chains for the tester, traced from the final layouts and checked
$(BUILD)/$(TILE)/final_scan_chains.txt: $(BUILD)/$(TILE)/final.odb scripts/check_scan.py
	BUILD=$(BUILD) python3 scripts/check_scan.py $(TILE) --def $(BUILD)/$(TILE)/final.def --write $@ || { rm -f $@; exit 1; }

$(BUILD)/$(TOP)/final_scan_chains.txt: $(BUILD)/$(TOP)/final.odb $(BUILD)/$(TILE)/final.odb scripts/check_scan.py
	BUILD=$(BUILD) python3 scripts/check_scan.py $(TOP) --def $(BUILD)/$(TOP)/final.def \
	  --tile-def $(BUILD)/$(TILE)/final.def --write $@ || { rm -f $@; exit 1; }

# spare cells for a later metal-only fix: group, name, master, place, checked on the final layouts
$(BUILD)/%/final_spares.txt: $(BUILD)/%/final.odb scripts/check_spares.py
	BUILD=$(BUILD) python3 scripts/check_spares.py $* --def $(BUILD)/$*/final.def --write $@ || { rm -f $@; exit 1; }

.PHONY: handoff handoff-check handoff-tests
handoff: $(TILE)-final $(TOP)-final $(BUILD)/$(TILE)/final_scan_chains.txt $(BUILD)/$(TOP)/final_scan_chains.txt \
  $(BUILD)/$(TILE)/final_spares.txt $(BUILD)/$(TOP)/final_spares.txt
	python3 scripts/handoff.py --build $(BUILD) --out $(HANDOFF) --release $(HANDOFF_RELEASE) \
	  --revision $(HANDOFF_REVISION) --levels "$(HANDOFF_LEVELS)" \
	  --tile-run-1125 $(SIGNOFF_RUN_$(TILE)_1125) --top-run-1125 $(SIGNOFF_RUN_$(TOP)_1125) \
	  --tile-run $(SIGNOFF_RUN_$(TILE)) --top-run $(SIGNOFF_RUN_$(TOP)) \
	  $(foreach document,$(HANDOFF_DOCUMENTS),--document $(document)) --idcode $(HANDOFF_IDCODE)

# the package as it stands against its manifest and the runs
handoff-check:
	python3 scripts/handoff.py --out $(HANDOFF) --check

# the checks of a gathered package, each seen to fail on a spoilt copy; nothing is rebuilt
handoff-tests:
	BUILD=$(BUILD) PACKAGE=$(HANDOFF) tests/handoff/run.sh

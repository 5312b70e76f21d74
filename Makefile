# Dentil-CGRA: every result is rebuilt from the committed files

include mk/pdk.mk
include tools/tools.mk

BUILD  ?= build
JOBS   ?= 8
PYTHON ?= python3
export TMPDIR ?= /tmp

# Outline: 1.2 is the area recovery outline with a 20-row south strip, 1.1 the derivative with
# tiles shaped to the memory column, 1.0 the first release's outline. Each has its own build
# folder, sign-off output and pictures. TOP_ROUTING_ADJUSTMENT is the global router's capacity
# held back on each layer of the top. RELEASE names the sign-off levels (dentil_tile-1.5), and each
# release is rebuilt from its own commit: releases 1.2 to 1.5 share outline 1.2. Release 1.4 was the
# FAULT_HISTORY ECO on the routed top of release 1.3 (TOP_ECO = 1); release 1.5 lays both levels
# out afresh from rtl/ for the 165 MHz grade.
OUTLINE ?= 1.2
ifeq ($(OUTLINE),1.2)
RELEASE         = 1.5
TOP_ECO         = 0
TILE_BAND_ROWS  = 6
TILE_LOGIC_ROWS = 6
TOP_EAST_CORRIDOR = 60
TOP_PORT_HOLD_MARGIN = 0.25
TOP_ROUTING_ADJUSTMENT = Metal1 0.9 Metal2 0.65 Metal3 0.2 Metal4 0.15 Metal5 0.15
IMAGES         ?= doc/images
OTHER_OUTLINE   = 1.1
else ifeq ($(OUTLINE),1.1)
override BUILD := $(BUILD)/outline-1.1
RELEASE         = 1.1
TILE_BAND_ROWS  = 8
TILE_LOGIC_ROWS = 5
TOP_EAST_CORRIDOR = 60
TOP_PORT_HOLD_MARGIN = 0.25
TOP_ROUTING_ADJUSTMENT = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
IMAGES         ?= doc/images/outline-1.1
OTHER_OUTLINE   = 1.2
else ifeq ($(OUTLINE),1.0)
override BUILD := $(BUILD)/outline-1.0
RELEASE         = 1.0
TILE_BAND_ROWS  = 8
TILE_LOGIC_ROWS = 0
TOP_EAST_CORRIDOR = 40
TOP_PORT_HOLD_MARGIN = 0
TOP_ROUTING_ADJUSTMENT = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
IMAGES         ?= doc/images/outline-1.0
OTHER_OUTLINE   = 1.2
else
$(error OUTLINE is 1.0, 1.1 or 1.2, not $(OUTLINE))
endif
export TILE_BAND_ROWS TILE_LOGIC_ROWS TOP_EAST_CORRIDOR TOP_PORT_HOLD_MARGIN TOP_ROUTING_ADJUSTMENT
# Speed grade: the layout is built and repaired at 6.06 ns (165 MHz) and checked at both grades'
# periods, 6.45 ns being 155 MHz. The constraints read CLOCK_PERIOD.
CLOCK_PERIOD ?= 6.06
GRADES = 165 155
GRADE_PERIOD_165 = 6.06
GRADE_PERIOD_155 = 6.45
GRADE_PERIODS = $(foreach grade,$(GRADES),$(GRADE_PERIOD_$(grade)))
export CLOCK_PERIOD

SIGNOFF_VARS = -D outline=$(OUTLINE) -D release=$(RELEASE) -D levels=$(BUILD)

# Sign-off configurations of each level, the 165 MHz grade first. Both read the same build, and
# each grade's design file gives the bench its period.
TILE_CONFIGS = dentil_tile_165 dentil_tile
TOP_CONFIGS  = dentil_cgra_165 dentil_cgra
GRADE_DESIGNS = $(patsubst %,designs/%_165.json,dentil_tile dentil_cgra)

include flow/tile.mk
include flow/top.mk
include tools/equiv.mk
include tools/sim.mk
include tools/scan.mk
include tools/checks.mk
include tools/config_write.mk
include flow/handoff.mk
include mk/antenna.mk

.PHONY: all flow test model-test cases-check bench coverage mutants fault-test early floorplan-check slice-check \
        layout-checks outline-pins-check signoff clean other-outline power-sources

all: flow

# Both levels at full size through detailed routing, with their GDS, views and checks
flow: final-tile check-tile gds-top check-top

# Reference model and generated files
model-test:
	$(PYTHON) model/test_model.py

# Generated files must equal what their generators write now
cases-check:
	rm -rf $(BUILD)/generated
	mkdir -p $(BUILD)/generated
	$(PYTHON) model/gen_bist_golden.py --output $(BUILD)/generated/dentil_bist_pkg.sv
	$(PYTHON) model/gen_cases.py --output $(BUILD)/generated/cases
	diff -r rtl/dentil_bist_pkg.sv $(BUILD)/generated/dentil_bist_pkg.sv
	diff -r tests/cases $(BUILD)/generated/cases
	mkdir -p $(BUILD)/generated/designs
	for design in $(GRADE_DESIGNS); do \
	    $(PYTHON) scripts/grade_design.py --design $${design%_165.json}.json --period-ns 6.06 \
	        --output $(BUILD)/generated/$$design || exit 1; \
	    diff $$design $(BUILD)/generated/$$design || exit 1; \
	done

# Design files of the 165 MHz grade, written from the base ones
.PHONY: grade-designs
grade-designs:
	for design in $(GRADE_DESIGNS); do \
	    $(PYTHON) scripts/grade_design.py --design $${design%_165.json}.json --period-ns 6.06 --output $$design || exit 1; \
	done

# Function checks at both levels, the bench at each grade's period
bench:
	status=0; \
	for config in $(TILE_CONFIGS) $(TOP_CONFIGS); do \
	    signoff run signoff/$$config.toml $(SIGNOFF_VARS) --only lock,design,bench -j $(JOBS) \
	        --out $(BUILD)/signoff/$$config-bench || status=1; \
	done; \
	exit $$status

# Coverage and mutants run once, at the 165 MHz grade: both grades read the same RTL and bench, and
# only the bench's clock period differs. The whole sign-off runs them at both grades.
coverage:
	signoff run signoff/dentil_cgra_165.toml $(SIGNOFF_VARS) --only lock,design,coverage -j $(JOBS) \
	    --out $(BUILD)/signoff/dentil_cgra_165-coverage

mutants:
	signoff run signoff/dentil_tile_165.toml $(SIGNOFF_VARS) --only mutants -j $(JOBS) --out $(BUILD)/signoff/dentil_tile_165-mutants
	signoff run signoff/dentil_cgra_165.toml $(SIGNOFF_VARS) --only mutants -j $(JOBS) --out $(BUILD)/signoff/dentil_cgra_165-mutants

# Real stuck faults in one PE during a sweep
fault-test:
	JOBS=$(JOBS) tests/fault/run.sh

# Constraints and taps on the placed levels
early: place-tile views-tile place-top
	for config in $(TILE_CONFIGS); do \
	    signoff run signoff/$$config.toml $(SIGNOFF_VARS) --early $(TILE_PLACED_DEF) -j $(JOBS) \
	        --out $(BUILD)/signoff/$$config-early || exit 1; \
	done
	for config in $(TOP_CONFIGS); do \
	    signoff run signoff/$$config.toml $(SIGNOFF_VARS) --early $(TOP_PLACED_DEF) -j $(JOBS) \
	        --out $(BUILD)/signoff/$$config-early || exit 1; \
	done

floorplan-check: place-tile place-top
	BUILD=$(BUILD) TILE_PLACED_DEF=$(TILE_PLACED_DEF) TOP_PLACED_DEF=$(TOP_PLACED_DEF) TILE_LEF=$(TILE_LEF) \
	scripts/check_floorplan.sh

# Every scripted register of the routed tile within two rows of its site, in slice and bit order
slice-check: $(TILE_DIR)/11_1_eco.def
	$(PYTHON) scripts/check_slice_sites.py --sites $(TILE_DIR)/reports/slice_sites.tsv --def $<

# Outline, pins, pin layers and directions of both levels' hand-off abstracts against release 1.4's, so
# that the chip takes either release without a change to its floorplan
OUTLINE_PINS_DIR = $(BUILD)/outline_pins
outline-pins-check: $(HANDOFF_TILE)/$(TILE).lef $(HANDOFF_TOP)/$(TOP).lef scripts/outline_pins.py signoff/pending
	mkdir -p $(OUTLINE_PINS_DIR)
	status=0; \
	for level in $(TILE) $(TOP); do \
	    $(PYTHON) scripts/outline_pins.py --lef $(HANDOFF)/$$level/$$level.lef --output $(OUTLINE_PINS_DIR)/$$level.tsv \
	        --reference views/$${level}_pins_1.4.tsv --pending signoff/pending || status=1; \
	done; \
	exit $$status

# Our own checks of the routed levels, the top's utilization of its free rows among them
layout-checks: check-tile check-top slice-check scan-shift-tile scan-shift flat-checks utilization-check

test: tools-check model-test cases-check rtl-equiv bench coverage mutants fault-test four-state config-write-check flow layout-checks \
      outline-pins-check equiv early floorplan-check other-outline

# The top's sign-off feed points and tile power for this outline, from the routed top and the tile's
# recorded sign-off figures. Both grades read the file, so the tile's power is that of the 165 MHz
# grade, the higher of the two.
power-sources: $(TOP_FINAL_DEF) scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(TOP_FINAL_DEF) --outline $(OUTLINE) \
	    --tile-mw $$(awk -F, '$$1 == "dentil_tile_165-$(RELEASE)" && $$2 == "power_mw" { print $$3 }' runs/signoff.csv) \
	    --output signoff/dentil_cgra_power_$(OUTLINE).toml

# The other outline placed at both levels and held to its floorplan targets
# The tile's view paths are exported to the flow's scripts, so they are cleared for the other
# outline's make, which would otherwise read this outline's tile.
other-outline:
	env -u TILE_VIEWS -u TILE_LEF -u TILE_LIB -u TILE_LIB_FAST -u TILE_GDS \
	    $(MAKE) OUTLINE=$(OTHER_OUTLINE) place-tile place-top floorplan-check

# The whole sign-off of each level at the specification's 155 MHz, the tile first so that the top's
# levels check has the tile's run, with our own checks and the hand-off timing read-back. A run that
# renews the figures in runs/signoff.csv gives SIGNOFF_FLAGS=--record. SIGNOFF_CONFIGS="$(TILE_CONFIGS)
# $(TOP_CONFIGS)" adds the 165 MHz grade, whose top still misses 6.06 ns (signoff/pending).
SIGNOFF_CONFIGS ?= dentil_tile dentil_cgra
signoff: flow
	status=0; \
	$(MAKE) -k layout-checks equiv handoff-timing || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml $(SIGNOFF_VARS) $(SIGNOFF_FLAGS) -j $(JOBS) --out $(BUILD)/signoff/$$config || status=1; \
	done; \
	exit $$status

# Hold repair's cells on the setup paths under 0.2 ns of the routed levels, at each grade's period
DELAY_REPORTS = $(BUILD)/delay_cells
.PHONY: delay-cells-report
delay-cells-report: $(TILE_DIR)/11_1_eco.odb $(TILE_FINAL)/$(TILE)_slow.spef $(TOP_FINAL).odb $(TOP_FINAL)_slow.spef \
                    scripts/setup_delay_cells.tcl
	mkdir -p $(DELAY_REPORTS)
	for period in $(GRADE_PERIODS); do \
	    CLOCK_PERIOD=$$period TILE_SDC=constraints/dentil_tile_func.sdc DELAY_LEVEL=tile DELAY_DB=$(TILE_DIR)/11_1_eco.odb \
	        DELAY_SPEF=$(TILE_FINAL)/$(TILE)_slow.spef DELAY_OUTPUT=$(DELAY_REPORTS)/tile_$$period.tsv $(SIGNOFF_LIBS) \
	        $(PNR_RUN) -threads 4 -log $(DELAY_REPORTS)/tile_$$period.log scripts/setup_delay_cells.tcl || exit 1; \
	    CLOCK_PERIOD=$$period DELAY_LEVEL=top DELAY_DB=$(TOP_FINAL).odb DELAY_SPEF=$(TOP_FINAL)_slow.spef \
	        DELAY_OUTPUT=$(DELAY_REPORTS)/top_$$period.tsv $(TOP_ENV) $(SIGNOFF_LIBS) \
	        $(PNR_RUN) -threads 4 -log $(DELAY_REPORTS)/top_$$period.log scripts/setup_delay_cells.tcl || exit 1; \
	done
	tail -n 1 $(DELAY_REPORTS)/*.tsv

clean:
	rm -rf $(BUILD)/tile $(BUILD)/top $(BUILD)/signoff $(BUILD)/handoff $(BUILD)/handoff_work

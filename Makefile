# Dentil-CGRA: every result is rebuilt from the committed files

include mk/pdk.mk
include tools/tools.mk

BUILD  ?= build
JOBS   ?= 8
PYTHON ?= python3
export TMPDIR ?= /tmp

include flow/tile.mk
include flow/top.mk
include tools/equiv.mk
include tools/sim.mk
include tools/scan.mk
include tools/checks.mk

.PHONY: all test model-test cases-check bench mutants fault-test early floorplan-check slice-check signoff clean

all: place-tile place-top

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

# Function checks at both levels
bench:
	signoff run signoff/dentil_tile.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/tile-bench
	signoff run signoff/dentil_cgra.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/cgra-bench

mutants:
	signoff run signoff/dentil_cgra.toml --only mutants -j $(JOBS) --out $(BUILD)/signoff/cgra-mutants

# Real stuck faults in one PE during a sweep
fault-test:
	JOBS=$(JOBS) tests/fault/run.sh

# Constraints and taps on the placed levels
early: place-tile views-tile place-top
	signoff run signoff/dentil_tile.toml --early $(TILE_PLACED_DEF) -j $(JOBS) --out $(BUILD)/signoff/tile-early
	signoff run signoff/dentil_cgra.toml --early $(TOP_PLACED_DEF) -j $(JOBS) --out $(BUILD)/signoff/cgra-early

floorplan-check: place-tile place-top
	scripts/check_floorplan.sh

# Every scripted register of the routed tile within two rows of its site, in slice and bit order
slice-check: $(TILE_DIR)/11_route.def
	$(PYTHON) scripts/check_slice_sites.py --sites $(TILE_DIR)/reports/slice_sites.tsv --def $<

test: tools-check model-test cases-check bench mutants fault-test four-state early floorplan-check equiv

signoff:
	signoff run signoff/dentil_tile.toml -j $(JOBS)
	signoff run signoff/dentil_cgra.toml -j $(JOBS)

clean:
	rm -rf $(BUILD)/tile $(BUILD)/top $(BUILD)/signoff

# Scan shift runs of the stitched netlists in the simulator, from X with the kit's cell models

SCAN_DIR          = $(BUILD)/scan_check
SCAN_THREADS      = 2
SCAN_SEED        ?= 1
SCAN_TILE_NETLIST ?= $(TILE_FINAL)/$(TILE).v
SCAN_TOP_NETLIST  ?= $(TOP_FINAL).v
SCAN_SIM          = $(SIM_RUN) $(SIM_MODELS) -nospecify --top scan_shift_tb \
                    --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)
SCAN_CHECK        = $(PYTHON) tests/scan/run.py --seed $(SCAN_SEED) --simulator "$(SCAN_SIM)" \
                    --cells $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: scan-shift-tile scan-shift

scan-shift-tile: $(SCAN_TILE_NETLIST)
	$(SCAN_CHECK) --top $(TILE) --netlist $(SCAN_TILE_NETLIST) \
	    --report $(TILE)=$(TILE_DIR)/reports/scan_chains.txt --out $(SCAN_DIR)/tile

scan-shift: $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) $(TOP_SCAN_REPORT)
	$(SCAN_CHECK) --top $(TOP) --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_TILE_NETLIST) \
	    --report $(TOP)=$(TOP_SCAN_REPORT) --report $(TILE)=$(TILE_DIR)/reports/scan_chains.txt \
	    --out $(SCAN_DIR)/block

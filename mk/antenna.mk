# Stricter antenna check of the merged GDS at each level, where sign-off's check can't see across block edges

ANTENNA_DIR     = $(BUILD)/antenna_strict
ANTENNA_THREADS ?= 4
ANTENNA_CHECK   = $(KLAYOUT_PYTHON) scripts/check_antennas_strict.py --threads $(ANTENNA_THREADS) \
                  --lef $(CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_2P).lef $(SRAM_DIR)/lef/$(SRAM_1P).lef

# Only a missing layout is built, and an existing one is checked as it stands
ANTENNA_TILE_FILES = $(TILE_FINAL)/$(TILE).gds $(TILE_FINAL)/$(TILE).def
ANTENNA_TOP_FILES  = $(TOP_GDS) $(TOP_FINAL_DEF)

ANTENNA_TILE_RUN = $(ANTENNA_CHECK) --gds $(TILE_FINAL)/$(TILE).gds --top $(TILE) --def $(TILE_FINAL)/$(TILE).def \
                   --out $(ANTENNA_DIR)/tile
ANTENNA_TOP_RUN  = $(ANTENNA_CHECK) --gds $(TOP_GDS) --top $(TOP) --def $(TOP_FINAL_DEF) $(TILE_FINAL)/$(TILE).def \
                   --out $(ANTENNA_DIR)/top

.PHONY: antenna-strict antenna-strict-tile antenna-strict-top

# One level after the other, so that the two runs never share the machine
antenna-strict: $(filter-out $(wildcard $(ANTENNA_TILE_FILES) $(ANTENNA_TOP_FILES)),$(ANTENNA_TILE_FILES) $(ANTENNA_TOP_FILES))
	status=0; \
	$(ANTENNA_TILE_RUN) || status=1; \
	$(ANTENNA_TOP_RUN) || status=1; \
	exit $$status

antenna-strict-tile: $(filter-out $(wildcard $(ANTENNA_TILE_FILES)),$(ANTENNA_TILE_FILES))
	$(ANTENNA_TILE_RUN)

antenna-strict-top: $(filter-out $(wildcard $(ANTENNA_TOP_FILES)),$(ANTENNA_TOP_FILES))
	$(ANTENNA_TOP_RUN)

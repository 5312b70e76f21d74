# Equivalence of the last netlists with the RTL, by gatesyn's reference and eqcheck

EQUIV_DIR     = $(BUILD)/equiv
EQUIV_THREADS ?= 6
EQUIV_BUDGET  ?= 1800
EQUIV_SRAM_LIBS = $(foreach sram,$(SRAM_2P) $(SRAM_1P),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
EQUIV_JOB     = $(PYTHON) tools/equiv_job.py --synth $(SYNTH) --threads $(EQUIV_THREADS) \
                --budget $(EQUIV_BUDGET) --lib $(LIB_SLOW)

# Only exit 0 of the checker passes; the job runs in its real folder
EQUIV_PROVE = cd "$$(readlink -f $(1))" && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; \
              tail -n 3 run.log; exit $$status

.PHONY: equiv equiv-tile equiv-top

equiv: equiv-tile equiv-top
equiv-tile: $(EQUIV_DIR)/tile/pass
equiv-top: $(EQUIV_DIR)/top/pass

# Tile: the routed netlist with scan_en held low; the stitched scan outputs leave both sides
$(EQUIV_DIR)/tile/pass: $(TILE_FINAL)/$(TILE).v $(TILE_NETLIST) designs/$(TILE).json $(wildcard rtl/*.sv) \
                        tools/equiv_job.py
	$(EQUIV_JOB) --design designs/$(TILE).json --netlist $(TILE_FINAL)/$(TILE).v --stages $(TILE_DIR)/synth/stages \
	    --work $(EQUIV_DIR)/tile --clock clk --constant scan_en=0 --remove-output scan_out
	$(call EQUIV_PROVE,$(EQUIV_DIR)/tile)
	touch $@

# Top: the last routed netlist against rtl/, with the stages of the synthesis it implements (after the
# ECO, that of rtl/); tiles and SRAMs compared at their pins; the stitched scan outputs leave both sides
$(EQUIV_DIR)/top/pass: $(TOP_FINAL).v $(TOP_FINAL_SYNTH) $(TILE_LIB) designs/$(TOP).json $(wildcard rtl/*.sv) \
                       tools/equiv_job.py
	$(EQUIV_JOB) --design designs/$(TOP).json --netlist $(TOP_FINAL).v --stages $(dir $(TOP_FINAL_SYNTH))stages \
	    --work $(EQUIV_DIR)/top $(foreach lib,$(EQUIV_SRAM_LIBS) $(TILE_LIB),--box-lib $(lib)) --blackbox dentil_tile \
	    --clock clk --clock pclk --constant scan_en=0 --remove-output scan_out
	$(call EQUIV_PROVE,$(EQUIV_DIR)/top)
	touch $@

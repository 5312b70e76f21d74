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

# RTL equivalence with release 1.4 at each level: rtl/ synthesized into generic gates, against release
# 1.4's RTL as the reference, which git fetches from the release commit. Registers pair one to one by name.
# Mapped netlists would not do: synthesis stores a register that resets to 1 as the complement, and the
# checker pairs a complement only where every clear is plain, which the top's test-mode reset bypass is not.
# At the top the tiles are black boxes compared at their pins, as are the SRAMs. The top's RTL carries
# release 1.5's repairs, so make test compares the tile alone; rtl-equiv-top shows where the top differs.
RTL_EQUIV_DIR     = $(BUILD)/rtl_equiv
RTL_EQUIV_RELEASE = 3306c13
RTL_EQUIV_SYNTH   = SYNTH_THREADS=$(EQUIV_THREADS) $(SYNTH_RUN) tools/synth_gates.tcl
RTL_EQUIV_JOB     = $(EQUIV_JOB) --reference $(RTL_EQUIV_RELEASE) --paired --generic

.PHONY: rtl-equiv rtl-equiv-tile rtl-equiv-top

rtl-equiv: rtl-equiv-tile
rtl-equiv-tile: $(RTL_EQUIV_DIR)/tile/pass
rtl-equiv-top: $(RTL_EQUIV_DIR)/top/pass

$(RTL_EQUIV_DIR)/tile/$(TILE).gates.v: $(TILE_RTL) tools/synth_gates.tcl
	mkdir -p $(RTL_EQUIV_DIR)/tile
	SYNTH_TOP=$(TILE) SYNTH_FILES="$(TILE_RTL)" SYNTH_NETLIST=$@ $(RTL_EQUIV_SYNTH) > $(RTL_EQUIV_DIR)/tile/synth.log 2>&1

$(RTL_EQUIV_DIR)/tile/pass: $(RTL_EQUIV_DIR)/tile/$(TILE).gates.v tools/equiv_job.py
	$(RTL_EQUIV_JOB) --design designs/$(TILE).json --netlist $< --work $(RTL_EQUIV_DIR)/tile/proof --clock clk
	$(call EQUIV_PROVE,$(RTL_EQUIV_DIR)/tile/proof)
	touch $@

$(RTL_EQUIV_DIR)/top/$(TOP).gates.v: $(TOP_RTL) tools/synth_gates.tcl
	mkdir -p $(RTL_EQUIV_DIR)/top
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_RTL)" SYNTH_NETLIST=$@ SYNTH_BLACKBOXES=$(TILE) \
	SYNTH_LIBS="$(EQUIV_SRAM_LIBS)" SYNTH_RESETS="rst_n presetn" $(RTL_EQUIV_SYNTH) > $(RTL_EQUIV_DIR)/top/synth.log 2>&1

$(RTL_EQUIV_DIR)/top/pass: $(RTL_EQUIV_DIR)/top/$(TOP).gates.v tools/equiv_job.py
	$(RTL_EQUIV_JOB) --design designs/$(TOP).json --netlist $< --work $(RTL_EQUIV_DIR)/top/proof \
	    $(foreach lib,$(EQUIV_SRAM_LIBS),--box-lib $(lib)) --blackbox $(TILE) --clock clk --clock pclk
	$(call EQUIV_PROVE,$(RTL_EQUIV_DIR)/top/proof)
	touch $@

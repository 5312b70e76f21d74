# Four-state runs of the testbench: after each reset no control output may stay unknown

FOUR_STATE_DIR  = $(BUILD)/four_state
FOUR_STATE_RUNS = reset_core reset_both
SIM_MODELS      = -DFUNCTIONAL --timescale 1ns/1ps \
                  $(SRAM_DIR)/verilog/$(SRAM_2P).v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(SRAM_DIR)/verilog/$(SRAM_1P).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  -v $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  -v $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_SOURCES     = $(shell $(PYTHON) -c "import json; d = json.load(open('designs/dentil_cgra.json')); print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: four-state
four-state:
	mkdir -p $(FOUR_STATE_DIR)
	@for run in $(FOUR_STATE_RUNS); do \
	    $(SIM_RUN) $(SIM_MODELS) $(SIM_SOURCES) --top dentil_tb +test=$$run +seed=3 +period_ns=6.45 \
	        > $(FOUR_STATE_DIR)/$$run.log 2>&1; status=$$?; \
	    last=$$(tail -n 1 $(FOUR_STATE_DIR)/$$run.log); \
	    echo "four-state $$run: $$last"; \
	    [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || exit 1; \
	done

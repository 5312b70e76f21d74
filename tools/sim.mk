# Four-state runs of the testbench: after each reset no control output may stay unknown

FOUR_STATE_DIR  = $(BUILD)/four_state
FOUR_STATE_RUNS = reset_core reset_both
SIM_MODELS      = -DFUNCTIONAL --timescale 1ns/1ps \
                  $(SRAM_DIR)/verilog/$(SRAM_2P).v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(SRAM_DIR)/verilog/$(SRAM_1P).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  -v $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  -v $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_SOURCES     = $(shell $(PYTHON) -c "import json; d = json.load(open('designs/dentil_cgra.json')); print(' '.join(d['files'] + d['bench']['files']))")

# Each run at both grades' clock periods (reset_core_6.06.log); every run goes before a failure counts
.PHONY: four-state
four-state:
	mkdir -p $(FOUR_STATE_DIR)
	@[ -n "$(GRADE_PERIODS)" ] || { echo "no grade periods: GRADE_PERIODS is empty"; exit 1; }; \
	failed=0; \
	for period in $(GRADE_PERIODS); do for run in $(FOUR_STATE_RUNS); do \
	    log=$(FOUR_STATE_DIR)/$${run}_$$period.log; \
	    $(SIM_RUN) $(SIM_MODELS) $(SIM_SOURCES) --top dentil_tb +test=$$run +seed=3 +period_ns=$$period > $$log 2>&1; \
	    status=$$?; \
	    last=$$(tail -n 1 $$log); \
	    echo "four-state $$run at $$period ns: $$last"; \
	    [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; done; \
	exit $$failed

# Configuration write check: the top's netlist, with the tile boxed, in four states across rst_n

CONFIG_WRITE_DIR     = $(BUILD)/config_write
CONFIG_WRITE_NETLIST = $(CONFIG_WRITE_DIR)/synth/dentil_cgra.v

$(CONFIG_WRITE_NETLIST): $(TOP_RTL) $(TOP_SDC_ALL) tools/synth_config_write.tcl
	mkdir -p $(CONFIG_WRITE_DIR)/synth
	TECH_LEF=$(TECH_LEF) SDC=$(TOP_SDC) THREADS=2 TOP_RTL_FILES="$(TOP_RTL)" CLOCK_PERIOD=6.45 \
	    $(SYNTH_RUN) tools/synth_config_write.tcl $@ > $(CONFIG_WRITE_DIR)/synth/synth.log 2>&1 \
	    || { tail -n 20 $(CONFIG_WRITE_DIR)/synth/synth.log; exit 1; }

# The bench's own models stand for the library's reset flops and the configuration SRAM, and the
# library files (-v) give only the cells that nothing else defines. A sequential cell without a
# model fails the check.
CONFIG_WRITE_BENCH   = tests/config_write/config_write_pkg.sv tests/config_write/clear_window_cells.v \
                       tests/config_write/config_ram_model.sv rtl/dentil_pkg.sv tests/config_write/tile_stub.sv \
                       tests/config_write/config_write_tb.sv
CONFIG_WRITE_MODELS  = -DFUNCTIONAL --timescale 1ns/1ps \
                       $(SRAM_DIR)/verilog/$(SRAM_2P).v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                       -v $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                       -v $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: config-write-check
config-write-check: $(CONFIG_WRITE_NETLIST) $(CONFIG_WRITE_BENCH)
	@for cell in $$(grep -oE '^ *sg13g2_(s?df|dl)[a-z0-9_]*' $(CONFIG_WRITE_NETLIST) | sort -u); do \
	    grep -q "^module $$cell " tests/config_write/clear_window_cells.v \
	        || { echo "config write check: no clear window model for $$cell"; exit 1; }; \
	done
	$(SIM_RUN) $(CONFIG_WRITE_MODELS) $(CONFIG_WRITE_BENCH) $(CONFIG_WRITE_NETLIST) --top config_write_tb \
	    > $(CONFIG_WRITE_DIR)/sim.log 2>&1; \
	status=$$?; \
	grep '^FAULT' $(CONFIG_WRITE_DIR)/sim.log | head -n 40; \
	grep -E '^(reference|write:|load:|CONFIG WRITE)' $(CONFIG_WRITE_DIR)/sim.log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(CONFIG_WRITE_DIR)/sim.log)" = "CONFIG WRITE PASS" ]

# Flat checks of both levels together: clock arrival and timing, in laypnr's timer

ifndef KIT
include mk/pdk.mk
endif
ifndef PNR_RUN
include tools/tools.mk
endif

BUILD           ?= build
CHECKS_DIR       = $(BUILD)/checks
CHECKS_THREADS   = 2
CHECK_MODES      = func bist shift

# Databases of the last stage of each level; laypnr reads them, plain OpenROAD can't
CHECK_TILE_ODB  ?= $(BUILD)/tile/11_1_eco.odb
CHECK_TOP_ODB   ?= $(TOP_FINAL).odb

# Extracted parasitics by corner; where one is left empty, the placement estimate stands in
CHECK_TILE_SPEF_SLOW ?= $(BUILD)/tile/final/dentil_tile_slow.spef
CHECK_TILE_SPEF_FAST ?= $(BUILD)/tile/final/dentil_tile_fast.spef
CHECK_TOP_SPEF_SLOW  ?= $(TOP_FINAL)_slow.spef
CHECK_TOP_SPEF_FAST  ?= $(TOP_FINAL)_fast.spef

# Netlists are written from the same databases, so that they match the parasitics
CHECK_TILE_NETLIST ?= $(CHECKS_DIR)/levels/dentil_tile.v
CHECK_TOP_NETLIST  ?= $(CHECKS_DIR)/levels/dentil_cgra.v

export LIB_SLOW LIB_FAST SRAM_DIR SRAM_2P SRAM_1P PLATFORM_DIR

CHECK_PNR  = $(SIGNOFF_LIBS) $(CHECK_RUN)
CHECK_KIT_LIBS = LIB_SLOW=$(KIT_LIB_SLOW) LIB_FAST=$(KIT_LIB_FAST) LIBRARY_RELEASE=kit
CHECK_RUN  = CHECKS_DIR=$(CHECKS_DIR) $(CHECK_LEVELS) $(PNR_RUN) -threads $(CHECKS_THREADS)
CHECK_LEVELS = CHECK_TILE_NETLIST=$(CHECK_TILE_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
               CHECK_TILE_ESTIMATE=$(CHECKS_DIR)/levels/dentil_tile_estimated.spef \
               CHECK_TOP_ESTIMATE=$(CHECKS_DIR)/levels/dentil_cgra_estimated.spef
CHECK_SLOW = CHECK_CORNER=slow CHECK_TILE_SPEF=$(CHECK_TILE_SPEF_SLOW) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_SLOW)
CHECK_FAST = CHECK_CORNER=fast CHECK_TILE_SPEF=$(CHECK_TILE_SPEF_FAST) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_FAST)

.PHONY: flat-checks check-levels clock-report flat-timing

flat-checks: clock-report flat-timing

# Netlist and placement estimate of each level
check-levels:
	mkdir -p $(CHECKS_DIR)/levels $(CHECKS_DIR)/logs
	LEVEL_ODB=$(CHECK_TILE_ODB) LEVEL_OUT=$(CHECKS_DIR)/levels/dentil_tile $(PNR_RUN) -threads $(CHECKS_THREADS) \
	    -log $(CHECKS_DIR)/logs/level_tile.log scripts/level_netlist.tcl
	LEVEL_ODB=$(CHECK_TOP_ODB) LEVEL_OUT=$(CHECKS_DIR)/levels/dentil_cgra $(PNR_RUN) -threads $(CHECKS_THREADS) \
	    -log $(CHECKS_DIR)/logs/level_top.log scripts/level_netlist.tcl

# Clock arrival at both corners, one session each; both run before a failure counts
clock-report: check-levels
	rm -f $(CHECKS_DIR)/clock_slow.* $(CHECKS_DIR)/clock_fast.*
	status=0; \
	$(CHECK_SLOW) CHECK_MODE=func $(CHECK_PNR) -log $(CHECKS_DIR)/logs/clock_slow.log scripts/clock_report.tcl || status=1; \
	$(CHECK_FAST) CHECK_MODE=func $(CHECK_PNR) -log $(CHECKS_DIR)/logs/clock_fast.log scripts/clock_report.tcl || status=1; \
	exit $$status

# Setup and hold in every mode at both corners with both cell library releases, then the summary against
# signoff/pending, at each grade's clock period. The sessions of a period stand in flat_PERIOD/ and its
# summary in flat_timing_PERIOD.txt. Both periods run before a miss counts.
FLAT_RUN = $(CHECK_LEVELS) $(PNR_RUN) -threads $(CHECKS_THREADS)
flat-timing: check-levels
	rm -rf $(CHECKS_DIR)/flat $(CHECKS_DIR)/flat_timing.txt $(CHECKS_DIR)/flat_[0-9]* $(CHECKS_DIR)/flat_timing_*.txt
	[ -n "$(GRADE_PERIODS)" ] || { echo "no grade periods: GRADE_PERIODS is empty"; exit 1; }
	status=0; \
	for period in $(GRADE_PERIODS); do \
	    folder=$(CHECKS_DIR)/flat_$$period; \
	    mkdir -p $$folder/flat; \
	    for mode in $(CHECK_MODES); do \
	        session="CHECK_MODE=$$mode CLOCK_PERIOD=$$period CHECKS_DIR=$$folder"; \
	        env $(CHECK_SLOW) $$session $(SIGNOFF_LIBS) $(FLAT_RUN) -log $(CHECKS_DIR)/logs/flat_$${mode}_slow_$$period.log \
	            scripts/flat_timing.tcl || exit 1; \
	        env $(CHECK_FAST) $$session $(SIGNOFF_LIBS) $(FLAT_RUN) -log $(CHECKS_DIR)/logs/flat_$${mode}_fast_$$period.log \
	            scripts/flat_timing.tcl || exit 1; \
	        env $(CHECK_SLOW) $$session $(CHECK_KIT_LIBS) $(FLAT_RUN) -log $(CHECKS_DIR)/logs/flat_$${mode}_kit_slow_$$period.log \
	            scripts/flat_timing.tcl || exit 1; \
	        env $(CHECK_FAST) $$session $(CHECK_KIT_LIBS) $(FLAT_RUN) -log $(CHECKS_DIR)/logs/flat_$${mode}_kit_fast_$$period.log \
	            scripts/flat_timing.tcl || exit 1; \
	    done; \
	    FLAT_SUMMARY=1 CHECKS_DIR=$$folder $(SIGNOFF_LIBS) $(PNR_RUN) -threads $(CHECKS_THREADS) \
	        -log $(CHECKS_DIR)/logs/flat_summary_$$period.log scripts/flat_timing.tcl || status=1; \
	    cp $$folder/flat_timing.txt $(CHECKS_DIR)/flat_timing_$$period.txt || status=1; \
	done; \
	exit $$status

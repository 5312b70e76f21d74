# Block top: synthesis, floorplan, scan, power grid, placement, clock tree, routing, GDS and pictures

ifndef KIT
include mk/pdk.mk
endif
ifndef PNR_RUN
include tools/tools.mk
endif

BUILD          ?= build
TOP            = dentil_cgra
TOP_DIR        = $(BUILD)/top
TOP_THREADS    = 4
TOP_RTL        = rtl/dentil_pkg.sv rtl/dentil_bist_pkg.sv \
                 $(filter-out rtl/dentil_pkg.sv rtl/dentil_bist_pkg.sv,$(wildcard rtl/*.sv))
# rtl/ holds FAULT_HISTORY. Where a release is the FAULT_HISTORY ECO (TOP_ECO = 1), the change also
# stands as one patch, which make reverses on a copy to rebuild the base of the ECO, release 1.3's
# routed top, from release 1.3's RTL. Otherwise the top is synthesized from rtl/.
ECO_PATCH      = eco/fault_history.patch
TOP_BASE_RTL_DIR = $(TOP_DIR)/base_rtl
TOP_BASE_RTL   = $(patsubst rtl/%,$(TOP_BASE_RTL_DIR)/%,$(TOP_RTL))
TOP_SDC        = constraints/$(TOP)_func.sdc
TOP_SYNTH_RTL  = $(if $(filter 1,$(TOP_ECO)),$(TOP_BASE_RTL),$(TOP_RTL))
TOP_SDC_ALL    = constraints/$(TOP).sdc constraints/dentil_grade.sdc $(TOP_SDC)
TOP_NETLIST    = $(TOP_DIR)/synth/$(TOP).v
TOP_PLACED_DEF = $(TOP_DIR)/6_placed.def
TOP_BASE       = $(TOP_DIR)/10_final
TOP_CHANGE_DIR = $(TOP_DIR)/change
TOP_CHANGE_NETLIST = $(TOP_CHANGE_DIR)/synth/$(TOP).v
TOP_CHANGED    = $(TOP_DIR)/12_final
# The outline of a release with the change (TOP_ECO = 1) ends with the ECO on the routed base
TOP_FINAL      = $(if $(filter 1,$(TOP_ECO)),$(TOP_CHANGED),$(TOP_BASE))
TOP_FINAL_DEF  = $(TOP_FINAL).def
# The scan chain table and the synthesized netlist that the last layout implements
TOP_SCAN_REPORT = $(TOP_DIR)/reports/$(if $(filter 1,$(TOP_ECO)),11_scan_chains,scan_chains).txt
TOP_FINAL_SYNTH = $(if $(filter 1,$(TOP_ECO)),$(TOP_CHANGE_NETLIST),$(TOP_NETLIST))
TOP_GDS        = $(TOP_FINAL).gds
TOP_IMAGE      = $(IMAGES)/$(TOP)_placed.png
TOP_ROUTED_IMAGE = $(IMAGES)/$(TOP)_routed.png

# The tile enters as a hardened block, by its own views
TILE_VIEWS     ?= $(BUILD)/tile/views
TILE_LEF       ?= $(TILE_VIEWS)/dentil_tile.lef
TILE_LIB       ?= $(TILE_VIEWS)/dentil_tile_slow.lib
TILE_LIB_FAST  ?= $(TILE_VIEWS)/dentil_tile_fast.lib
TILE_GDS       ?= $(TILE_FINAL)/dentil_tile.gds
TOP_TILE_LEF   = $(TILE_LEF)

# Sign-off reads the flow platform's technology LEF, whose via rules for the top metals are named
# apart from the kit's. The top's grid uses those vias, so the top is built on the same LEF.
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_TECH_LEF   = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF LIB_SLOW LIB_FAST SRAM_DIR SRAM_2P SRAM_1P PLATFORM_DIR TILE_LEF TILE_LIB TILE_LIB_FAST

# Cell Liberty of sign-off, the flow platform's copy, for the ECO and the layout checks
SIGNOFF_LIB_SLOW ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SIGNOFF_LIB_FAST ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SIGNOFF_LIBS = LIB_SLOW=$(SIGNOFF_LIB_SLOW) LIB_FAST=$(SIGNOFF_LIB_FAST)

TOP_ENV = TECH_LEF=$(TOP_TECH_LEF) TILE_LEF=$(TOP_TILE_LEF) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) RESULTS=$(TOP_DIR) REPORTS=$(TOP_DIR)/reports \
          THREADS=$(TOP_THREADS) TOP_RTL_FILES="$(TOP_SYNTH_RTL)"
TOP_PNR = $(TOP_ENV) $(PNR_RUN) -threads $(TOP_THREADS) -log $(TOP_DIR)/logs/$(1).log flow/top/$(1).tcl

.PHONY: utilization-check strip-demand change-top patch-top synth-top floorplan-top place-top cts-top groute-top route-top eco-top final-top gds-top check-top image-top \
        image-routed-top

synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_DIR)/1_floorplan.odb
place-top: $(TOP_PLACED_DEF)
cts-top: $(TOP_DIR)/7_cts.def
groute-top: $(TOP_DIR)/8_groute.def
route-top: $(TOP_DIR)/9_route.def
eco-top: $(TOP_DIR)/9_1_eco.def
final-top: $(TOP_FINAL_DEF)
change-top: $(TOP_DIR)/11_change.odb
patch-top: $(TOP_CHANGE_DIR)/patch.txt
gds-top: $(TOP_GDS)
image-top: $(TOP_IMAGE)
image-routed-top: $(TOP_ROUTED_IMAGE)

# Base RTL: a file is rewritten only where its content changes
$(TOP_BASE_RTL) &: $(TOP_RTL) $(ECO_PATCH) eco/release_1_3_rtl.sha256 scripts/base_rtl.sh
	scripts/base_rtl.sh $(ECO_PATCH) eco/release_1_3_rtl.sha256 $(TOP_BASE_RTL_DIR)

# Synthesis of the top (the ECO's base where TOP_ECO = 1), and of rtl/ for the ECO
$(TOP_NETLIST): $(TOP_SYNTH_RTL) $(TOP_SDC_ALL) $(TILE_LIB) tools/synth_top.tcl
	mkdir -p $(TOP_DIR)/synth $(TOP_DIR)/logs
	$(TOP_ENV) $(SYNTH_RUN) tools/synth_top.tcl $@ > $(TOP_DIR)/logs/synth.log 2>&1

$(TOP_CHANGE_NETLIST): $(TOP_RTL) $(TOP_SDC_ALL) $(TILE_LIB) tools/synth_top.tcl
	mkdir -p $(TOP_CHANGE_DIR)/synth $(TOP_DIR)/logs
	$(TOP_ENV) TOP_RTL_FILES="$(TOP_RTL)" $(SYNTH_RUN) tools/synth_top.tcl $@ > $(TOP_DIR)/logs/synth_change.log 2>&1

# Gate-level patch: cells to add and remove and the nets whose pins change, before any layout step
TOP_PATCH_LIBS = $(LIB_SLOW) $(foreach sram,$(SRAM_2P) $(SRAM_1P),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(TILE_LIB)
$(TOP_CHANGE_DIR)/patch.txt $(TOP_CHANGE_DIR)/patch_summary.txt &: $(TOP_NETLIST) $(TOP_CHANGE_NETLIST) $(TOP_BASE).v \
                                                                 scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --base $(TOP_NETLIST) --changed $(TOP_CHANGE_NETLIST) --routed $(TOP_BASE).v \
	    --liberty $(TOP_PATCH_LIBS) --patch $(TOP_CHANGE_DIR)/patch.txt --summary $(TOP_CHANGE_DIR)/patch_summary.txt

# Layout stages, each from the database of the one before

$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_TILE_LEF) flow/top/views.tcl flow/parasitics.tcl flow/top/floorplan.tcl \
                            flow/top/pins.tcl
	mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(call TOP_PNR,floorplan)

$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/1_floorplan.odb flow/top/scan.tcl
	$(call TOP_PNR,scan)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_scan.odb flow/top/pdn.tcl
	$(call TOP_PNR,pdn)

$(TOP_DIR)/4_global.odb: $(TOP_DIR)/3_pdn.odb flow/top/global.tcl flow/top/sram_registers.tcl
	$(call TOP_PNR,global)

$(TOP_DIR)/5_stitch.odb: $(TOP_DIR)/4_global.odb flow/top/stitch.tcl
	$(call TOP_PNR,stitch)

$(TOP_PLACED_DEF): $(TOP_DIR)/5_stitch.odb flow/top/place.tcl flow/top/test_signals.tcl
	$(call TOP_PNR,place)

# Clock trees and routing, timed at the slow and fast corners together
TOP_TIMING_TCL = flow/top/corners.tcl flow/top/reports.tcl flow/top/clock_report.tcl flow/parasitics.tcl flow/hold_loads.tcl $(TILE_LIB_FAST)

$(TOP_DIR)/7_cts.odb $(TOP_DIR)/7_cts.def &: $(TOP_PLACED_DEF) flow/top/cts.tcl flow/top/sram_clocks.tcl $(TOP_TIMING_TCL)
	$(call TOP_PNR,cts)

$(TOP_DIR)/8_groute.odb $(TOP_DIR)/8_groute.def &: $(TOP_DIR)/7_cts.odb flow/top/groute.tcl flow/top/tile_diodes.tcl $(TOP_TIMING_TCL)
	$(call TOP_PNR,groute)

$(TOP_DIR)/9_route.odb $(TOP_DIR)/9_route.def &: $(TOP_DIR)/8_groute.odb flow/top/route.tcl $(TOP_TIMING_TCL)
	$(call TOP_PNR,route)

# ECO on the routed top, judged in every sign-off mode; a closed top passes through unchanged
TOP_MODE_SDC = constraints/$(TOP).sdc constraints/dentil_grade.sdc $(foreach mode,func bist shift,constraints/$(TOP)_$(mode).sdc)
$(TOP_DIR)/9_1_eco.odb $(TOP_DIR)/9_1_eco.def $(TOP_DIR)/9_1_eco.v &: $(TOP_DIR)/9_route.odb flow/top/eco.tcl flow/eco.tcl flow/hold_loads.tcl \
                                                                  flow/parasitics.tcl $(TOP_MODE_SDC) $(TOP_TIMING_TCL)
	$(SIGNOFF_LIBS) $(call TOP_PNR,eco)

$(TOP_BASE).odb $(TOP_BASE).def $(TOP_BASE).v &: $(TOP_DIR)/9_1_eco.odb flow/top/final.tcl \
                                                 flow/top/test_report.tcl $(TOP_TIMING_TCL)
	FINAL_SOURCE=9_1_eco FINAL_STAGE=10_final $(call TOP_PNR,final)

# Functional ECO on the routed base: the patch placed beside its drivers and loads with every other
# cell locked, new flops on new leaves of the clock tree's last level and on the scan chains, and the
# touched nets rerouted (runs/functional_eco.rst).
$(TOP_DIR)/11_change.odb $(TOP_DIR)/11_change.def $(TOP_DIR)/11_change.v $(TOP_DIR)/reports/11_scan_chains.txt &: \
        $(TOP_BASE).odb $(TOP_CHANGE_DIR)/patch.txt flow/top/change.tcl flow/eco.tcl flow/parasitics.tcl \
        $(TOP_MODE_SDC) $(TOP_TIMING_TCL)
	$(SIGNOFF_LIBS) PATCH=$(TOP_CHANGE_DIR)/patch.txt $(call TOP_PNR,change)

$(TOP_CHANGED).odb $(TOP_CHANGED).def $(TOP_CHANGED).v &: $(TOP_DIR)/11_change.odb flow/top/final.tcl \
                                                      flow/top/test_report.tcl $(TOP_TIMING_TCL)
	FINAL_SOURCE=11_change FINAL_STAGE=12_final $(TOP_ENV) $(PNR_RUN) -threads $(TOP_THREADS) \
	    -log $(TOP_DIR)/logs/final_change.log flow/top/final.tcl

# GDS, merged by KLayout from the cells' own layouts; a master without a layout stops the merge
TOP_CELL_GDS = $(CELL_GDS) $(SRAM_DIR)/gds/$(SRAM_2P).gds $(SRAM_DIR)/gds/$(SRAM_1P).gds $(TILE_GDS)
$(TOP_GDS): $(TOP_FINAL_DEF) $(TOP_TILE_LEF) $(TOP_CELL_GDS) scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(TOP_FINAL_DEF) --top $(TOP) \
	    --lef $(TOP_TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_2P).lef $(SRAM_DIR)/lef/$(SRAM_1P).lef $(TOP_TILE_LEF) \
	    --layer-map $(PLATFORM_DIR)/sg13g2.map --gds $(TOP_CELL_GDS) \
	    --output $@ > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }

# Pictures, drawn by OpenROAD from the DEF
$(TOP_IMAGE): $(TOP_PLACED_DEF) flow/top/picture.tcl
	mkdir -p $(IMAGES)
	$(TOP_ENV) PICTURE_DEF=$(abspath $(TOP_PLACED_DEF)) PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=2.5 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

$(TOP_ROUTED_IMAGE): $(TOP_FINAL_DEF) flow/top/picture.tcl
	mkdir -p $(IMAGES)
	$(TOP_ENV) PICTURE_DEF=$(abspath $(TOP_FINAL_DEF)) PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=2.5 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture_routed.log 2>&1

# Checks of the routed top, in each mode, with sign-off's cell libraries and with the kit's, at both
# grades' clock periods (reports/11_check_func_kit_6.06.txt); a constraint that matches nothing shows
# as a warning in the log. Every session runs before a failure counts.
check-top: $(TOP_FINAL).odb flow/top/check.tcl scripts/layout_checks.tcl signoff/pending $(TOP_MODE_SDC) \
           constraints/dentil_grade.sdc
	@[ -n "$(GRADE_PERIODS)" ] || { echo "no grade periods: GRADE_PERIODS is empty"; exit 1; }; \
	failed=0; \
	for period in $(GRADE_PERIODS); do for release in signoff kit; do for mode in func bist shift; do \
	    name=$$mode$$( [ $$release = kit ] && echo _kit )_$$period; \
	    if [ $$release = kit ]; then libs="LIB_SLOW=$(KIT_LIB_SLOW) LIB_FAST=$(KIT_LIB_FAST)"; else libs="$(SIGNOFF_LIBS)"; fi; \
	    rm -f $(TOP_DIR)/reports/11_check.txt; \
	    env $(TOP_ENV) $$libs LIBRARY_RELEASE=$$release CHECK_STAGE=$(notdir $(TOP_FINAL)) SDC=constraints/$(TOP)_$$mode.sdc \
	        CLOCK_PERIOD=$$period $(PNR_RUN) -threads $(TOP_THREADS) -log $(TOP_DIR)/logs/check_$$name.log flow/top/check.tcl \
	        > /dev/null 2>&1; status=$$?; \
	    cp $(TOP_DIR)/reports/11_check.txt $(TOP_DIR)/reports/11_check_$$name.txt 2>/dev/null || status=1; \
	    if [ $$status -ne 0 ]; then \
	        grep -E "FAULT|Error" $(TOP_DIR)/logs/check_$$name.log; \
	        echo "check-top $$mode $$release libraries at $$period ns: FAIL"; failed=1; \
	    elif grep -E "not found|matches no" $(TOP_DIR)/logs/check_$$name.log; then \
	        echo "check-top $$mode $$release libraries at $$period ns: a constraint matches nothing"; failed=1; \
	    else \
	        echo "check-top $$mode $$release libraries at $$period ns: PASS"; \
	    fi; \
	done; done; done; \
	exit $$failed

# Cells over the free rows of the routed top, by strip, against the specification's 62%. An outline
# that misses it passes only with its row utilization_top_OUTLINE in signoff/pending.
UTILIZATION_ENV = TECH_LEF=$(TOP_TECH_LEF) TILE_LEF=$(TOP_TILE_LEF) PNR_HOOKS=$(PNR_HOOKS)
utilization-check: $(TOP_FINAL).odb scripts/top_utilization.tcl signoff/pending
	@$(UTILIZATION_ENV) UTILIZATION_DB=$< $(PNR_RUN) -threads 2 scripts/top_utilization.tcl \
	    > $(TOP_DIR)/logs/utilization.log 2>&1; status=$$?; \
	grep -E "^(west|south|east|total|PASS|FAIL)" $(TOP_DIR)/logs/utilization.log || { tail -5 $(TOP_DIR)/logs/utilization.log; exit 1; }; \
	if [ $$status -ne 0 ]; then \
	    grep -q "^utilization_top_$(OUTLINE) " signoff/pending || exit 1; \
	    echo "utilization-check: outline $(OUTLINE) misses it, listed in signoff/pending"; fi

# Horizontal routing demand across the south strip at global route, by layer and net group, and the
# congestion map of the global route
strip-demand: $(TOP_DIR)/8_groute.odb scripts/strip_demand.tcl
	$(UTILIZATION_ENV) STRIP_DB=$< STRIP_REPORT=$(TOP_DIR)/reports/8_strip_demand.txt \
	    $(PNR_RUN) -threads 2 scripts/strip_demand.tcl > $(TOP_DIR)/logs/strip_demand.log 2>&1
	$(PYTHON) scripts/congestion_map.py --def $(TOP_DIR)/8_groute.def --congestion $(TOP_DIR)/reports/8_congestion.rpt \
	    --lef $(TOP_TILE_LEF) $(SRAM_DIR)/lef/$(SRAM_2P).lef $(SRAM_DIR)/lef/$(SRAM_1P).lef --scale 0.25 \
	    --output $(TOP_DIR)/reports/8_congestion.png

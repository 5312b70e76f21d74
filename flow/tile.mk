# Column tile: synthesis, floorplan and placement, timing views

TILE         = dentil_tile
TILE_DIR     = $(BUILD)/tile
TILE_THREADS = 6
TILE_ROUTE_THREADS = 8
TILE_RTL     = rtl/dentil_pkg.sv rtl/dentil_clock_gate.sv rtl/dentil_pe_alu.sv rtl/dentil_pe.sv \
               rtl/dentil_tile.sv
TILE_SDC     = constraints/dentil_tile_func.sdc
TILE_FLOW_SDC = constraints/dentil_tile_flow.sdc
TILE_SDC_ALL = constraints/dentil_tile.sdc constraints/dentil_grade.sdc constraints/dentil_tile_drivers.sdc $(TILE_SDC) $(TILE_FLOW_SDC)
TILE_MODE_SDC = constraints/dentil_tile.sdc constraints/dentil_grade.sdc constraints/dentil_tile_drivers.sdc \
                $(foreach mode,func bist shift,constraints/dentil_tile_$(mode).sdc)
TILE_NETLIST = $(TILE_DIR)/synth/$(TILE).v
TILE_PLACED_DEF = $(TILE_DIR)/8_placed.def
TILE_VIEWS   = $(TILE_DIR)/views
TILE_FINAL   = $(TILE_DIR)/final
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

export LIB_SLOW LIB_TYP LIB_FAST TECH_LEF CELL_LEF
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export TILE_DIR TILE_SDC PLATFORM_DIR

# Sign-off times the cells with the flow platform's copy of their Liberty, an older revision than the
# kit's that synthesis and layout read. The ECO and the layout checks judge by the same files.
SIGNOFF_LIB_SLOW ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SIGNOFF_LIB_FAST ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SIGNOFF_LIBS = LIB_SLOW=$(SIGNOFF_LIB_SLOW) LIB_FAST=$(SIGNOFF_LIB_FAST)

TILE_PNR = TILE_SDC=$(TILE_FLOW_SDC) $(PNR_RUN) -threads $(TILE_THREADS) -log $(TILE_DIR)/logs/$(1).log flow/tile/$(1).tcl

.PHONY: synth-tile floorplan-tile place-tile timing-tile views-tile abstract-tile abstract-tile-early route-tile final-tile check-tile \
        image-tile cts-tile groute-tile eco-tile

synth-tile: $(TILE_NETLIST)
floorplan-tile: $(TILE_DIR)/2_pins.odb
place-tile: $(TILE_PLACED_DEF)
timing-tile: $(TILE_DIR)/reports/8_placed_slow_timing.txt $(TILE_DIR)/reports/8_placed_fast_timing.txt
abstract-tile: $(TILE_VIEWS)/$(TILE).lef
views-tile: $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_slow.lib $(TILE_VIEWS)/$(TILE)_typ.lib \
            $(TILE_VIEWS)/$(TILE)_fast.lib
image-tile: $(IMAGES)/$(TILE)_placed.png $(IMAGES)/$(TILE)_routed.png
cts-tile: $(TILE_DIR)/9_cts.def
groute-tile: $(TILE_DIR)/10_groute.def
route-tile: $(TILE_DIR)/11_route.def
eco-tile: $(TILE_DIR)/11_1_eco.def

# Synthesis
$(TILE_NETLIST): $(TILE_RTL) $(TILE_SDC_ALL) tools/synth.tcl
	mkdir -p $(TILE_DIR)/synth $(TILE_DIR)/logs
	SYNTH_TOP=$(TILE) SYNTH_FILES="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) SYNTH_OUT=$(TILE_DIR)/synth \
	SYNTH_THREADS=$(TILE_THREADS) $(SYNTH_RUN) tools/synth.tcl > $(TILE_DIR)/logs/synth.log 2>&1
	cat $(TILE_DIR)/synth/summary.txt

# Layout stages, each from the database of the one before
$(TILE_DIR)/1_floorplan.odb: $(TILE_NETLIST) $(TILE_SDC_ALL) flow/tile/common.tcl flow/parasitics.tcl flow/tile/floorplan.tcl
	mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports
	$(call TILE_PNR,floorplan)

$(TILE_DIR)/2_pins.odb: $(TILE_DIR)/1_floorplan.odb flow/tile/pins.tcl
	$(call TILE_PNR,pins)

$(TILE_DIR)/3_scan.odb: $(TILE_DIR)/2_pins.odb flow/tile/scan.tcl
	$(call TILE_PNR,scan)

$(TILE_DIR)/4_grid.odb: $(TILE_DIR)/3_scan.odb flow/tile/grid.tcl
	$(call TILE_PNR,grid)

$(TILE_DIR)/5_slices.odb: $(TILE_DIR)/4_grid.odb flow/tile/slices.tcl
	$(call TILE_PNR,slices)

$(TILE_DIR)/6_global.odb: $(TILE_DIR)/5_slices.odb flow/tile/global.tcl flow/tile/stitch.tcl
	$(call TILE_PNR,global)

$(TILE_DIR)/7_spines.odb: $(TILE_DIR)/6_global.odb flow/tile/spines.tcl
	$(call TILE_PNR,spines)

$(TILE_DIR)/8_placed.odb $(TILE_PLACED_DEF) &: $(TILE_DIR)/7_spines.odb flow/tile/detail.tcl
	$(call TILE_PNR,detail)

# Clock tree and global route, timed at the slow and fast corners together
$(TILE_DIR)/9_cts.odb $(TILE_DIR)/9_cts.def &: $(TILE_DIR)/8_placed.odb flow/tile/cts.tcl flow/hold_loads.tcl $(TILE_SDC_ALL)
	$(call TILE_PNR,cts)

$(TILE_DIR)/10_groute.odb $(TILE_DIR)/10_groute.def &: $(TILE_DIR)/9_cts.odb flow/tile/groute.tcl flow/hold_loads.tcl $(TILE_SDC_ALL)
	$(call TILE_PNR,groute)

$(TILE_DIR)/reports/8_placed_%_timing.txt: $(TILE_DIR)/8_placed.odb flow/tile/timing.tcl $(TILE_SDC_ALL)
	TILE_CORNER=$* $(PNR_RUN) -threads $(TILE_THREADS) -log $(TILE_DIR)/logs/timing_$*.log flow/tile/timing.tcl

# Views for the top, each corner in a session of its own and without the input drivers
$(TILE_VIEWS)/$(TILE)_views.sdc: $(TILE_SDC)
	mkdir -p $(TILE_VIEWS)
	sed -e '/dentil_tile_drivers.sdc/d' -e 's|\[file dirname \[info script\]\]|$(CURDIR)/constraints|' $< > $@

# The abstract blocks Metal2 to Metal4 out to the Metal1 rails, half a rail past the outline, which
# would short every wire into a south pin at the top. The view is clipped to the outline, with the
# real shapes of the tile's GDS around each edge pin and where they reach past the outline.
$(TILE_VIEWS)/$(TILE).lef: $(TILE_DIR)/11_1_eco.odb $(TILE_FINAL)/$(TILE).gds flow/tile/abstract.tcl \
                           scripts/clip_abstract.py
	mkdir -p $(TILE_VIEWS)
	TILE_STAGE=11_1_eco ABSTRACT_LEF=$(TILE_VIEWS)/$(TILE)_abstract.lef $(call TILE_PNR,abstract)
	$(KLAYOUT_PYTHON) scripts/clip_abstract.py $(TILE_VIEWS)/$(TILE)_abstract.lef $(PLATFORM_DIR)/sg13g2.map $@ \
	    --layers Metal2 Metal3 Metal4 --gds $(TILE_FINAL)/$(TILE).gds

# A first abstract from the floorplan with its pins and grid, before placement
abstract-tile-early: $(TILE_DIR)/4_grid.odb flow/tile/abstract.tcl
	mkdir -p $(TILE_VIEWS)
	TILE_STAGE=4_grid ABSTRACT_LEF=$(TILE_VIEWS)/$(TILE).lef $(call TILE_PNR,abstract)

$(TILE_VIEWS)/$(TILE)_%.lib: $(TILE_DIR)/11_1_eco.odb $(TILE_FINAL)/$(TILE)_%.spef $(TILE_VIEWS)/$(TILE)_views.sdc \
                             flow/tile/views.tcl
	$(SIGNOFF_LIBS) TILE_CORNER=$* TILE_STAGE=11_1_eco TILE_SDC=$(TILE_VIEWS)/$(TILE)_views.sdc \
	$(PNR_RUN) -threads $(TILE_THREADS) -log $(TILE_DIR)/logs/views_$*.log flow/tile/views.tcl

# Picture
$(IMAGES)/$(TILE)_placed.png: $(TILE_PLACED_DEF) scripts/layout_image.tcl
	mkdir -p $(IMAGES)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TILE_PLACED_DEF) LAYOUT_IMAGE=$@ \
	openroad -no_init -exit scripts/layout_image.tcl > $(TILE_DIR)/logs/image.log 2>&1

$(IMAGES)/$(TILE)_routed.png: $(TILE_FINAL)/$(TILE).def scripts/layout_image.tcl
	mkdir -p $(IMAGES)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	openroad -no_init -exit scripts/layout_image.tcl > $(TILE_DIR)/logs/image_routed.log 2>&1

# Placed netlist for the equivalence check
$(TILE_DIR)/8_placed.v: $(TILE_DIR)/8_placed.odb flow/tile/netlist.tcl
	$(call TILE_PNR,netlist)

# Detailed route
TILE_ROUTE_SECONDS ?= 3600
$(TILE_DIR)/11_route.odb $(TILE_DIR)/11_route.def &: $(TILE_DIR)/10_groute.odb flow/tile/route.tcl $(TILE_SDC_ALL)
	TILE_ROUTE_SECONDS=$(TILE_ROUTE_SECONDS) TILE_SDC=$(TILE_FLOW_SDC) $(PNR_RUN) -threads $(TILE_ROUTE_THREADS) \
	    -log $(TILE_DIR)/logs/route.log flow/tile/route.tcl

# ECO on the routed tile, judged in every sign-off mode; a closed tile passes through unchanged
$(TILE_DIR)/11_1_eco.odb $(TILE_DIR)/11_1_eco.def $(TILE_DIR)/11_1_eco.v &: $(TILE_DIR)/11_route.odb flow/tile/eco.tcl \
                                                                         flow/eco.tcl flow/hold_loads.tcl flow/parasitics.tcl $(TILE_MODE_SDC)
	$(SIGNOFF_LIBS) $(call TILE_PNR,eco)

# Sign-off files: DEF, netlist and parasitics, then the GDS with the cells' drawn layouts
final-tile: $(TILE_FINAL)/$(TILE).gds views-tile

TILE_SPEF = $(foreach corner,slow typ fast,$(TILE_FINAL)/$(TILE)_$(corner).spef)
$(TILE_FINAL)/$(TILE).def $(TILE_FINAL)/$(TILE).v $(TILE_SPEF) &: $(TILE_DIR)/11_1_eco.odb flow/tile/final.tcl
	$(call TILE_PNR,final)

$(TILE_FINAL)/$(TILE).gds: $(TILE_FINAL)/$(TILE).def scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --top $(TILE) --lef $(TECH_LEF) $(CELL_LEF) --gds $(CELL_GDS) \
	    --layer-map $(PLATFORM_DIR)/sg13g2.map --output $@ > $(TILE_DIR)/logs/gds.log 2>&1 || { cat $(TILE_DIR)/logs/gds.log; exit 1; }
	cat $(TILE_DIR)/logs/gds.log

# Checks of the routed tile, in each mode and corner, with sign-off's cell libraries and with the kit's,
# at both grades' clock periods (reports/12_check_func_slow_kit_6.06.txt); a constraint that matches
# nothing shows as a warning in the log. Every session runs before a failure counts.
CHECK_LIBS_signoff = $(SIGNOFF_LIBS)
CHECK_LIBS_kit     = LIB_SLOW=$(KIT_LIB_SLOW) LIB_FAST=$(KIT_LIB_FAST)
check-tile: $(TILE_DIR)/11_1_eco.odb flow/tile/check.tcl flow/parasitics.tcl scripts/layout_checks.tcl signoff/pending \
            $(TILE_MODE_SDC)
	@[ -n "$(GRADE_PERIODS)" ] || { echo "no grade periods: GRADE_PERIODS is empty"; exit 1; }; \
	failed=0; \
	for period in $(GRADE_PERIODS); do for release in signoff kit; do for mode in func bist shift; do for corner in slow fast; do \
	    name=$${mode}_$$corner$$( [ $$release = kit ] && echo _kit )_$$period; \
	    if [ $$release = kit ]; then libs="$(CHECK_LIBS_kit)"; else libs="$(CHECK_LIBS_signoff)"; fi; \
	    rm -f $(TILE_DIR)/reports/12_check.txt; \
	    env $$libs LIBRARY_RELEASE=$$release TILE_CORNER=$$corner TILE_SDC=constraints/dentil_tile_$$mode.sdc CLOCK_PERIOD=$$period \
	        $(PNR_RUN) -threads $(TILE_THREADS) -log $(TILE_DIR)/logs/check_$$name.log flow/tile/check.tcl > /dev/null 2>&1; \
	    status=$$?; \
	    tail -n 1 $(TILE_DIR)/reports/12_check.txt 2>/dev/null; \
	    cp $(TILE_DIR)/reports/12_check.txt $(TILE_DIR)/reports/12_check_$$name.txt 2>/dev/null || status=1; \
	    if [ $$status -ne 0 ]; then \
	        grep FAULT $(TILE_DIR)/logs/check_$$name.log; \
	        echo "check-tile $$mode $$corner $$release libraries at $$period ns: FAIL"; failed=1; \
	    elif grep -E "not found|matches no" $(TILE_DIR)/logs/check_$$name.log; then \
	        echo "check-tile $$mode $$corner $$release libraries at $$period ns: a constraint matches nothing"; failed=1; \
	    else \
	        echo "check-tile $$mode $$corner $$release libraries at $$period ns: PASS"; \
	    fi; \
	done; done; done; done; \
	exit $$failed

# Setup paths under 0.2 ns by class at the slow corner, with sign-off's cell libraries and with the kit's,
# on our extraction and, once sign-off has run, on sign-off's own
TILE_SIGNOFF_SPEF = $(BUILD)/signoff/dentil_tile/parasitics/slow_1p08V_125C.spef
.PHONY: tile-path-classes
tile-path-classes: $(TILE_DIR)/11_1_eco.odb $(TILE_FINAL)/$(TILE)_slow.spef scripts/tile_path_classes.tcl
	for release in signoff kit; do \
	    if [ $$release = kit ]; then lib=$(KIT_LIB_SLOW); else lib=$(SIGNOFF_LIB_SLOW); fi; \
	    for wires in ours signoff; do \
	        spef=$(TILE_FINAL)/$(TILE)_slow.spef; [ $$wires = signoff ] && spef=$(TILE_SIGNOFF_SPEF); \
	        [ -f $$spef ] || { echo "no $$spef, sign-off's wires left out"; continue; }; \
	        LIB_SLOW=$$lib CLASS_STAGE=11_1_eco CLASS_WIRES=$$spef \
	        CLASS_OUTPUT=$(TILE_DIR)/reports/path_classes_$${wires}_wires_$$release.tsv \
	        $(PNR_RUN) -threads $(TILE_THREADS) -log $(TILE_DIR)/logs/path_classes_$${wires}_$$release.log \
	            scripts/tile_path_classes.tcl || exit 1; \
	        cat $(TILE_DIR)/reports/path_classes_$${wires}_wires_$$release.tsv; \
	    done; \
	done

# Block top: synthesis, floorplan, scan, power grid and placement, picture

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
TOP_SDC        = constraints/$(TOP)_func.sdc
TOP_SDC_ALL    = constraints/$(TOP).sdc $(TOP_SDC)
TOP_NETLIST    = $(TOP_DIR)/synth/$(TOP).v
TOP_PLACED_DEF = $(TOP_DIR)/6_placed.def
TOP_IMAGE      = doc/images/$(TOP)_placed.png

# The tile enters as a hardened block, by its own views
TILE_VIEWS     ?= $(BUILD)/tile/views
TILE_LEF       ?= $(TILE_VIEWS)/dentil_tile.lef
TILE_LIB       ?= $(TILE_VIEWS)/dentil_tile_slow.lib

# Sign-off reads the flow platform's technology LEF, whose via rules for the top metals are named
# apart from the kit's. The top's grid uses those vias, so the top is built on the same LEF.
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_TECH_LEF   = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF LIB_SLOW SRAM_DIR SRAM_2P SRAM_1P PLATFORM_DIR TILE_LEF TILE_LIB

TOP_ENV = TECH_LEF=$(TOP_TECH_LEF) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) RESULTS=$(TOP_DIR) REPORTS=$(TOP_DIR)/reports \
          THREADS=$(TOP_THREADS) TOP_RTL_FILES="$(TOP_RTL)"
TOP_PNR = $(TOP_ENV) $(PNR_RUN) -threads $(TOP_THREADS) -log $(TOP_DIR)/logs/$(1).log flow/top/$(1).tcl

.PHONY: synth-top floorplan-top place-top image-top

synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_DIR)/1_floorplan.odb
place-top: $(TOP_PLACED_DEF)
image-top: $(TOP_IMAGE)

# Synthesis
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC_ALL) $(TILE_LIB) tools/synth_top.tcl
	mkdir -p $(TOP_DIR)/synth $(TOP_DIR)/logs
	$(TOP_ENV) $(SYNTH_RUN) tools/synth_top.tcl $@ > $(TOP_DIR)/logs/synth.log 2>&1

# Layout stages, each from the database of the one before

$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TILE_LEF) flow/top/views.tcl flow/top/floorplan.tcl \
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

$(TOP_PLACED_DEF): $(TOP_DIR)/5_stitch.odb flow/top/place.tcl
	$(call TOP_PNR,place)

# Picture, drawn by OpenROAD from the DEF
$(TOP_IMAGE): $(TOP_PLACED_DEF) flow/top/picture.tcl
	mkdir -p doc/images
	$(TOP_ENV) PICTURE_DEF=$(abspath $(TOP_PLACED_DEF)) PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=2.5 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

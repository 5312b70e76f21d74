# IHP SG13G2 views used by every stage
PDK_ROOT      ?= /opt/pdk
FLOW_HOME     ?= /opt/orfs/flow
KIT            = $(PDK_ROOT)/ihp-sg13g2
CELL_LEF       = $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
TECH_LEF       = $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
LIB_SLOW       = $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_TYP        = $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_FAST       = $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_GDS       = $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_DIR       = $(KIT)/libs.ref/sg13g2_sram
SRAM_2P        = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_1P        = RM_IHPSG13_1P_256x64_c2_bm_bist

# Cell libraries as sign-off reads them, for the layout checks and the tile's timing views: the
# flow platform's copies, one release older than the kit's. Implementation stays on the kit's
# release, whose wider pin capacitance ranges read the tile's long paths up to 0.2 ns slower and
# so keep setup in hand.
SIGNOFF_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SIGNOFF_LIBS    = LIB_SLOW=$(SIGNOFF_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                  LIB_TYP=$(SIGNOFF_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                  LIB_FAST=$(SIGNOFF_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib

# The kit's own release, which a chip team times with: the ECO repairs against it as well as
# against sign-off's copies, and the layout checks and flat timing read both
KIT_LIB_SLOW   := $(LIB_SLOW)
KIT_LIB_FAST   := $(LIB_FAST)
export KIT_LIB_SLOW KIT_LIB_FAST

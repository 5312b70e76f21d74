# Hand-off views of both levels, written from the routed databases that sign-off judged

HANDOFF          ?= $(BUILD)/handoff
HANDOFF_WORK      = $(BUILD)/handoff_work
HANDOFF_TILE      = $(HANDOFF)/$(TILE)
HANDOFF_TOP       = $(HANDOFF)/$(TOP)
HANDOFF_THREADS   = 2
HANDOFF_MODES     = func bist shift
HANDOFF_CORNERS   = slow typ fast
HANDOFF_SPEF_CORNERS = slow fast

# Constraints of both speed grades, named by the grade's clock in MHz, with its period beside it
HANDOFF_SDC_NAMES = $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),\
                        $(foreach corner,$(HANDOFF_SPEF_CORNERS),_$(grade)_$(mode)_$(corner).sdc)))
HANDOFF_GRADE_PERIODS = $(foreach grade,$(GRADES),$(grade):$(GRADE_PERIOD_$(grade)))

# Parasitics by corner
# The flow's extraction has one RC model, so both corners carry the same wires.
HANDOFF_TILE_SPEF_slow ?= $(TILE_FINAL)/$(TILE)_slow.spef
HANDOFF_TILE_SPEF_fast ?= $(TILE_FINAL)/$(TILE)_fast.spef
HANDOFF_TOP_SPEF_slow  ?= $(TOP_FINAL)_slow.spef
HANDOFF_TOP_SPEF_fast  ?= $(TOP_FINAL)_fast.spef

export LIB_SLOW LIB_TYP LIB_FAST SRAM_DIR SRAM_2P SRAM_1P PLATFORM_DIR
HANDOFF_PNR = $(PNR_RUN) -threads $(HANDOFF_THREADS)
HANDOFF_TILE_ENV = HANDOFF_LEVEL=$(TILE) HANDOFF_DB=$(TILE_DIR)/11_1_eco.odb
HANDOFF_TOP_ENV  = HANDOFF_LEVEL=$(TOP) HANDOFF_DB=$(TOP_FINAL).odb HANDOFF_TILE_VIEWS=$(TILE_VIEWS)

HANDOFF_TILE_FILES = $(addprefix $(HANDOFF_TILE)/$(TILE), .gds .lef .v _lvs.v \
                         $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
                         $(foreach corner,$(HANDOFF_SPEF_CORNERS),_$(corner).spef) $(HANDOFF_SDC_NAMES)) \
                     $(HANDOFF_TILE)/placement/slices.tcl $(HANDOFF_TILE)/placement/common.tcl \
                     $(HANDOFF_TILE)/placement/slice_sites.tsv $(HANDOFF_TILE)/scan_chains.tsv
HANDOFF_TOP_FILES  = $(addprefix $(HANDOFF_TOP)/$(TOP), .gds .lef .v _lvs.v \
                         $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
                         $(foreach corner,$(HANDOFF_SPEF_CORNERS),_$(corner).spef) $(HANDOFF_SDC_NAMES)) \
                     $(HANDOFF_TOP)/$(TILE).v $(HANDOFF_TOP)/$(TILE)_lvs.v $(HANDOFF_TOP)/scan_chains.tsv

.PHONY: handoff handoff-check

handoff: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES)

# Tile: the views that the top's router and sign-off read, as they are
$(HANDOFF_TILE)/$(TILE).gds: $(TILE_FINAL)/$(TILE).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/$(TILE).lef: $(TILE_LEF)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/$(TILE)_%.lib: $(TILE_VIEWS)/$(TILE)_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/$(TILE)_%.spef: $(TILE_FINAL)/$(TILE)_%.spef
	mkdir -p $(@D)
	cp $(HANDOFF_TILE_SPEF_$*) $@

$(HANDOFF_TILE)/$(TILE).v $(HANDOFF_TILE)/$(TILE)_lvs.v &: $(TILE_DIR)/11_1_eco.odb flow/handoff/netlists.tcl
	mkdir -p $(HANDOFF_TILE) $(HANDOFF_WORK)
	$(HANDOFF_TILE_ENV) HANDOFF_OUT=$(HANDOFF_TILE) $(HANDOFF_PNR) -log $(HANDOFF_WORK)/$(TILE)_netlists.log \
	    flow/handoff/netlists.tcl

# Constraints of each grade and mode at each corner (dentil_tile_165_func_slow.sdc), with the port
# budgets as numbers
handoff_grade  = $(word 1,$(subst _, ,$(1)))
handoff_mode   = $(word 2,$(subst _, ,$(1)))
handoff_corner = $(word 3,$(subst _, ,$(1)))

$(HANDOFF_TILE)/$(TILE)_%.sdc: $(TILE_DIR)/11_1_eco.odb $(TILE_FINAL)/$(TILE)_slow.spef flow/handoff/sdc.tcl \
                               flow/handoff/level.tcl $(wildcard constraints/$(TILE)*.sdc) constraints/dentil_grade.sdc
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_TILE_ENV) HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_SPEF=$(HANDOFF_TILE_SPEF_$(call handoff_corner,$*)) \
	CLOCK_PERIOD=$(GRADE_PERIOD_$(call handoff_grade,$*)) HANDOFF_GRADE=$(call handoff_grade,$*) \
	HANDOFF_MODE_SDC=constraints/$(TILE)_$(call handoff_mode,$*).sdc HANDOFF_OUT=$@ \
	$(HANDOFF_PNR) -log $(HANDOFF_WORK)/$(TILE)_$*_sdc.log flow/handoff/sdc.tcl

# Slice placement script and the sites it wrote
$(HANDOFF_TILE)/placement/%.tcl: flow/tile/%.tcl
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/placement/slice_sites.tsv: $(TILE_DIR)/5_slices.odb
	mkdir -p $(@D)
	cp $(TILE_DIR)/reports/slice_sites.tsv $@

# Scan chains traced through the netlists
$(HANDOFF_TILE)/scan_chains.tsv: $(HANDOFF_TILE)/$(TILE).v scripts/scan_table.py tests/scan/run.py
	$(PYTHON) scripts/scan_table.py --top $(TILE) --netlist $< \
	    --cells $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v --output $@

$(HANDOFF_TOP)/scan_chains.tsv: $(HANDOFF_TOP)/$(TOP).v $(HANDOFF_TOP)/$(TILE).v scripts/scan_table.py tests/scan/run.py
	$(PYTHON) scripts/scan_table.py --top $(TOP) --netlist $< --netlist $(HANDOFF_TOP)/$(TILE).v \
	    --cells $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v --output $@

# Top: the merged GDS, with the tiles and SRAMs in it
$(HANDOFF_TOP)/$(TOP).gds: $(TOP_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/$(TOP)_%.spef: $(TOP_FINAL).odb
	mkdir -p $(@D)
	cp $(HANDOFF_TOP_SPEF_$*) $@

$(HANDOFF_TOP)/$(TILE)%: $(HANDOFF_TILE)/$(TILE)%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/$(TOP).v $(HANDOFF_TOP)/$(TOP)_lvs.v $(HANDOFF_TOP)/$(TOP).lef &: $(TOP_FINAL).odb \
                                                                              flow/handoff/netlists.tcl
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)
	$(HANDOFF_TOP_ENV) HANDOFF_OUT=$(HANDOFF_TOP) $(HANDOFF_PNR) -log $(HANDOFF_WORK)/$(TOP)_netlists.log \
	    flow/handoff/netlists.tcl

# Timing views, each corner in a session of its own and without the input drivers, which the
# model would count into every arc. The typical view reads the slow corner's wires, since the
# extraction has no typical model of its own.
# The copies source the grade's period from constraints/.
$(HANDOFF_WORK)/$(TOP)_views.sdc: constraints/$(TOP).sdc constraints/dentil_grade.sdc
	mkdir -p $(@D)
	sed -e '/set_driving_cell/d' -e 's|\[file dirname \[info script\]\]|$(CURDIR)/constraints|' $< > $@

$(HANDOFF_WORK)/$(TOP)_views_func.sdc: constraints/$(TOP)_func.sdc $(HANDOFF_WORK)/$(TOP)_views.sdc
	sed -e 's|\[file join \[file dirname \[info script\]\] $(TOP).sdc\]|$(abspath $(HANDOFF_WORK))/$(TOP)_views.sdc|' \
	    -e 's|\[file dirname \[info script\]\]|$(CURDIR)/constraints|' $< > $@
	grep -q '$(TOP)_views.sdc' $@

$(HANDOFF_TOP)/$(TOP)_%.lib: $(TOP_FINAL).odb $(TILE_VIEWS)/$(TILE)_%.lib $(HANDOFF_WORK)/$(TOP)_views_func.sdc \
                             flow/handoff/model.tcl flow/handoff/level.tcl
	mkdir -p $(@D)
	$(HANDOFF_TOP_ENV) HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_TOP_SPEF_$(if $(filter typ,$*),slow,$*)) \
	HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/$(TOP)_views_func.sdc HANDOFF_OUT=$(HANDOFF_TOP) \
	$(HANDOFF_PNR) -log $(HANDOFF_WORK)/$(TOP)_$*_model.log flow/handoff/model.tcl

$(HANDOFF_TOP)/$(TOP)_%.sdc: $(TOP_FINAL).odb $(TILE_VIEWS)/$(TILE)_slow.lib $(TILE_VIEWS)/$(TILE)_fast.lib \
                             flow/handoff/sdc.tcl flow/handoff/level.tcl $(wildcard constraints/$(TOP)*.sdc) \
                             constraints/dentil_grade.sdc
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_TOP_ENV) HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF_$(call handoff_corner,$*)) \
	CLOCK_PERIOD=$(GRADE_PERIOD_$(call handoff_grade,$*)) HANDOFF_GRADE=$(call handoff_grade,$*) \
	HANDOFF_MODE_SDC=constraints/$(TOP)_$(call handoff_mode,$*).sdc HANDOFF_OUT=$@ \
	$(HANDOFF_PNR) -log $(HANDOFF_WORK)/$(TOP)_$*_sdc.log flow/handoff/sdc.tcl

# Read-back of every view: layout in KLayout, the LVS netlist against the simulation netlist, and
# netlists, parasitics, constraints and timing views in the timer. Every step runs before a failure
# counts. An SDC object that matches nothing shows as a warning in the timer's log.
HANDOFF_CHECK   = $(HANDOFF_WORK)/check
HANDOFF_STA     = sta -no_splash -exit
HANDOFF_MAP     = $(PLATFORM_DIR)/sg13g2.map
HANDOFF_DEF_$(TILE)    = $(TILE_FINAL)/$(TILE).def
HANDOFF_DEF_$(TOP)     = $(TOP_FINAL_DEF)
HANDOFF_MACROS_$(TOP)  = $(TILE) $(SRAM_2P) $(SRAM_1P)

define handoff_level_check
	$(KLAYOUT_PYTHON) scripts/check_handoff_layout.py --top $(1) --lef $(HANDOFF)/$(1)/$(1).lef \
	    --gds $(HANDOFF)/$(1)/$(1).gds --def $(HANDOFF_DEF_$(1)) --netlist $(HANDOFF)/$(1)/$(1).v \
	    --layer-map $(HANDOFF_MAP) $(if $(HANDOFF_MACROS_$(1)),--macros $(HANDOFF_MACROS_$(1))) \
	    > $(HANDOFF_CHECK)/$(1)_layout.log 2>&1 || status=1; \
	tail -n 1 $(HANDOFF_CHECK)/$(1)_layout.log; \
	$(PYTHON) scripts/check_lvs_netlist.py --top $(1) --netlist $(HANDOFF)/$(1)/$(1).v --lvs $(HANDOFF)/$(1)/$(1)_lvs.v \
	    --def $(HANDOFF_DEF_$(1)) > $(HANDOFF_CHECK)/$(1)_lvs_netlist.log 2>&1 || status=1; \
	tail -n 1 $(HANDOFF_CHECK)/$(1)_lvs_netlist.log; \
	$(PYTHON) scripts/handoff_wrapper.py --top $(1) --netlist $(HANDOFF)/$(1)/$(1).v \
	    --output $(HANDOFF_CHECK)/$(1)_in_place.v > /dev/null || status=1; \
	for pair in $(HANDOFF_GRADE_PERIODS); do for corner in $(HANDOFF_CORNERS); do \
	    grade=$${pair%:*}; period=$${pair#*:}; \
	    log=$(HANDOFF_CHECK)/$(1)_$${grade}_$${corner}_view.log; \
	    HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$corner HANDOFF_FOLDER=$(HANDOFF)/$(1) HANDOFF_PERIOD=$$period \
	    HANDOFF_PLACE=$(HANDOFF_CHECK)/$(1)_in_place.v $(HANDOFF_STA) scripts/handoff_model.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(Warning|Error)" $$log && status=1; \
	    grep -E " view at |^FAIL" $$log || { echo "$(1) $$grade $$corner view: no result"; status=1; }; \
	done; done;
endef

# Timing read-back: each level's hand-off netlist with its parasitics and the hand-off constraints of
# every grade, mode and corner, timed with the kit's own cell libraries as a chip team times the block.
# Negative slack fails unless signoff/pending lists it for the grade's period, at that figure or better.
define handoff_level_timing
	for pair in $(HANDOFF_GRADE_PERIODS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_SPEF_CORNERS); do \
	    grade=$${pair%:*}; period=$${pair#*:}; \
	    log=$(HANDOFF_TIMING)/$(1)_$${grade}_$${mode}_$${corner}.log; \
	    LIB_SLOW=$(KIT_LIB_SLOW) LIB_FAST=$(KIT_LIB_FAST) HANDOFF_LEVEL=$(1) HANDOFF_GRADE=$$grade HANDOFF_PERIOD=$$period \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_FOLDER=$(HANDOFF)/$(1) HANDOFF_TILE_FOLDER=$(HANDOFF_TILE) \
	    $(HANDOFF_STA) scripts/handoff_netlist.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(Warning|Error)" $$log && status=1; \
	    grep -E " registers, |^FAIL|^pending|no row|worse than|^signoff/pending" $$log || { echo "$(1) $$grade $$mode $$corner: no result"; status=1; }; \
	done; done; done;
endef

HANDOFF_TIMING = $(HANDOFF_WORK)/timing

.PHONY: handoff-timing
handoff-timing: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) scripts/handoff_netlist.tcl signoff/pending
	rm -rf $(HANDOFF_TIMING)
	mkdir -p $(HANDOFF_TIMING)
	@status=0; \
	$(call handoff_level_timing,$(TILE)) \
	$(call handoff_level_timing,$(TOP)) \
	if [ $$status -eq 0 ]; then echo "HANDOFF TIMING PASS"; else echo "HANDOFF TIMING FAIL"; fi; \
	exit $$status

handoff-check:
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	$(call handoff_level_check,$(TILE)) \
	$(call handoff_level_check,$(TOP)) \
	$(MAKE) --no-print-directory handoff-timing || status=1; \
	if [ $$status -eq 0 ]; then echo "HANDOFF CHECK PASS"; else echo "HANDOFF CHECK FAIL"; fi; \
	exit $$status

# Tables of the integration notes, from the block's views and the clock measurement at both corners
HANDOFF_RUN ?= make handoff and make clock-report on the routed build of commit $(shell git rev-parse --short HEAD)

.PHONY: integration-tables
integration-tables: $(HANDOFF_TOP_FILES) clock-report
	$(PYTHON) scripts/integration_tables.py --handoff $(HANDOFF_TOP) --grade 155 \
	    --clock-report $(CHECKS_DIR)/clock_slow.txt $(CHECKS_DIR)/clock_fast.txt --run "$(HANDOFF_RUN)" \
	    --output doc/generated

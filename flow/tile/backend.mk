# ==========================================================================
# backend.mk : tile clock tree, routing, final layout and views
# ==========================================================================

.PHONY: cts-tile route-tile final-tile views-tile gds-tile

TILE_CTS      := $(TILE)/cts/ann_tile
TILE_ROUTED   := $(TILE)/route/ann_tile
TILE_FINAL    := $(TILE)/final/ann_tile
TILE_VIEW_DIR := $(TILE)/views
TILE_BACKEND  := $(TILE_SETUP) flow/tile/corners.tcl
TILE_VIEW_SDC := constraints/ann_tile_views.sdc

# Repair runs at the slow and fast corners together.
TILE_REPAIR_CORNERS := "SS FF"

# ============================================================ clock tree
cts-tile: $(TILE_CTS).odb

$(TILE)/cts/inputs.sum: SUM_SETTINGS = $(CELL_VTS) | $(CELL_DONT_USE) | $(TOOL_VERSIONS) | $(THREADS)
$(TILE)/cts/inputs.sum: FORCE $(TILE_SPARES).odb $(TILE_SDCS) $(TILE_BACKEND) flow/tile/cts.tcl
	$(input_sum)

$(TILE_CTS).odb: $(TILE)/cts/inputs.sum
	$(call tile_stage,TILE_CORNERS=$(TILE_REPAIR_CORNERS) STAGE_IN=$(TILE_SPARES).odb,flow/tile/cts.tcl)
	@grep -h -E "^(tree|repaired|clock|cells):" $(basename $@).log

# =============================================================== routing
route-tile: $(TILE_ROUTED).odb

$(TILE)/route/inputs.sum: SUM_SETTINGS = $(CELL_VTS) | $(CELL_DONT_USE) | $(TOOL_VERSIONS) | $(THREADS)
$(TILE)/route/inputs.sum: FORCE $(TILE_CTS).odb $(TILE_SDCS) $(TILE_BACKEND) flow/tile/route.tcl
	$(input_sum)

$(TILE_ROUTED).odb: $(TILE)/route/inputs.sum
	$(call tile_stage,TILE_CORNERS=$(TILE_REPAIR_CORNERS) STAGE_IN=$(TILE_CTS).odb,flow/tile/route.tcl)
	@grep -h -E "^(global|repaired|clock|route):" $(basename $@).log

# ======================================================== final layout
final-tile: $(TILE_FINAL).odb

$(TILE)/final/inputs.sum: SUM_SETTINGS = $(CELL_VTS) | $(CELL_DONT_USE) | $(TOOL_VERSIONS) | $(THREADS)
$(TILE)/final/inputs.sum: FORCE $(TILE_ROUTED).odb $(TILE_SDCS) $(TILE_BACKEND) flow/tile/finish.tcl
	$(input_sum)

$(TILE_FINAL).odb: $(TILE)/final/inputs.sum
	$(call tile_stage,TILE_CORNERS=$(TILE_REPAIR_CORNERS) STAGE_IN=$(TILE_ROUTED).odb,flow/tile/finish.tcl)
	@grep -h -E "^(final|antenna|fill|clock|cells):" $(basename $@).log

# ============================================================ extraction
# The final and ECO databases' parasitics come from OpenRCX on their DEF,
# as sign-off extracts them. The ECO's repair, its final report, the views
# and flat timing read them.
$(TILE_FINAL).spef $(TILE)/eco/ann_tile.spef: %.spef: %.odb flow/tile/settings.tcl flow/tile/extract.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) STAGE_IN=$*.def STAGE_OUT=$* \
	openroad -exit -no_splash -no_init -threads $(THREADS) flow/tile/extract.tcl \
	    > $*_extract.log 2>&1 || { tail -20 $*_extract.log; exit 1; }

# =================================================================== GDS
# KLayout merges the cells' layouts into the routed DEF. The memories
# have no layout in the kit and stay empty cells.
gds-tile: $(TILE_FINAL).gds

$(TILE_FINAL).gds: $(TILE_FINAL).odb flow/tile/stream.py
	klayout -zz -r flow/tile/stream.py \
	    -rd def_file=$(TILE_FINAL).def \
	    -rd gds_file=$@ \
	    -rd platform=$(PLATFORM_DIR) \
	    -rd macros="$(TILE_MACROS)" \
	    > $(basename $@)_stream.log 2>&1 || { tail -20 $(basename $@)_stream.log; exit 1; }
	@grep -h "^stream:" $(basename $@)_stream.log

# ================================================================= views
# One corner a session, because with several corners loaded every view
# takes the slow corner's clock-to-output.
views-tile: $(TILE_VIEW_DIR)/ann_tile.lef \
            $(foreach corner,SS TT FF,$(TILE_VIEW_DIR)/ann_tile_$(corner).lib)

# Views come from the database after the hold repair.
$(TILE_VIEW_DIR)/ann_tile_%.lib: $(TILE)/eco/ann_tile.odb $(TILE)/eco/ann_tile.spef $(TILE_VIEW_SDC) \
                                 $(TILE_BACKEND) flow/tile/views.tcl
	@mkdir -p $(@D)
	TILE_SDC=$(TILE_VIEW_SDC) TILE_CORNERS=$* STAGE_IN=$(TILE)/eco/ann_tile.odb \
	STAGE_SPEF=$(TILE)/eco/ann_tile.spef VIEW_OUT=$(@D)/ann_tile \
	$(PNR_RUN) -log $(@D)/ann_tile_$*.log flow/tile/views.tcl > /dev/null 2>&1 \
	    || { tail -30 $(@D)/ann_tile_$*.log; exit 1; }
	@grep -h "^views:" $(@D)/ann_tile_$*.log

$(TILE_VIEW_DIR)/ann_tile.lef: $(TILE_VIEW_DIR)/ann_tile_SS.lib
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

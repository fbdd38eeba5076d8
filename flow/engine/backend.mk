# ==========================================================================
# backend.mk : top clock tree, routing, final layout and GDS
# ==========================================================================

.PHONY: cts-engine route-engine eco-engine final-engine gds-engine

ENGINE_CTS     := $(ENGINE)/cts/ann_engine
ENGINE_ROUTED  := $(ENGINE)/route/ann_engine
ENGINE_ECO     := $(ENGINE)/eco/ann_engine
ENGINE_FINAL   := $(ENGINE)/final/ann_engine
ENGINE_BACKEND := $(ENGINE_SETUP) flow/engine/corners.tcl

# Repair runs at the slow and fast corners together, each with the tile's
# view at that corner.
ENGINE_REPAIR_CORNERS := "SS FF"
ENGINE_TILE_DIR       := $(patsubst %/,%,$(dir $(TILE_LEF)))
ENGINE_TILE_VIEWS     := $(TILE_LEF) $(foreach corner,SS FF,$(ENGINE_TILE_DIR)/ann_tile_$(corner).lib)
ENGINE_CORNER_VARS    := ENGINE_CORNERS=$(ENGINE_REPAIR_CORNERS) TILE_VIEW_DIR=$(ENGINE_TILE_DIR)

# The router's own repair settings come from the tool include.
ENGINE_REPAIR_VARS    := REPAIR_HOOK=$(PNR_REPAIR_HOOK)

# ============================================================ clock tree
cts-engine: $(ENGINE_CTS).odb

$(ENGINE)/cts/inputs.sum: SUM_SETTINGS = $(CELL_DONT_USE) | $(TOOL_VERSIONS) | $(THREADS)
$(ENGINE)/cts/inputs.sum: FORCE $(ENGINE_SPARES).odb $(ENGINE_SDCS) $(ENGINE_TILE_VIEWS) $(ENGINE_BACKEND) \
                          $(PNR_REPAIR_HOOK) flow/engine/cts.tcl flow/common/spare_cells.tcl
	$(input_sum)

$(ENGINE_CTS).odb: $(ENGINE)/cts/inputs.sum
	$(call engine_stage,$(ENGINE_CORNER_VARS) $(ENGINE_REPAIR_VARS) STAGE_IN=$(ENGINE_SPARES).odb,flow/engine/cts.tcl)
	@grep -h -E "^(tree|spares|repaired|clock|cells):" $(basename $@).log

# =============================================================== routing
route-engine: $(ENGINE_ROUTED).odb

$(ENGINE)/route/inputs.sum: SUM_SETTINGS = $(CELL_DONT_USE) | $(TOOL_VERSIONS) | $(THREADS)
$(ENGINE)/route/inputs.sum: FORCE $(ENGINE_CTS).odb $(ENGINE_SDCS) $(ENGINE_TILE_VIEWS) $(ENGINE_BACKEND) \
                            flow/engine/route.tcl
	$(input_sum)

$(ENGINE_ROUTED).odb: $(ENGINE)/route/inputs.sum
	$(call engine_stage,$(ENGINE_CORNER_VARS) STAGE_IN=$(ENGINE_CTS).odb,flow/engine/route.tcl)
	@grep -h -E "^(global|clock|route):" $(basename $@).log

# ====================================================== routed repair
# The router's own repair rounds come from a hook among the tools.
PNR_ROUTED_REPAIR_HOOK ?= tools/routed_repair_hook.tcl

eco-engine: $(ENGINE_ECO).odb

$(ENGINE)/eco/inputs.sum: SUM_SETTINGS = $(CELL_DONT_USE) | $(TOOL_VERSIONS) | $(THREADS)
$(ENGINE)/eco/inputs.sum: FORCE $(ENGINE_ROUTED).odb $(ENGINE_SDCS) $(ENGINE_TILE_VIEWS) $(ENGINE_BACKEND) \
                          $(PNR_ROUTED_REPAIR_HOOK) flow/engine/eco.tcl
	$(input_sum)

$(ENGINE_ECO).odb: $(ENGINE)/eco/inputs.sum
	$(call engine_stage,$(ENGINE_CORNER_VARS) ROUTED_REPAIR_HOOK=$(PNR_ROUTED_REPAIR_HOOK) STAGE_IN=$(ENGINE_ROUTED).odb,flow/engine/eco.tcl)
	@grep -h -E "^(routed|repaired|clock|eco):" $(basename $@).log

# ======================================================== final layout
final-engine: $(ENGINE_FINAL)_electrical.rpt

$(ENGINE)/final/inputs.sum: SUM_SETTINGS = $(CELL_DONT_USE) | $(TOOL_VERSIONS) | $(THREADS)
$(ENGINE)/final/inputs.sum: FORCE $(ENGINE_ECO).odb $(ENGINE_SDCS) $(ENGINE_TILE_VIEWS) $(ENGINE_BACKEND) \
                            flow/engine/finish.tcl
	$(input_sum)

$(ENGINE_FINAL).odb: $(ENGINE)/final/inputs.sum
	$(call engine_stage,$(ENGINE_CORNER_VARS) STAGE_IN=$(ENGINE_ECO).odb,flow/engine/finish.tcl)
	@grep -h -E "^(final|antenna|fill|cells):" $(basename $@).log

# The final parasitics come from OpenRCX on the final DEF, as sign-off
# extracts them. The router's own extraction read 10 ps more setup slack
# at SS on the merge pick path of the second whole top run.
$(ENGINE_FINAL).spef: $(ENGINE_FINAL).odb $(TILE_LEF) flow/engine/settings.tcl flow/engine/extract.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=$(TILE_LEF) STAGE_IN=$(ENGINE_FINAL).def STAGE_OUT=$(ENGINE_FINAL) \
	openroad -exit -no_splash -no_init -threads $(THREADS) flow/engine/extract.tcl \
	    > $(ENGINE_FINAL)_extract.log 2>&1 || { tail -20 $(ENGINE_FINAL)_extract.log; exit 1; }

# The reports read the parasitics ahead of the constraints, as sign-off
# does, and are written last by the electrical report.
$(ENGINE_FINAL)_electrical.rpt: $(ENGINE_FINAL).spef $(ENGINE_SDCS) $(ENGINE_TILE_VIEWS) $(ENGINE_BACKEND) \
                                flow/engine/report.tcl
	ENGINE_SDC=$(ENGINE_FLOW_SDC) STAGE_IN=$(ENGINE_FINAL).odb STAGE_SPEF=$(ENGINE_FINAL).spef \
	STAGE_OUT=$(ENGINE_FINAL) $(ENGINE_CORNER_VARS) \
	$(PNR_RUN) -log $(ENGINE_FINAL)_report.log flow/engine/report.tcl > /dev/null 2>&1 \
	    || { tail -30 $(ENGINE_FINAL)_report.log; exit 1; }
	@grep -h -E "^(final|clock):" $(ENGINE_FINAL)_report.log

# =================================================================== GDS
# KLayout merges the tile's and the cells' layouts into the routed DEF.
# The memories have no layout in the kit and stay empty cells.
gds-engine: $(ENGINE_FINAL).gds

$(ENGINE_FINAL).gds: $(ENGINE_FINAL).odb $(TILE)/eco/ann_tile.gds $(TILE_LEF) flow/engine/stream.py
	klayout -zz -r flow/engine/stream.py \
	    -rd def_file=$(ENGINE_FINAL).def \
	    -rd gds_file=$@ \
	    -rd platform=$(PLATFORM_DIR) \
	    -rd top=ann_engine \
	    -rd tile_lef=$(TILE_LEF) \
	    -rd tile_gds=$(TILE)/eco/ann_tile.gds \
	    -rd macros="$(ENGINE_MACROS) $(TILE_MACROS)" \
	    > $(basename $@)_stream.log 2>&1 || { tail -20 $(basename $@)_stream.log; exit 1; }
	@grep -h "^stream:" $(basename $@)_stream.log

# ==========================================================================
# engine.mk : synthesis and layout targets of the engine top
# ==========================================================================

.PHONY: engine synth-engine floorplan-engine place-engine spares-engine image-engine clean-engine

# ================================================================= inputs
ENGINE        := $(BUILD)/ann_engine
ENGINE_RTL    := rtl/common/ann_pkg.sv \
                 $(filter-out rtl/common/ann_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                 $(sort $(wildcard rtl/spine/*.sv)) \
                 $(sort $(wildcard rtl/tile/*.sv))
ENGINE_MACROS := fakeram7_256x256 fakeram_256x128 fakeram7_2048x39
ENGINE_FLOW_SDC := constraints/ann_engine_flow.sdc
# Synthesis and layout read the flow constraints only; the mode files are
# read by sign-off alone, so a change to them rebuilds no stage.
ENGINE_SDCS   := constraints/ann_engine_common.sdc $(ENGINE_FLOW_SDC)
ENGINE_SETUP  := flow/engine/settings.tcl flow/engine/setup.tcl flow/common/scan_cells.tcl

# The tile is a hardened block here, read from its abstract and slow view.
TILE_LEF      ?= $(BUILD)/ann_tile/views/ann_tile.lef
TILE_LIB      ?= $(BUILD)/ann_tile/views/ann_tile_SS.lib
TILE_VIEWS    := $(TILE_LEF) $(TILE_LIB)

ENGINE_NETLIST   := $(ENGINE)/synth/ann_engine.v
ENGINE_FLOORPLAN := $(ENGINE)/floorplan/ann_engine
ENGINE_SCAN      := $(ENGINE)/scan/ann_engine
ENGINE_GRID      := $(ENGINE)/grid/ann_engine
ENGINE_PLACED    := $(ENGINE)/place/ann_engine
ENGINE_SPARES    := $(ENGINE)/spares/ann_engine
ENGINE_IMAGE     := doc/images/ann_engine_placed.png

engine: gds-engine final-engine

# ============================================================== synthesis
synth-engine: $(ENGINE_NETLIST)

$(ENGINE)/synth/inputs.sum: SUM_SETTINGS = $(CELL_VTS) | $(CELL_DONT_USE) | $(TOOL_VERSIONS)
$(ENGINE)/synth/inputs.sum: FORCE $(ENGINE_RTL) $(ENGINE_SDCS) $(TILE_VIEWS) tools/synth.tcl tools/tools.mk
	$(input_sum)

$(ENGINE_NETLIST): $(ENGINE)/synth/inputs.sum
	rm -rf $(@D)/stages
	SYNTH_TOP=ann_engine \
	SYNTH_OUT=$(@D) \
	SYNTH_FILES="$(ENGINE_RTL)" \
	SYNTH_CELL_LIBS="$(ss_libs)" \
	SYNTH_MACRO_LIBS="$(foreach macro,$(ENGINE_MACROS),$(LIB_DIR)/$(macro).lib) $(TILE_LIB)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(CELL_LEFS) $(foreach macro,$(ENGINE_MACROS),$(LEF_DIR)/$(macro).lef) $(TILE_LEF)" \
	SYNTH_DONT_USE="$(CELL_DONT_USE)" \
	SYNTH_SDC=$(ENGINE_FLOW_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=medium \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log || true

# ================================================================= layout
# Each stage reads the database of the one before and writes its own,
# with a DEF beside it for the open tools and sign-off.
define engine_stage
@mkdir -p $(@D)
ENGINE_SDC=$(ENGINE_FLOW_SDC) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) \
	STAGE_OUT=$(basename $@) $(1) \
	$(PNR_RUN) -log $(basename $@).log $(2) > /dev/null 2>&1 \
	|| { tail -30 $(basename $@).log; exit 1; }
endef

floorplan-engine: $(ENGINE_GRID).odb
place-engine: $(ENGINE_PLACED).odb

$(ENGINE)/floorplan/inputs.sum: SUM_SETTINGS = $(CELL_DONT_USE) | $(TOOL_VERSIONS)
$(ENGINE)/floorplan/inputs.sum: FORCE $(ENGINE_NETLIST) $(ENGINE_SDCS) $(TILE_VIEWS) $(ENGINE_SETUP) \
                                flow/engine/floorplan.tcl flow/engine/pins.tcl
	$(input_sum)

$(ENGINE_FLOORPLAN).odb: $(ENGINE)/floorplan/inputs.sum
	$(call engine_stage,ENGINE_NETLIST=$(ENGINE_NETLIST),flow/engine/floorplan.tcl)
	@grep -h "^floorplan:" $(basename $@).log || true

$(ENGINE)/grid/inputs.sum: SUM_SETTINGS = $(CELL_DONT_USE) | $(TOOL_VERSIONS)
$(ENGINE)/scan/inputs.sum: SUM_SETTINGS = $(CELL_DONT_USE) | $(TOOL_VERSIONS)
$(ENGINE)/scan/inputs.sum: FORCE $(ENGINE_FLOORPLAN).odb $(ENGINE_SDCS) $(ENGINE_SETUP) flow/engine/scan.tcl \
                           flow/common/scan_swap.tcl flow/common/scan_cells.tcl
	$(input_sum)

$(ENGINE_SCAN).odb: $(ENGINE)/scan/inputs.sum
	$(call engine_stage,STAGE_IN=$(ENGINE_FLOORPLAN).odb,flow/engine/scan.tcl)
	@grep -h "^scan:" $(basename $@).log || true

$(ENGINE)/grid/inputs.sum: FORCE $(ENGINE_SCAN).odb $(ENGINE_SDCS) $(ENGINE_SETUP) flow/engine/grid.tcl
	$(input_sum)

$(ENGINE_GRID).odb: $(ENGINE)/grid/inputs.sum
	$(call engine_stage,STAGE_IN=$(ENGINE_SCAN).odb,flow/engine/grid.tcl)

$(ENGINE)/place/inputs.sum: SUM_SETTINGS = $(CELL_DONT_USE) | $(TOOL_VERSIONS) | $(THREADS)
$(ENGINE)/place/inputs.sum: FORCE $(ENGINE_GRID).odb $(ENGINE_SDCS) $(ENGINE_SETUP) flow/engine/place.tcl \
                            flow/common/scan_stitch.tcl
	$(input_sum)

$(ENGINE_PLACED).odb: $(ENGINE)/place/inputs.sum
	$(call engine_stage,STAGE_IN=$(ENGINE_GRID).odb,flow/engine/place.tcl)
	@grep -h "^placed:" $(basename $@).log || true

# Revision pairs and spare clusters are placed by query once the logic
# has its places.
spares-engine: $(ENGINE_SPARES).odb

$(ENGINE)/spares/inputs.sum: SUM_SETTINGS = $(CELL_DONT_USE) | $(TOOL_VERSIONS) | $(THREADS)
$(ENGINE)/spares/inputs.sum: FORCE $(ENGINE_PLACED).odb $(ENGINE_SDCS) $(ENGINE_SETUP) flow/engine/spares.tcl \
                             flow/common/spare_cells.tcl
	$(input_sum)

$(ENGINE_SPARES).odb: $(ENGINE)/spares/inputs.sum
	$(call engine_stage,STAGE_IN=$(ENGINE_PLACED).odb,flow/engine/spares.tcl)
	@grep -h -E "^(spares|revision):" $(basename $@).log || true

# ================================================================ picture
# OpenROAD draws the placed top at full size, where single cells still show,
# and the committed picture is that drawing scaled down.
image-engine: $(ENGINE_PLACED).odb
	@mkdir -p $(dir $(ENGINE_IMAGE))
	TILE_LEF=$(TILE_LEF) IMAGE_DEF=$(ENGINE_PLACED).def IMAGE_FILE=$(abspath $(ENGINE))/placed.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/engine/image.tcl \
	    > $(ENGINE)/image.log 2>&1 || { tail -20 $(ENGINE)/image.log; exit 1; }
	convert $(ENGINE)/placed.png -resize 600x -colors 32 PNG8:$(ENGINE_IMAGE)

clean-engine:
	rm -rf $(ENGINE)

# ==========================================================================
# Makefile : builds and checks the engine and its tile
# ==========================================================================

THREADS      ?= 4
BUILD        := build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

export THREADS PLATFORM_DIR
export NUM_CORES := $(THREADS)

include tools/tools.mk

.DEFAULT_GOAL := all

.PHONY: all tile synth-tile floorplan-tile place-tile spares-tile check-floorplan-tile \
        check-floorplan-bad early-tile image-tile lint ci clean-tile FORCE

all: tile

# ==================================================================== kit
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
export CELL_VTS ?= LVT RVT
CELL_GROUPS  := AO INVBUF OA SEQ SIMPLE

ss_libs       = $(foreach vt,$(CELL_VTS),$(foreach group,$(CELL_GROUPS), \
                  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Small cells are barred to ease routing. Flops other than DFFHQN, latches
# and scan cells are barred because the layout flow swaps only DFFHQN for
# its scan twin, and DFFHQx4 has none. Clock gates stand only where the RTL
# instantiates them, so no tool may add or resize one.
export CELL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# ============================================================ content sums
# A stage reruns only when the sum of its inputs changes. The sum file is
# rewritten only then, so its time stamp follows content, not touches.
define input_sum
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(SUM_SETTINGS)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# =================================================================== tile
TILE         := $(BUILD)/ann_tile
TILE_RTL     := rtl/common/ann_pkg.sv \
                $(filter-out rtl/common/ann_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                $(sort $(wildcard rtl/tile/*.sv))
TILE_MACROS  := fakeram7_128x64 fakeram_256x64
TILE_FLOW_SDC := constraints/ann_tile_flow.sdc
# Synthesis and layout read the flow constraints only; the mode files are
# read by sign-off alone, so a change to them rebuilds no stage.
TILE_SDCS    := constraints/ann_tile_common.sdc $(TILE_FLOW_SDC)
TILE_SETUP   := flow/tile/settings.tcl flow/tile/setup.tcl flow/common/scan_cells.tcl

TILE_NETLIST := $(TILE)/synth/ann_tile.v
TILE_FLOORPLAN := $(TILE)/floorplan/ann_tile
TILE_SCAN    := $(TILE)/scan/ann_tile
TILE_GRID    := $(TILE)/grid/ann_tile
TILE_PLACED  := $(TILE)/place/ann_tile
TILE_SPARES  := $(TILE)/spares/ann_tile

tile: views-tile eco-tile

# ------------------------------------------------------------- synthesis
synth-tile: $(TILE_NETLIST)

$(TILE)/synth/inputs.sum: SUM_SETTINGS = $(CELL_VTS) | $(CELL_DONT_USE) | $(SYNTH_EFFORT) | $(TOOL_VERSIONS)
$(TILE)/synth/inputs.sum: FORCE $(TILE_RTL) $(TILE_SDCS) tools/synth.tcl tools/tools.mk
	$(input_sum)

$(TILE_NETLIST): $(TILE)/synth/inputs.sum
	rm -rf $(@D)/stages
	SYNTH_TOP=ann_tile \
	SYNTH_OUT=$(@D) \
	SYNTH_FILES="$(TILE_RTL)" \
	SYNTH_CELL_LIBS="$(ss_libs)" \
	SYNTH_MACRO_LIBS="$(foreach macro,$(TILE_MACROS),$(LIB_DIR)/$(macro).lib)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(CELL_LEFS) $(foreach macro,$(TILE_MACROS),$(LEF_DIR)/$(macro).lef)" \
	SYNTH_DONT_USE="$(CELL_DONT_USE)" \
	SYNTH_SDC=$(TILE_FLOW_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log || true

# ---------------------------------------------------------------- layout
# Each stage reads the database of the one before and writes its own,
# with a DEF beside it for the open tools and sign-off.
define tile_stage
@mkdir -p $(@D)
TILE_SDC=$(TILE_FLOW_SDC) STAGE_OUT=$(basename $@) $(1) \
	$(PNR_RUN) -log $(basename $@).log $(2) > /dev/null 2>&1 \
	|| { tail -30 $(basename $@).log; exit 1; }
endef

floorplan-tile: $(TILE_GRID).odb
place-tile: $(TILE_PLACED).odb

$(TILE)/floorplan/inputs.sum: SUM_SETTINGS = $(CELL_VTS) | $(CELL_DONT_USE) | $(TOOL_VERSIONS)
$(TILE)/floorplan/inputs.sum: FORCE $(TILE_NETLIST) $(TILE_SDCS) $(TILE_SETUP) flow/tile/floorplan.tcl
	$(input_sum)

$(TILE_FLOORPLAN).odb: $(TILE)/floorplan/inputs.sum
	$(call tile_stage,TILE_NETLIST=$(TILE_NETLIST),flow/tile/floorplan.tcl)

$(TILE)/scan/inputs.sum: SUM_SETTINGS = $(CELL_VTS) | $(CELL_DONT_USE) | $(TOOL_VERSIONS)
$(TILE)/scan/inputs.sum: FORCE $(TILE_FLOORPLAN).odb $(TILE_SDCS) $(TILE_SETUP) flow/tile/scan.tcl \
                         flow/common/scan_swap.tcl flow/common/scan_cells.tcl
	$(input_sum)

$(TILE_SCAN).odb: $(TILE)/scan/inputs.sum
	$(call tile_stage,STAGE_IN=$(TILE_FLOORPLAN).odb,flow/tile/scan.tcl)

$(TILE)/grid/inputs.sum: SUM_SETTINGS = $(CELL_VTS) | $(CELL_DONT_USE) | $(TOOL_VERSIONS)
$(TILE)/grid/inputs.sum: FORCE $(TILE_SCAN).odb $(TILE_SDCS) $(TILE_SETUP) flow/tile/grid.tcl
	$(input_sum)

$(TILE_GRID).odb: $(TILE)/grid/inputs.sum
	$(call tile_stage,STAGE_IN=$(TILE_SCAN).odb,flow/tile/grid.tcl)

$(TILE)/place/inputs.sum: SUM_SETTINGS = $(CELL_VTS) | $(CELL_DONT_USE) | $(TOOL_VERSIONS) | $(THREADS)
$(TILE)/place/inputs.sum: FORCE $(TILE_GRID).odb $(TILE_SDCS) $(TILE_SETUP) flow/tile/place.tcl \
                          flow/common/scan_stitch.tcl
	$(input_sum)

$(TILE_PLACED).odb: $(TILE)/place/inputs.sum
	$(call tile_stage,STAGE_IN=$(TILE_GRID).odb,flow/tile/place.tcl)
	@grep -h "^placed:" $(basename $@).log || true

# Spare clusters are placed by query once the logic has its places.
spares-tile: $(TILE_SPARES).odb

$(TILE)/spares/inputs.sum: SUM_SETTINGS = $(CELL_VTS) | $(CELL_DONT_USE) | $(TOOL_VERSIONS) | $(THREADS)
$(TILE)/spares/inputs.sum: FORCE $(TILE_PLACED).odb $(TILE_SDCS) $(TILE_SETUP) flow/tile/spares.tcl \
                           flow/common/spare_cells.tcl
	$(input_sum)

$(TILE_SPARES).odb: $(TILE)/spares/inputs.sum
	$(call tile_stage,STAGE_IN=$(TILE_PLACED).odb,flow/tile/spares.tcl)
	@grep -h -E "^(spares|revision):" $(basename $@).log || true

# ---------------------------------------------------------------- checks
TILE_IMAGE   := doc/images/ann_tile_placed.png

check-floorplan-tile: $(TILE_PLACED).odb
	CHECK_LEVEL=ann_tile CHECK_DEF=$(TILE_PLACED).def \
	openroad -exit -no_splash -no_init -threads 1 scripts/check_floorplan.tcl \
	    > $(TILE)/check_floorplan.log 2>&1 || { grep -E "^(MISS|ok|Error)" $(TILE)/check_floorplan.log; exit 1; }
	@grep -E "^(MISS|check_floorplan)" $(TILE)/check_floorplan.log

# The check must fail on a placed tile with one leaf buffer turned.
check-floorplan-bad: $(TILE_PLACED).odb
	tests/cases/turned_macro.sh $(TILE_PLACED).def $(TILE)/turned_macro.def
	if CHECK_LEVEL=ann_tile CHECK_DEF=$(TILE)/turned_macro.def \
	    openroad -exit -no_splash -no_init -threads 1 scripts/check_floorplan.tcl \
	    > $(TILE)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a turned macro"; exit 1; fi
	grep -q "^MISS  macro u_leaf.u_buffer0.u_macro: orientation R0, wanted MY" $(TILE)/check_floorplan_bad.log
	@echo "check_floorplan failed on the turned macro, as it must"

early-tile: $(TILE_PLACED).odb
	signoff run signoff/ann_tile.toml --early $(TILE_PLACED).def

image-tile: $(TILE_SPARES).odb
	@mkdir -p $(dir $(TILE_IMAGE))
	IMAGE_DEF=$(TILE_SPARES).def IMAGE_FILE=$(TILE_IMAGE) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/tile/image.tcl \
	    > $(TILE)/image.log 2>&1 || { tail -20 $(TILE)/image.log; exit 1; }

clean-tile:
	rm -rf $(TILE)

# ============================================================ cell models
# The RTL instantiates the kit's clock gate and tie cells, which simulation
# of the RTL takes from models of its own.
KIT_CELL_MODELS := sim/ICGx2_ASAP7_75t_L.sv sim/TIEHIx1_ASAP7_75t_R.sv sim/TIELOx1_ASAP7_75t_R.sv

# =================================================================== lint
LINT         := verilator --lint-only -Wall scripts/lint.vlt $(KIT_CELL_MODELS)

lint:
	$(LINT) $(TILE_RTL) $(foreach macro,$(TILE_MACROS),model/sram/$(macro).sv) --top-module ann_tile
	$(LINT) $(TILE_RTL) $(sort $(wildcard rtl/spine/*.sv)) $(sort $(wildcard model/sram/*.sv)) --top-module ann_engine

# ============================================================ own benches
# The leaf-fetch path has a bench of its own, outside the sign-off levels.
LEAF_FETCH_RTL  := rtl/common/ann_pkg.sv \
                   $(filter-out rtl/common/ann_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                   $(sort $(wildcard model/sram/*.sv)) $(KIT_CELL_MODELS) \
                   $(addprefix rtl/spine/,leaf_fetch.sv fetch_engine.sv bank_arbiter.sv crossbar.sv)
LEAF_FETCH_RUNS := test=directed test=random+seed=1 test=random+seed=2 test=stall+seed=3

.PHONY: bench-leaf-fetch
bench-leaf-fetch:
	@mkdir -p $(BUILD)/leaf_fetch
	@for run in $(LEAF_FETCH_RUNS); do \
	    log=$(BUILD)/leaf_fetch/$$run.log; \
	    $(SIM_RUN) --top leaf_fetch_tb $(LEAF_FETCH_RTL) tb/leaf_fetch_tb.sv \
	        $$(echo +$$run | sed 's/+/ +/g') +period_ns=0.7407 > $$log 2>&1 \
	        || { tail -20 $$log; echo "$$run: failed"; exit 1; }; \
	    tail -1 $$log | grep -qx "BENCH PASS" || { tail -20 $$log; echo "$$run: no BENCH PASS"; exit 1; }; \
	    grep -h "FIGURE" $$log; echo "$$run: pass"; \
	done

# ===================================================================== ci
ci:
	scripts/ci.sh

FORCE:

include flow/engine/engine.mk
include flow/tile/backend.mk
include flow/tile/eco.mk
include flow/engine/backend.mk

# ========================================================== engine checks
.PHONY: check-floorplan-engine early-engine

check-floorplan-engine: $(ENGINE_PLACED).odb
	CHECK_LEVEL=ann_engine CHECK_DEF=$(ENGINE_PLACED).def CHECK_LEFS=$(TILE_LEF) \
	openroad -exit -no_splash -no_init -threads 1 scripts/check_floorplan.tcl \
	    > $(ENGINE)/check_floorplan.log 2>&1 || { grep -E "^(MISS|ok|Error)" $(ENGINE)/check_floorplan.log; exit 1; }
	@grep -E "^(MISS|check_floorplan)" $(ENGINE)/check_floorplan.log

early-engine: $(ENGINE_PLACED).odb
	signoff run signoff/ann_engine.toml --early $(ENGINE_PLACED).def

include scripts/own_checks.mk
include tools/equiv.mk
include scripts/flat.mk
include scripts/signoff.mk
include scripts/views.mk
include scripts/mutant_proofs.mk

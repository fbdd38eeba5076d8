# ==========================================================================
# equiv.mk : equivalence of each level's last netlist
# ==========================================================================

.PHONY: equiv equiv-tile equiv-engine equiv-bad equiv-tile-bad equiv-engine-bad \
        equiv-tile-inputs equiv-engine-inputs

equiv: equiv-tile equiv-engine
equiv-bad: equiv-tile-bad equiv-engine-bad

# =================================================================== setup
# eqcheck refuses a path through a symbolic link, and the build folder is
# one, so every path that it reads is resolved first.
EQUIV_DIR      = $(realpath $(BUILD))/equiv

comma         := ,
empty         :=
space         := $(empty) $(empty)

# Layout may swap cells to any threshold voltage, so all three are read.
EQUIV_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,$(CELL_GROUPS), \
                     $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))

# The RTL instantiates the kit's clock gate, so the reference reads the
# sequential cells' Liberty as well.
EQUIV_GATE_LIB := $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib*)))

# The top's RTL also instantiates the kit's tie cells for the revision field.
EQUIV_TIE_LIB  := $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_*.lib*)))

# ------------------------------------------------------- shared recipes
# Build outputs are tested here rather than named as prerequisites, so that
# these targets never rerun a layout stage. The flow runs before them.
define equiv_need
@for file in $(1); do test -s $$file || { echo "equiv: missing $$file"; exit 1; }; done
endef

# Reference without scan_out, netlist copy without scan_out and without
# fill and tap cells, and the job file from its template.
# $(1) folder, $(2) top, $(3) netlist, $(4) reference options, $(5) sources,
# $(6) template, $(7) libraries, $(8) synthesis stages
define equiv_inputs
@test -n "$(realpath $(BUILD))" || { echo "equiv: no build folder"; exit 1; }
@test -d "$(8)" || { echo "equiv: no synthesis stages in $(8)"; exit 1; }
rm -rf $(1)
mkdir -p $(1)/in
$(SYNTH_TOOL) ref --top $(2) --threads $(THREADS) --remove-port scan_out $(4) \
    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(5) > $(1)/ref.log 2>&1 \
    || { tail -20 $(1)/ref.log; exit 1; }
tools/equiv_netlist.py $(3) $(1)/in/net.v --top $(2) --remove-output scan_out
sed -e 's#@LIBERTY@#$(subst $(space),$(comma)$(space),$(strip $(7)))#' \
    -e 's#@HINTS@#$(8)#' $(6) > $(1)/job.yaml
endef

# Only exit 0 is a pass. Exit 2 (no answer) fails like any other.
# $(1) folder
define equiv_run
cd $(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
    || { tail -8 run.log | cut -c1-600; echo "equiv: $(notdir $(1)) not proved"; exit 1; }
@grep -h -o "Verdict: EQUIVALENT (exit 0)" $(1)/run.log
endef

# The copy with one gate changed must end in exit 1, not equivalent.
# $(1) folder of the good inputs, $(2) folder of the bad run
define equiv_run_bad
rm -rf $(2)
mkdir -p $(2)/in
cp $(1)/in/ref.v $(2)/in/ref.v
cp $(1)/job.yaml $(2)/job.yaml
tests/cases/equiv_gate_swap.py $(1)/in/net.v $(2)/in/net.v
cd $(2) && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
@grep -h -o "Verdict: [A-Z-]* (exit [0-9])" $(2)/run.log || true
@test "$$(cat $(2)/exit_code)" = 1 \
    || { echo "equiv: exit $$(cat $(2)/exit_code) on a changed gate, wanted 1"; exit 1; }
@echo "equiv: $(notdir $(2)) found the changed gate, as it must"
endef

# ==================================================================== tile
# The tile's last netlist is the one after the hold repair.
EQUIV_TILE_NETLIST ?= $(TILE_ECO).v
EQUIV_TILE          = $(EQUIV_DIR)/ann_tile
EQUIV_TILE_STAGES   = $(realpath $(TILE)/synth/stages)
EQUIV_TILE_MACROS  := $(foreach macro,$(TILE_MACROS),$(LIB_DIR)/$(macro).lib)
EQUIV_TILE_REF     := --lib $(EQUIV_GATE_LIB) $(foreach lib,$(EQUIV_TILE_MACROS),--lib $(lib))
EQUIV_TILE_LIBS    := $(EQUIV_CELL_LIBS) $(EQUIV_TILE_MACROS)

equiv-tile-inputs: $(TILE_RTL) tools/equiv_tile.yaml tools/equiv_netlist.py
	$(call equiv_need,$(EQUIV_TILE_NETLIST))
	$(call equiv_inputs,$(EQUIV_TILE),ann_tile,$(EQUIV_TILE_NETLIST),$(EQUIV_TILE_REF),$(TILE_RTL),tools/equiv_tile.yaml,$(EQUIV_TILE_LIBS),$(EQUIV_TILE_STAGES))

equiv-tile: equiv-tile-inputs
	$(call equiv_run,$(EQUIV_TILE))

equiv-tile-bad: equiv-tile-inputs
	$(call equiv_run_bad,$(EQUIV_TILE),$(EQUIV_DIR)/ann_tile_bad)

# ================================================================== engine
# The top is read from its last DEF. The tiles are black boxes, compared at
# their pins through the tile's slow view, as the top's synthesis saw them.
EQUIV_ENGINE_DEF   ?= $(ENGINE_FINAL).def
EQUIV_ENGINE        = $(EQUIV_DIR)/ann_engine
EQUIV_ENGINE_NETLIST = $(EQUIV_DIR)/ann_engine_def.v
EQUIV_ENGINE_STAGES = $(realpath $(ENGINE)/synth/stages)
EQUIV_ENGINE_MACROS := $(foreach macro,$(ENGINE_MACROS),$(LIB_DIR)/$(macro).lib)
EQUIV_ENGINE_REF   := --lib $(EQUIV_GATE_LIB) --lib $(EQUIV_TIE_LIB) $(foreach lib,$(EQUIV_ENGINE_MACROS),--lib $(lib)) --blackbox ann_tile
EQUIV_ENGINE_LIBS   = $(EQUIV_CELL_LIBS) $(EQUIV_ENGINE_MACROS) $(realpath $(TILE_LIB))

equiv-engine-inputs: $(ENGINE_RTL) tools/equiv_engine.yaml tools/equiv_netlist.py scripts/scan_netlist.tcl
	$(call equiv_need,$(EQUIV_ENGINE_DEF) $(TILE_LEF) $(TILE_LIB))
	@mkdir -p $(EQUIV_DIR)
	SCAN_DEF=$(EQUIV_ENGINE_DEF) SCAN_NETLIST=$(EQUIV_ENGINE_NETLIST) \
	SCAN_LEFS="$(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(ENGINE_MACROS),$(LEF_DIR)/$(macro).lef) $(TILE_LEF)" \
	SCAN_LIBS="$(EQUIV_ENGINE_MACROS) $(TILE_LIB)" \
	openroad -exit -no_splash -no_init -threads 1 scripts/scan_netlist.tcl \
	    > $(EQUIV_DIR)/ann_engine_def.log 2>&1 || { tail -20 $(EQUIV_DIR)/ann_engine_def.log; exit 1; }
	$(call equiv_inputs,$(EQUIV_ENGINE),ann_engine,$(EQUIV_ENGINE_NETLIST),$(EQUIV_ENGINE_REF),$(ENGINE_RTL),tools/equiv_engine.yaml,$(EQUIV_ENGINE_LIBS),$(EQUIV_ENGINE_STAGES))

equiv-engine: equiv-engine-inputs
	$(call equiv_run,$(EQUIV_ENGINE))

equiv-engine-bad: equiv-engine-inputs
	$(call equiv_run_bad,$(EQUIV_ENGINE),$(EQUIV_DIR)/ann_engine_bad)

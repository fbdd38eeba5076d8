# ==========================================================================
# own_checks.mk : scan, reset X, SLVT, spare and ID checks
# ==========================================================================

.PHONY: own-checks own-checks-bad scan-shift-tile scan-shift-engine \
        reset-xcheck slvt-share scan-shift-bad reset-xcheck-bad slvt-share-bad \
        spare-cover spare-cover-bad id-read id-read-bad

OWN          := $(BUILD)/own_checks
KIT_MODELS   := $(PLATFORM_DIR)/verilog/stdcell

# SoC leakage budget, in percent of the logic cells at each level
SLVT_LIMIT   := 25

# Each level is checked on its final layout, the tile after its hold
# repair.
OWN_TILE_NETLIST   := $(TILE)/eco/ann_tile.v
OWN_TILE_DEF       := $(TILE)/eco/ann_tile.def
OWN_ENGINE_DEF     := $(ENGINE_FINAL).def
OWN_ENGINE_NETLIST := $(OWN)/scan_engine/ann_engine.v

TILE_MODELS   := $(foreach macro,$(TILE_MACROS),model/sram/$(macro).sv)
ENGINE_MODELS := $(sort $(wildcard model/sram/*.sv))

own-checks: scan-shift-tile scan-shift-engine reset-xcheck slvt-share spare-cover id-read

# ============================================================ scan shift
scan_shift = SIM_RUN="$(SIM_RUN)" KIT_MODELS=$(KIT_MODELS) scripts/scan_shift.sh

scan-shift-tile: $(TILE)/eco/ann_tile.odb
	MACRO_MODELS="$(TILE_MODELS)" $(scan_shift) ann_tile $(OWN)/scan_tile $(OWN_TILE_NETLIST)

# The top's netlist is written from its DEF, and each tile is simulated
# with the tile's own final netlist, so chains 0 to 15 run through it.
scan-shift-engine: $(ENGINE_FINAL).odb $(TILE)/eco/ann_tile.odb $(OWN_ENGINE_NETLIST)
	MACRO_MODELS="$(ENGINE_MODELS)" $(scan_shift) ann_engine $(OWN)/scan_engine \
	    $(OWN_ENGINE_NETLIST) $(OWN_TILE_NETLIST)

# The netlist follows the final DEF alone, not the layout targets, so that
# the ID read never starts a layout stage. The tile views are read but not
# listed for the same reason.
$(OWN_ENGINE_NETLIST): $(OWN_ENGINE_DEF) scripts/scan_netlist.tcl
	@mkdir -p $(@D)
	SCAN_DEF=$(OWN_ENGINE_DEF) SCAN_NETLIST=$@ \
	SCAN_LEFS="$(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(ENGINE_MACROS),$(LEF_DIR)/$(macro).lef) $(TILE_LEF)" \
	SCAN_LIBS="$(foreach macro,$(ENGINE_MACROS),$(LIB_DIR)/$(macro).lib) $(TILE_LIB)" \
	openroad -exit -no_splash -no_init -threads 1 scripts/scan_netlist.tcl \
	    > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; rm -f $@; exit 1; }

# Both broken tiles must fail: the exchanged SI nets leave five flops off
# their chain, and the open SI pin leaves one chain without a match.
scan-shift-bad: $(TILE)/eco/ann_tile.odb
	@mkdir -p $(OWN)/scan_swap $(OWN)/scan_cut
	tests/cases/scan_bad_chain.py $(OWN_TILE_NETLIST) $(OWN)/scan_swap/ann_tile.v swap
	if MACRO_MODELS="$(TILE_MODELS)" $(scan_shift) ann_tile $(OWN)/scan_swap $(OWN)/scan_swap/ann_tile.v \
	    > $(OWN)/scan_swap/check.log 2>&1; then echo "scan_shift passed a chain with exchanged flops"; exit 1; fi
	grep "^MISS  ann_tile: .* flops on chains 0 to 3" $(OWN)/scan_swap/check.log
	tests/cases/scan_bad_chain.py $(OWN_TILE_NETLIST) $(OWN)/scan_cut/ann_tile.v cut
	if MACRO_MODELS="$(TILE_MODELS)" $(scan_shift) ann_tile $(OWN)/scan_cut $(OWN)/scan_cut/ann_tile.v \
	    > $(OWN)/scan_cut/check.log 2>&1; then echo "scan_shift passed a chain with an open SI pin"; exit 1; fi
	grep "^CHAIN [0-3] NONE" $(OWN)/scan_cut/check.log
	@echo "scan_shift failed on both broken chains, as it must"

# ========================================================= reset X check
reset_xcheck = SIM_RUN="$(SIM_RUN)" scripts/reset_xcheck.sh

reset-xcheck:
	$(reset_xcheck) ann_tile $(OWN)/xcheck $(TILE_RTL) $(TILE_MODELS) $(KIT_CELL_MODELS)
	$(reset_xcheck) ann_engine $(OWN)/xcheck $(ENGINE_RTL) $(ENGINE_MODELS) $(KIT_CELL_MODELS)

# The copy leaves s_axis_tready without its reset.
reset-xcheck-bad:
	tests/cases/reset_drop.sh $(OWN)/reset_drop
	if $(reset_xcheck) ann_engine $(OWN)/reset_drop $(addprefix $(OWN)/reset_drop/,$(ENGINE_RTL) $(ENGINE_MODELS)) $(KIT_CELL_MODELS) \
	    > $(OWN)/reset_drop/check.log 2>&1; then echo "reset_xcheck passed an unreset ready"; exit 1; fi
	grep -m1 "^XCHECK MISS clk .* = x000" $(OWN)/reset_drop/check.log
	@echo "reset_xcheck failed on the unreset ready, as it must"

# ============================================================ SLVT share
slvt-share: $(TILE)/eco/ann_tile.odb $(ENGINE_FINAL).odb
	@mkdir -p $(OWN)
	tclsh scripts/slvt_share.tcl $(OWN_TILE_DEF) $(SLVT_LIMIT) > $(OWN)/slvt_ann_tile.rpt || { cat $(OWN)/slvt_ann_tile.rpt; exit 1; }
	tclsh scripts/slvt_share.tcl $(OWN_ENGINE_DEF) $(SLVT_LIMIT) > $(OWN)/slvt_ann_engine.rpt || { cat $(OWN)/slvt_ann_engine.rpt; exit 1; }
	@grep -h "^slvt_share:" $(OWN)/slvt_ann_tile.rpt $(OWN)/slvt_ann_engine.rpt

# Ten logic cells with three SLVT must fail, twelve with three must pass.
slvt-share-bad:
	@mkdir -p $(OWN)
	tests/cases/slvt_def.sh $(OWN)/slvt_over.def 3 7
	if tclsh scripts/slvt_share.tcl $(OWN)/slvt_over.def $(SLVT_LIMIT) > $(OWN)/slvt_over.rpt; then \
	    echo "slvt_share passed 30% SLVT"; exit 1; fi
	grep "^MISS  slvt_case: SLVT 30.00% of 10 cells" $(OWN)/slvt_over.rpt
	tests/cases/slvt_def.sh $(OWN)/slvt_at_limit.def 3 9
	tclsh scripts/slvt_share.tcl $(OWN)/slvt_at_limit.def $(SLVT_LIMIT) | grep "^slvt_share: slvt_case, SLVT 25.00% of 12 cells"
	@echo "slvt_share failed above the limit and passed at it, as it must"

# =========================================================== spare cover
# Every cell of a level needs a complete spare cluster within 20 um, and
# the top's revision pairs must read the release's field.
SPARE_LEFS     := $(CELL_LEFS) $(foreach macro,$(TILE_MACROS) $(ENGINE_MACROS),$(LEF_DIR)/$(macro).lef)
SPARE_REVISION := 0x01

spare-cover: $(TILE)/eco/ann_tile.odb $(ENGINE_FINAL).odb
	@mkdir -p $(OWN)
	scripts/spare_cover.py $(OWN_TILE_DEF) $(SPARE_LEFS) --level ann_tile \
	    --report $(OWN)/spare_ann_tile.rpt > /dev/null || { tail -25 $(OWN)/spare_ann_tile.rpt; exit 1; }
	scripts/spare_cover.py $(OWN_ENGINE_DEF) $(SPARE_LEFS) $(TILE_LEF) --level ann_engine \
	    --revision $(SPARE_REVISION) \
	    --report $(OWN)/spare_ann_engine.rpt > /dev/null || { tail -25 $(OWN)/spare_ann_engine.rpt; exit 1; }
	@grep -h "^spare_cover:" $(OWN)/spare_ann_tile.rpt $(OWN)/spare_ann_engine.rpt

# Each level with one region's spares cut away must fail, the top also
# with one revision cell moved off its twin, and the small stand-in
# layout in tests/cases likewise.
spare-cover-bad: $(TILE)/eco/ann_tile.odb $(ENGINE_FINAL).odb
	tests/cases/spare_cover_bad.sh $(OWN_TILE_DEF) $(OWN)/spare_bad_tile $(SPARE_LEFS)
	tests/cases/spare_cover_bad.sh $(OWN_ENGINE_DEF) $(OWN)/spare_bad_engine $(SPARE_LEFS) $(TILE_LEF)
	tests/cases/spare_cover_bad.sh tests/cases/spare_layout.def $(OWN)/spare_bad_layout $(SPARE_LEFS) $(TILE_LEF)
	@echo "spare_cover failed on every cut layout and moved pair, as it must"

# =============================================================== ID read
id_read = SIM_RUN="$(SIM_RUN)" KIT_MODELS=$(KIT_MODELS) MACRO_MODELS="$(ENGINE_MODELS)" scripts/id_read.sh
ID_VALUE := 414E4E01

id-read: $(OWN_ENGINE_NETLIST) $(OWN_TILE_NETLIST)
	$(id_read) $(OWN)/id_read $(OWN_ENGINE_NETLIST) $(OWN_TILE_NETLIST) $(ID_VALUE)

# Bit 1 moved to its tie-high cell must fail against the release's ID and
# pass against 0x414E_4E03.
ID_FLIP := $(OWN)/id_read_flip

id-read-bad: $(OWN_ENGINE_NETLIST) $(OWN_TILE_NETLIST)
	@mkdir -p $(ID_FLIP)
	tests/cases/rev_flip.py $(OWN_ENGINE_NETLIST) $(ID_FLIP)/ann_engine.v 1
	if $(id_read) $(ID_FLIP)/old $(ID_FLIP)/ann_engine.v $(OWN_TILE_NETLIST) $(ID_VALUE) \
	    > $(ID_FLIP)/old.log 2>&1; then echo "id_read passed a moved revision bit"; exit 1; fi
	grep "^IDREAD MISS ann_engine, ID 0x414e4e03, expected 0x414e4e01" $(ID_FLIP)/old.log
	$(id_read) $(ID_FLIP)/new $(ID_FLIP)/ann_engine.v $(OWN_TILE_NETLIST) 414E4E03 \
	    > $(ID_FLIP)/new.log 2>&1 || { cat $(ID_FLIP)/new.log; exit 1; }
	grep "^IDREAD PASS ann_engine, ID 0x414e4e03" $(ID_FLIP)/new.log
	@echo "id_read failed on the moved bit against the old ID and passed against the new one, as it must"

own-checks-bad: scan-shift-bad reset-xcheck-bad slvt-share-bad spare-cover-bad id-read-bad

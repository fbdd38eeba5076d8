# ==========================================================================
# eco.mk : tile hold repair on the routed database
# ==========================================================================

.PHONY: eco-tile

TILE_ECO      := $(TILE)/eco/ann_tile

eco-tile: $(TILE_ECO).odb $(TILE_ECO).gds

# ============================================================ hold repair
# The repair reads the final stage's extraction, so the final database
# and its SPEF come from one run.
$(TILE)/eco/inputs.sum: SUM_SETTINGS = $(CELL_VTS) | $(CELL_DONT_USE) | $(TOOL_VERSIONS) | $(THREADS)
$(TILE)/eco/inputs.sum: FORCE $(TILE_FINAL).odb $(TILE_SDCS) $(TILE_BACKEND) flow/tile/eco.tcl
	$(input_sum)

$(TILE_ECO).odb: $(TILE)/eco/inputs.sum
	$(call tile_stage,TILE_CORNERS=$(TILE_REPAIR_CORNERS) STAGE_IN=$(TILE_FINAL).odb TILE_SPEF=$(TILE_FINAL).spef,flow/tile/eco.tcl)
	@grep -h -E "^(before|repaired|after|route|final|antenna|clock):|^eco: [0-9]" $(basename $@).log

# =================================================================== GDS
$(TILE_ECO).gds: $(TILE_ECO).odb flow/tile/stream.py
	klayout -zz -r flow/tile/stream.py \
	    -rd def_file=$(TILE_ECO).def \
	    -rd gds_file=$@ \
	    -rd platform=$(PLATFORM_DIR) \
	    -rd macros="$(TILE_MACROS)" \
	    > $(basename $@)_stream.log 2>&1 || { tail -20 $(basename $@)_stream.log; exit 1; }
	@grep -h "^stream:" $(basename $@)_stream.log

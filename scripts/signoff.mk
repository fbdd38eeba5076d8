# ==========================================================================
# signoff.mk : both levels to GDS, the sign-off runs and own checks
# ==========================================================================

.PHONY: signoff signoff-tile signoff-engine signoff-own

SIGNOFF_OUT := $(BUILD)/signoff

# Flags of both levels' sign-off runs. A release is cut with
# SIGNOFF_FLAGS=--release, which compares every figure with runs/signoff.csv
# and allows no open item.
SIGNOFF_FLAGS ?=

# Every step runs even after a miss, so that one run lists all of them.
# The target fails if any step failed.
signoff:
	@status=0; \
	for target in signoff-tile signoff-engine signoff-own; do \
	    $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# ================================================================ levels
# The tile runs first, since the top's levels check reads its verdict.
signoff-tile: tile
	signoff run signoff/ann_tile.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ann_tile

signoff-engine: engine
	signoff run signoff/ann_engine.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ann_engine

# ============================================================ own checks
signoff-own: tile engine
	@status=0; \
	for target in check-floorplan-tile check-floorplan-engine own-checks flat-timing equiv check-views; do \
	    $(MAKE) --no-print-directory $$target \
	        || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

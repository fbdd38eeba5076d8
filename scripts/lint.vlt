// ==========================================================================
// lint.vlt : lint waivers for the tile and the engine
// ==========================================================================

`verilator_config

// The tile reads only QUERY_SLOTS from the shared package; TILES serves the top.
lint_off -rule UNUSEDPARAM -file "*rtl/common/ann_pkg.sv" -match "*'TILES'*"

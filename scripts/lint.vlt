// ==========================================================================
// lint.vlt : lint waivers for the tile and the engine
// ==========================================================================

`verilator_config

// The tile reads only QUERY_SLOTS from the shared package; TILES serves the top.
lint_off -rule UNUSEDPARAM -file "*rtl/common/ann_pkg.sv" -match "*'TILES'*"

// The top carry-save bits are known zero and are not registered.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tile/slot_distance.sv" -match "*'total_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tile/slot_distance.sv" -match "*'total_carry'*"

// The assertions' arming count starts at zero in every simulation, also
// from a random start, and only assertions read it.
lint_off -rule PROCASSINIT -file "*rtl/common/check_arm.sv"

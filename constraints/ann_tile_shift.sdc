# ==========================================================================
# ann_tile_shift.sdc : tile constraints, scan shift mode
# ==========================================================================

set clock_period     10000.0
set scan_value       1
set hold_test_inputs 1

# 60% of the period is left outside the tile, as in the functional mode.
set port_max         6000.0

source [file join [file dirname [info script]] ann_tile_common.sdc]

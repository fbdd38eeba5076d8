# ==========================================================================
# ann_tile_func.sdc : tile constraints, functional mode
# ==========================================================================

set clock_period     740.7
set scan_value       0
set hold_test_inputs 1

# 60% of the period is left outside the tile (444 ps).
set port_max         444.0

source [file join [file dirname [info script]] ann_tile_common.sdc]

# ==========================================================================
# ann_tile_shift.sdc : tile constraints, scan shift mode
# ==========================================================================

set clock_period     10000.0
set scan_value       1
set hold_test_inputs 0

# 60% of the period is left outside the tile, as in the functional mode.
set port_max         6000.0

source [file join [file dirname [info script]] ann_tile_common.sdc]

# Only test mode is held. The scan enable is left free, so that its own
# tree is timed against the 10 ns test clock, as are the shift paths (scan
# enable at 1) and the capture paths (scan enable at 0).
set_case_analysis 1 [get_ports test_mode]

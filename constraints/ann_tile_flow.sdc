# ==========================================================================
# ann_tile_flow.sdc : tile constraints for synthesis and layout
# ==========================================================================

# Functional timing with scan enable and test mode left free, so that the
# scan enable gets a buffer tree and shift paths get hold repair.
set clock_period     740.7
set scan_value       0
set hold_test_inputs 0
set port_max         444.0

source [file join [file dirname [info script]] ann_tile_common.sdc]

# Test mode is held constant in both sign-off modes, so no path from it is
# timed there. The scan enable is timed in shift, at 100 MHz, where its
# tree takes most of the period. Here only its setup check is cut, to keep
# the tree out of functional setup repair, and its hold check stays, so
# that hold repair covers the scan enable pins too.
set_false_path -from [get_ports test_mode]
set_false_path -setup -from [get_ports scan_en]

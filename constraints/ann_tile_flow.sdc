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

# Each sign-off mode holds these two inputs constant by case analysis, so no
# path from them is timed there. Here they are cut to keep the scan enable
# tree out of functional setup repair.
set_false_path -from [get_ports {scan_en test_mode}]

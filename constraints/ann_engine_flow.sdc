# ==========================================================================
# ann_engine_flow.sdc : engine constraints for synthesis and layout
# ==========================================================================

# Functional timing with scan enable and test mode left free, so that the
# scan enable gets a buffer tree and shift paths get hold repair.
set core_period     740.7
set register_period 5000.0
set scan_value      0
set hold_case       0
set functional      1
set stream_max      300.0
set register_max    2500.0

source [file join [file dirname [info script]] ann_engine_common.sdc]

# Test mode is held constant in both sign-off modes, so no path from it is
# timed there. The scan enable is timed in shift, at 100 MHz, where its
# tree takes most of the period. Here only its setup check is cut, to keep
# the tree out of functional setup repair, and its hold check stays, so
# that hold repair covers the scan enable pins too.
set_false_path -from [get_ports test_mode]
set_input_delay {*}$core_outside 0.0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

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
# timed there. The scan enable is timed in shift, at 100 MHz, where 3 ns of
# the period lie outside and the tiles take it 6 ns after the edge. Here it
# keeps that bound of 3 ns from the port, in place of the core period, so
# that its tree is built for it and its pins get hold repair. Left
# unbounded, repair strung 66 buffers ahead of some of its loads, and it
# reached a tile 3.5 ns after the port.
set_false_path -from [get_ports test_mode]
set_input_delay {*}$core_outside 0.0 [get_ports scan_en]
set_max_delay 3000.0 -from [get_ports scan_en]

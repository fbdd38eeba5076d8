# ==========================================================================
# ann_engine_shift.sdc : engine constraints, scan shift mode
# ==========================================================================

set core_period     10000.0
set register_period 10000.0
set scan_value      1
set hold_case       0
set functional      0

# Every port faces the test controller in this mode.
set stream_max      3000.0
set register_max    3000.0
set test_max        3000.0

source [file join [file dirname [info script]] ann_engine_common.sdc]

# Only test mode is held. The scan enable is left free, so that its own
# tree is timed against the 10 ns test clock, as are the shift paths (scan
# enable at 1) and the capture paths (scan enable at 0).
set_case_analysis 1 [get_ports test_mode]

# The scan enable comes from the test controller, as the other ports of
# this mode do. Its path to the register port's chain, which shifts on
# reg_clk, falls under the bound between the two clocks; there it keeps
# the bound that shift leaves inside the engine (10 ns less 3 ns outside),
# as the scan ports do in func.
set scan_enable [get_ports scan_en]
set_input_delay  {*}$core_outside -max $test_max $scan_enable
set_input_delay  {*}$core_outside -min 0.0       $scan_enable
set_max_delay 7000.0 -ignore_clock_latency -from $scan_enable -to [get_clocks reg_clk]

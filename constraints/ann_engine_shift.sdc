# ==========================================================================
# ann_engine_shift.sdc : engine constraints, scan shift mode
# ==========================================================================

set core_period     10000.0
set register_period 10000.0
set scan_value      1
set hold_case       1
set functional      0

# Every port faces the test controller in this mode.
set stream_max      3000.0
set register_max    3000.0
set test_max        3000.0

source [file join [file dirname [info script]] ann_engine_common.sdc]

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

# Each sign-off mode holds these two inputs constant by case analysis, so no
# path from them is timed there. Here they are cut to keep the scan enable
# tree out of functional setup repair.
set_false_path -from [get_ports {scan_en test_mode}]

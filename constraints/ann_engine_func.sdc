# ==========================================================================
# ann_engine_func.sdc : engine constraints, functional mode
# ==========================================================================

set core_period     740.7
set register_period 5000.0
set scan_value      0
set hold_case       1
set functional      1

# Stream ports face the adjacent NoC bridge, the register port the SoC
# control fabric.
set stream_max      300.0
set register_max    2500.0

source [file join [file dirname [info script]] ann_engine_common.sdc]

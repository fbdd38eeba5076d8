# ==========================================================================
# scan.tcl : plain flops replaced by their scan twins
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common scan_swap.tcl]

save_stage

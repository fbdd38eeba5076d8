# ==========================================================================
# mode_sdc.tcl : one mode's constraints written out in full
# ==========================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. $::env(SDC_LEVEL) corners.tcl]
set_propagated_clock [all_clocks]

# ============================================================ parasitics
read_spef $::env(SDC_SPEF)

# =========================================================== constraints
# The views constraints read with the design hold only the clocks, which
# the mode file creates again, so the mode file alone applies after it.
# Its port delays then count from clock arrivals with the final
# parasitics, and the file written holds them as numbers and pins.
read_sdc $::env(SDC_MODE_FILE)
write_sdc -digits 3 $::env(SDC_OUT)
puts "views: $::env(SDC_OUT)"

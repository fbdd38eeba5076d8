# ==========================================================================
# spares.tcl : spare clusters of the tile
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common spare_cells.tcl]

set block [ord::get_db_block]

# ================================================================ spares
# The clusters are fixed where they stand, and the logic around them is
# legalized again. Repair, the tree and fill then leave them in place.
set clusters [place_spares $block $spare_pitch $spare_cover]
puts "spares: $clusters clusters"
global_connect
detailed_placement
check_placement

# ================================================================ reports
# The cover is judged again on the final layout, at the limit itself.
if {[report_spares $block $spare_limit]} {
    error "spares: cells beyond $spare_limit um of a complete cluster"
}
estimate_parasitics -placement
puts [format "spares: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

save_stage

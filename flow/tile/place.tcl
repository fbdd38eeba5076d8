# ==========================================================================
# place.tcl : timing-driven placement, repair and legalization
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================ density
# The target is the standard cells' share of the rows, plus a margin for
# repair buffers.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set blocked 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set blocked [expr {$blocked + ([$box getDX] / double($dbu) + $macro_halo) * ([$box getDY] / double($dbu) + 2 * $macro_halo)}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set density [expr {min(0.95, $cell_area / ($core_area - $blocked) + $density_margin)}]
puts [format "place: target density %.3f" $density]

# ====================================================== global placement
global_placement -timing_driven -density $density

# ============================================================ scan chains
# Flops are dealt into chains by bands of rows, south to north.
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

set flops [lsort -real -index 2 [scan_flops $block *]]
set per_chain [expr {[llength $flops] / $scan_chains}]
set longer [expr {[llength $flops] % $scan_chains}]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$per_chain + ($chain < $longer)}]
    stitch_chain $block $chain [lrange $flops $first [expr {$first + $length - 1}]] $scan_strip
    incr first $length
}

# ================================================================== ports
buffer_ports -inputs -outputs

# ================================================================ repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# ======================================================== legalization
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# =============================================================== reports
set out $::env(STAGE_OUT)
report_checks -path_delay max -group_path_count 20 -format end > ${out}_setup_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > ${out}_setup.rpt
report_design_area

set flops 0
set total 0
set vts {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} {
        continue
    }
    incr total
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        dict incr vts $vt
    }
    if {[string match SDFH* $name]} {
        incr flops
    }
}
set slvt [expr {[dict exists $vts SL] ? [dict get $vts SL] : 0}]
puts [format "placed: cells %d, scan flops %d, SLVT %.1f%%, WNS %.1f ps, TNS %.1f ps" \
    $total $flops [expr {100.0 * $slvt / $total}] [sta::worst_slack -max] [sta::total_negative_slack -max]]

save_stage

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
# Flops are dealt into chains by bands of rows, south to north, and linked
# in a serpentine of strips inside each band to keep every SI wire short.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
set flops [lsort -real -index 2 $flops]
set per_chain [expr {[llength $flops] / $scan_chains}]
set longer [expr {[llength $flops] % $scan_chains}]
set first 0

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$per_chain + ($chain < $longer)}]
    set band [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    set order {}
    set strip {}
    set strip_top [expr {[lindex $band 0 2] + $scan_strip}]
    set forward 1
    foreach flop [concat $band [list {}]] {
        if {$flop eq {} || [lindex $flop 2] >= $strip_top} {
            set strip [lsort -real -index 1 $strip]
            if {!$forward} {
                set strip [lreverse $strip]
            }
            lappend order {*}$strip
            set forward [expr {!$forward}]
            set strip {}
            if {$flop ne {}} {
                set strip_top [expr {[lindex $flop 2] + $scan_strip}]
            }
        }
        if {$flop ne {}} {
            lappend strip $flop
        }
    }

    # A chain must not end on a synchronizer's first stage.
    set last [lindex $order end 0]
    if {[string match *u_sync.stage1* [$last getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
        set inst [lindex $flop 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # The port keeps the buffer that synthesis put before it.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan: scan_out\[$chain\] has no buffer to reconnect"
    }
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    if {[llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "scan: chain $chain, [llength $order] flops, from [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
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

# ==========================================================================
# scan_stitch.tcl : one scan chain linked by location
# ==========================================================================

# Links the flops of one chain, given as {inst x y} in um, from
# scan_in[chain] to scan_out[chain]. They are taken in strips of rows, south
# to north, in a serpentine that keeps every SI wire short.
proc stitch_chain {block chain flops strip_height} {
    set flops [lsort -real -index 2 $flops]
    set order {}
    set strip {}
    set strip_top [expr {[lindex $flops 0 2] + $strip_height}]
    set forward 1
    foreach flop [concat $flops [list {}]] {
        if {$flop eq {} || [lindex $flop 2] >= $strip_top} {
            set strip [lsort -real -index 1 $strip]
            if {!$forward} {
                set strip [lreverse $strip]
            }
            lappend order {*}$strip
            set forward [expr {!$forward}]
            set strip {}
            if {$flop ne {}} {
                set strip_top [expr {[lindex $flop 2] + $strip_height}]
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

# Scan flops of the block as {inst x y}, for the flops whose clock pin is
# on one of the given nets, or every scan flop for "*".
proc scan_flops {block clock_nets} {
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_nets ne "*" && ($clock_net eq "NULL" || [lsearch -exact $clock_nets [$clock_net getName]] < 0)} {
            continue
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
    return $flops
}

# ==========================================================================
# scan_swap.tcl : plain flops replaced by their scan twins
# ==========================================================================

# Sourced by each level's scan stage once its design is read.
set block [ord::get_db_block]
set db    [ord::get_db]

set enable_net [[$block findBTerm scan_en] getNet]

# ================================================================== swap
# The router has no scan insertion, so each flop is rebuilt as its twin
# under the same name. SI loops back to the flop's own QN until the chains
# are stitched after global placement, which keeps every input driven.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin ""
    foreach {plain scan} $scan_swap {
        if {[regexp "^${plain}_(ASAP7_75t_.*)$" [$master getName] -> suffix]} {
            set twin [$db findMaster ${scan}_$suffix]
        }
    }
    if {$twin eq ""} {
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

set plain_left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr plain_left
    }
}
puts "scan: $swapped flops swapped, $plain_left plain flops left"
if {$plain_left} {
    error "scan: plain flops without a scan twin remain"
}

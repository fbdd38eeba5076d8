#!/usr/bin/env tclsh
# ==========================================================================
# slvt_share.tcl : share of SLVT cells in a placed DEF
# ==========================================================================

lassign $argv def_file limit
if {$def_file eq "" || ![string is double -strict $limit]} {
    puts "usage: slvt_share.tcl DEF LIMIT_PERCENT"
    exit 2
}

proc miss {message} {
    puts "MISS  $message"
    puts "slvt_share: FAIL"
    exit 1
}

if {![file readable $def_file]} {
    miss "no DEF $def_file"
}

# ============================================================ components
# Each component opens with "- NAME MASTER", and its further lines begin
# with "+" or close it with ";".
set design ""
set declared -1
set seen 0
set inside 0
set masters {}
set channel [open $def_file]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {!$inside} {
        if {[regexp {^DESIGN\s+(\S+)\s*;} $line -> name]} {
            set design $name
        } elseif {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> count]} {
            set declared $count
            set inside 1
        }
        continue
    }
    if {$line eq "END COMPONENTS"} {
        set inside 0
        break
    }
    if {[regexp {^-\s+(\S+)\s+(\S+)} $line -> instance master]} {
        dict incr masters $master
        incr seen
    } elseif {$line ne ";" && ![string match "+*" $line]} {
        close $channel
        miss "unread line in COMPONENTS: $line"
    }
}
close $channel

if {$declared < 0} {
    miss "no COMPONENTS section in $def_file"
}
if {$inside} {
    miss "COMPONENTS section of $def_file is not closed"
}
if {$seen != $declared} {
    miss "$seen components read, $declared declared"
}

# ================================================================ counts
# Tap, fill and decap cells carry no logic and are left out, as are the
# macros and hardened blocks, whose own cells are counted at their level.
set counts [dict create R 0 L 0 SL 0]
set physical 0
set blocks {}
dict for {master count} $masters {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            incr physical $count
        } else {
            dict incr counts $flavour $count
        }
    } else {
        dict incr blocks $master $count
    }
}

set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
    miss "no standard cells in $def_file"
}

# ================================================================ report
puts [format "%-24s %8s %7s" flavour cells share]
foreach {flavour label} {R RVT L LVT SL SLVT} {
    set count [dict get $counts $flavour]
    puts [format "%-24s %8d %6.2f%%" $label $count [expr {100.0 * $count / $cells}]]
}
puts [format "%-24s %8d" "logic cells" $cells]
puts [format "%-24s %8d" "tap, fill and decap" $physical]
dict for {master count} $blocks {
    puts [format "%-24s %8d" "block $master" $count]
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
    puts [format "MISS  %s: SLVT %.2f%% of %d cells, above %s%%" $design $share $cells $limit]
    puts "slvt_share: FAIL"
    exit 1
}
puts [format "slvt_share: %s, SLVT %.2f%% of %d cells, limit %s%%, PASS" $design $share $cells $limit]

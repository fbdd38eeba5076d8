# ==========================================================================
# cts.tcl : top clock trees balanced to the tiles, and repair
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common spare_cells.tcl]

set block [ord::get_db_block]
set out   $::env(STAGE_OUT)

# ======================================================= memories aside
# The tree builder would put the memories on one macro tree with the
# tiles, balanced to the tiles' insertion delay and not to the registers
# beside them. Each memory's clock gate is taken off the net here and hung
# on the register tree afterwards, where it serves as the memory's own
# clock buffer.
set memory_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_cells} {
        set clock_net [[$inst findITerm clk] getNet]
        set gate {}
        foreach pin [$clock_net getITerms] {
            if {[$pin isOutputSignal]} {
                set gate [$pin getInst]
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "tree: no clock gate drives the clock of [$inst getName]"
        }
        set pin [$gate findITerm CLK]
        lappend memory_pins $pin
        $pin disconnect
    }
}
puts "tree: [llength $memory_pins] memory clock gates taken off the tree"

# ============================================================ clock tree
# The platform prices clock wires at 51 ohm/um, while the tree is routed
# on M5 (19 ohm/um). Without this the builder over-buffers the trunk.
set_wire_rc -clock -layer M5

# The tiles' clock pins carry their own insertion delay in the views, and
# the builder balances the top's registers against the tile registers
# behind it. The skew aim leaves most of the 120 ps allowed across both
# levels to the memories and to routing.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 40.0 \
    -max_slew 60.0

# ================================================= memories on the tree
# Net at the root of the tree that a clock net belongs to.
proc clock_root {net} {
    while {1} {
        set source {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set source [[$pin getInst] findITerm A]
            }
        }
        if {$source eq "" || $source eq "NULL" || [$source getNet] eq "NULL"} {
            return [$net getName]
        }
        set net [$source getNet]
    }
}

# Each memory's gate is fed from the net ahead of the leaf whose driver
# stands nearest the gate. A memory's clock pin loads as much as 50
# register pins, and on a leaf net it broke the clock slew limit.
set leaf_nets {}
foreach net [$block getNets] {
    set driver {}
    set registers 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match clkbuf* [[$pin getInst] getName]]} {
            set driver $pin
        } elseif {[[$pin getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$driver ne "" && $registers > 0 && [clock_root $net] eq "clk"} {
        lassign [$driver getAvgXY] found x y
        lappend leaf_nets [list $net $x $y]
    }
}
if {![llength $leaf_nets]} {
    error "tree: no leaf nets of the register tree"
}

set memory_hangs {}

# The gate stands beside the memory's clock pin, where its buffer stood,
# so that the gated net stays short and every memory's arrival follows
# its leaf.
foreach pin $memory_pins {
    set gate [$pin getInst]
    set memory_pin {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
            set memory_pin $load
        }
    }
    lassign [$memory_pin getAvgXY] found pin_x pin_y
    set outline [[$memory_pin getInst] getBBox]
    if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
        set gate_x [expr {[$outline xMin] - 3000}]
    } else {
        set gate_x [expr {[$outline xMax] + 1000}]
    }
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED

    set best {}
    set best_distance {}
    foreach leaf $leaf_nets {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set feed {}
    foreach leaf_pin [$best getITerms] {
        if {[$leaf_pin isOutputSignal]} {
            set feed [[[$leaf_pin getInst] findITerm A] getNet]
        }
    }
    if {$feed eq "" || $feed eq "NULL"} {
        error "tree: no net ahead of leaf [$best getName]"
    }
    $pin connect $feed
    lappend memory_hangs [list $pin $best [$memory_pin getInst]]
}
puts "tree: [llength $memory_pins] memory clock gates on the register tree"

# Port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
report_corners tree
report_tile_arrivals tree
report_memory_arrivals tree

# ======================================================= memory arrivals
# The net ahead of a leaf can lie high in a short branch, and a leaf can
# feed clock gates alone, so a memory hung there ran up to 109 ps ahead of
# the registers. A memory more than the allowed lead ahead of the earliest
# leaf that clocks registers is hung again at the nearest such leaf, on
# the leaf itself or on the net ahead of it, whichever brings it nearer
# the leaves' mean arrival, so that every memory stays inside the core
# skew with the registers.
set started [clock seconds]
set register_leaves {}
set times {}
foreach leaf $leaf_nets {
    lassign $leaf net x y
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [regexp {^(SDFH|DFFHQN)} [[[$load getInst] getMaster] getName]]} {
            set time [clock_arrival [get_pins [[$load getInst] getName]/CLK] SS]
            lappend register_leaves [list $net $x $y]
            lappend times $time
            break
        }
    }
}
if {![llength $register_leaves]} {
    error "tree: no leaf clocks registers"
}
set earliest [tcl::mathfunc::min {*}$times]
set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "tree: %d of %d leaves clock registers, earliest %.1f ps, mean %.1f ps at SS" \
    [llength $register_leaves] [llength $leaf_nets] $earliest $target]

foreach hang $memory_hangs {
    lassign $hang pin leaf memory
    set name [$memory getName]
    set memory_time [clock_arrival [get_pins $name/clk] SS]
    if {$memory_time >= $earliest - $memory_lead} {
        puts [format "tree: memory %s %.1f ps, kept" $name $memory_time]
        continue
    }
    lassign [[$pin getInst] getLocation] gate_x gate_y
    set best {}
    set best_distance {}
    foreach candidate $register_leaves {
        lassign $candidate net x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set feed {}
    foreach load [$best getITerms] {
        if {[$load isOutputSignal]} {
            set feed [[[$load getInst] findITerm A] getNet]
        }
    }
    set choice {}
    foreach net [list $best $feed] {
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        $pin disconnect
        $pin connect $net
        estimate_parasitics -placement
        set time [clock_arrival [get_pins $name/clk] SS]
        if {$choice eq "" || abs($time - $target) < abs([lindex $choice 1] - $target)} {
            set choice [list $net $time]
        }
    }
    lassign $choice net time
    $pin disconnect
    $pin connect $net
    puts [format "tree: memory %s %.1f ps, hung on %s %.1f um away, %.1f ps" \
        $name $memory_time [$net getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] $time]
}
puts "tree: memory arrivals settled in [expr {[clock seconds] - $started}] s"
estimate_parasitics -placement
report_memory_arrivals memories

# ================================================================ repair
# The top pads hold on its own side of the tile boundary, from the strip
# registers to the tile pins and back, since the tile's budget leaves it
# only -40 ps.
set setup_margin 10.0
set hold_margin  10.0

# The spine has room to spare between its macros, so repair may trade
# more area for slack than by default. The price is the router's own
# setting and comes from a hook. Without it repair stopped at -37 ps at SS.
source $::env(REPAIR_HOOK)

repair_design
repair_timing -setup -setup_margin $setup_margin

# ============================================================ useful skew
# The merge's pick reads words from slices that stand beside the strips,
# up to 200 um away, and repair leaves those paths short. The launch
# register of each path still failing is clocked from the net ahead of its
# leaf, where its own input has time to spare. A register may lead its leaf
# by the allowed lead only, so that it stays inside the core skew with the
# memories, and buffers on its clock pin take back the rest. Hold repair
# follows.
set moved {}
foreach path_end [find_timing_paths -path_delay max -scenes SS -slack_max 0 \
                      -group_path_count $skew_paths -endpoint_path_count 1] {
    set start [get_full_name [get_property $path_end startpoint]]
    if {![regexp {^(.*)/QN?$} $start -> register] || $register in $moved} {
        continue
    }
    if {[get_property [get_pins $register/D] slack_max] < $skew_input_slack} {
        continue
    }
    set term [[$block findInst $register] findITerm CLK]
    set feed {}
    foreach pin [[$term getNet] getITerms] {
        if {[$pin isOutputSignal] && [string match clkbuf* [[$pin getInst] getName]]} {
            set feed [[[$pin getInst] findITerm A] getNet]
        }
    }
    if {$feed eq "" || $feed eq "NULL"} {
        continue
    }
    set leaf_time [clock_arrival [get_pins $register/CLK] SS]
    $term disconnect
    $term connect $feed
    estimate_parasitics -placement
    set time [clock_arrival [get_pins $register/CLK] SS]
    set buffers 0
    while {$leaf_time - $time > $skew_lead && $buffers < 3} {
        insert_buffer -load_pins [get_pins $register/CLK] -buffer_cell $skew_buffer \
            -buffer_name clkskew -net_name clkskew
        estimate_parasitics -placement
        set time [clock_arrival [get_pins $register/CLK] SS]
        incr buffers
    }
    lappend moved $register
    puts [format "tree: %s clocked from %s with %d buffers, %.1f ps ahead of its leaf" \
        $register [$feed getName] $buffers [expr {$leaf_time - $time}]]
}
estimate_parasitics -placement
puts "tree: [llength $moved] launch registers clocked ahead of their leaves"
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# ================================================================ spares
# The tree and its repair add buffers where the spares stage found no
# logic, such as wire buffers in the channels between the tiles. Every
# cell then more than the stage's cover from a complete cluster gets a
# cluster of its own nearby, before the routes are drawn.
proc top_up_spares {block cover} {
    set dbu [$block getDbUnitsPerMicron]
    set cover [expr {round($cover * $dbu)}]
    set reach [expr {round(10.0 * $dbu)}]
    set ::spare_bucket_size [expr {$cover + round(4.0 * $dbu)}]
    set ::spare_buckets {}
    set ::spare_row_map [spare_rows $block]
    set ::spare_taken [spare_obstacles $block $::spare_row_map]

    set clusters {}
    set number 0
    foreach inst [$block getInsts] {
        if {[regexp {^spare_([0-9]+)_} [$inst getName] -> index]} {
            lassign [spare_box [$inst getBBox]] lx ly ux uy
            dict lappend clusters $index [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
            set number [expr {max($number, $index + 1)}]
        }
    }
    set size [expr {[llength $::spare_roles] / 4}]
    dict for {index centres} $clusters {
        if {[llength $centres] != $size} {
            error "spares: cluster $index has [llength $centres] cells, not $size"
        }
        spare_add_cover $index $centres
    }

    set added 0
    set stranded {}
    foreach cell [spare_logic_centres $block] {
        lassign $cell x y name
        set distance [spare_cover_distance $x $y]
        if {$distance ne "" && $distance <= $cover} {
            continue
        }
        set place [spare_find_shape $block $x $y [expr {2 * $reach}]]
        if {$place eq ""} {
            lappend stranded $name
            continue
        }
        lassign $place px py rows
        spare_add_cover $number [spare_cluster $block $number $px $py $rows]
        incr number
        incr added
    }
    if {[llength $stranded]} {
        error "spares: no room for a cluster near [llength $stranded] cells, such as [lindex $stranded 0]"
    }
    puts "spares: [dict size $clusters] clusters before the tree, $added added for cells beyond [format %.1f [expr {double($cover) / $dbu}]] um"
}
top_up_spares $block $spare_cover
global_connect

detailed_placement
check_placement
if {[report_spares $block $spare_limit]} {
    error "spares: cells beyond $spare_limit um of a complete cluster after the tree"
}
estimate_parasitics -placement
report_corners repaired
report_tile_arrivals repaired
report_memory_arrivals repaired

# =============================================================== reports
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 \
        -fields {slew capacitance fanout} -digits 1 > ${out}_setup_${corner}.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 \
        -fields {slew capacitance fanout} -digits 1 > ${out}_hold_${corner}.rpt
    report_clock_skew -clock clk -scenes $corner -include_internal_latency -digits 1 > ${out}_skew_${corner}.rpt
    report_clock_skew -hold -clock clk -scenes $corner -include_internal_latency -digits 1 >> ${out}_skew_${corner}.rpt
    report_clock_latency -clock clk -scenes $corner -include_internal_latency -digits 1 > ${out}_latency_${corner}.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${out}_electrical.rpt

set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match clkload* $name]} {
        incr clock_buffers
    } elseif {[string match hold* $name]} {
        incr hold_buffers
    }
}
puts "cells: [llength [$block getInsts]] instances, $clock_buffers clock buffers, $hold_buffers hold buffers"

save_stage

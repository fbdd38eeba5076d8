# ==========================================================================
# route.tcl : top global and detailed routing
# ==========================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]

set out $::env(STAGE_OUT)

# ========================================================= global route
# M8 and M9 carry only the power mesh. The tiles are blocks whose LEF
# obstructs M1 to M6 over their whole outline, so only M7 crosses them.
set_routing_layers -signal $signal_layers -clock $clock_layers
# The upper layers keep a small reserve only. At 0.30 the spine's dense
# middle went over the reserved capacity on 7,700 edges (all with free
# tracks), and the nets led round it cost up to 200 ps at SS.
set_global_routing_layer_adjustment M2-M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15

# The router stops with an error where overflow is left.
global_route \
    -guide_file ${out}.guide \
    -congestion_report_file ${out}_congestion.rpt

estimate_parasitics -global_routing

# ============================================================ clock slew
# A leaf net that runs along a narrow channel between macro columns
# reached its registers at 77.5 ps at SS once routed, over the tree's aim,
# and sign-off read 61.9 ps at TT against 60. Every leaf buffer whose
# register clock pins exceed the aim on the global routes is sized up,
# and the routes are mended around it before detailed routing.
set clock_slew_aim  60.0
set clock_leaf_cell BUFx16f_ASAP7_75t_L
set block [ord::get_db_block]
set slow_leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set worst 0.0
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"} {
            with_output_to_variable text [list report_slews -scenes SS -digits 1 \
                [get_pins [[$term getInst] getName]/CLK]]
            if {[regexp {\^ ([0-9.]+):([0-9.]+)} $text -> rise fall]} {
                set worst [expr {max($worst, $rise, $fall)}]
            }
        }
    }
    if {$worst > $clock_slew_aim} {
        lappend slow_leaves [list $inst $worst]
    }
}
if {[llength $slow_leaves]} {
    global_route -start_incremental
    foreach leaf $slow_leaves {
        lassign $leaf inst worst
        replace_cell [$inst getName] $clock_leaf_cell
        puts [format "route: leaf %s at %.1f ps sized up to %s" [$inst getName] $worst $clock_leaf_cell]
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
puts "route: [llength $slow_leaves] leaf buffers over [format %.1f $clock_slew_aim] ps of clock slew"
report_corners global
report_tile_arrivals global
report_checks -path_delay max -scenes SS -group_path_count 5 -digits 1 > ${out}_global_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > ${out}_global_hold_FF.rpt

# Repair is left to the stages before and after. On the global routes
# the repair had not ended after 15 minutes, and these routes read setup
# 45 to 95 ps worse at SS than extraction after detailed routing (-46
# against -2 ps in one run, -113 against -17 ps in another). The repair
# rounds on the routed database close the rest, so detailed routing
# starts down to -150 ps here.
set setup_limit -150.0
set setup_worst [expr {1e12 * [sta::worst_slack_scene [lindex [sta::scenes] 0] max]}]
if {$setup_worst < $setup_limit} {
    error [format "route: setup %.1f ps at SS on global routes, under %.1f ps" $setup_worst $setup_limit]
}

# ======================================================= detailed route
detailed_route \
    -output_drc ${out}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

set violations [count_router_violations ${out}_drc.rpt]
puts "route: $violations router violations"

save_stage

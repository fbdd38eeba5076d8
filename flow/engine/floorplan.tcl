# ==========================================================================
# floorplan.tcl : top outline, tiles, spine macros, ports and taps
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ========================================================= revision pairs
# Repair merges tie cells of one value, which took five of the pairs apart
# in placement. Each pair's cells and the bit's net are kept as they are.
set pair_cells 0
foreach inst [$block getInsts] {
    if {[string match rev_bit* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr pair_cells
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                [$term getNet] setDoNotTouch 1
            }
        }
    }
}
if {$pair_cells != 16} {
    error "floorplan: $pair_cells revision cells, expected 16"
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances of one master in the order of the last number in their names,
# which must run from 0 to count - 1.
proc indexed_instances {master_name count} {
    set found {}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
            error "floorplan: no index in the name of [$inst getName]"
        }
        dict set found [scan $index %d] $inst
        incr total
    }
    if {$total != $count || [dict size $found] != $count} {
        error "floorplan: $total instances of $master_name with [dict size $found] indices, expected $count"
    }
    set ordered {}
    for {set index 0} {$index < $count} {incr index} {
        if {![dict exists $found $index]} {
            error "floorplan: no $master_name with index $index"
        }
        lappend ordered [dict get $found $index]
    }
    return $ordered
}

# Logic whose every load is already in the group joins it, level by level
# back from the group's registers. Synthesis names only the registers after
# their module, so this brings in the slice's multiplexers and enables.
proc add_private_logic {group levels} {
    set members {}
    foreach inst [$group getInsts] {
        dict set members [$inst getName] 1
    }
    set frontier [$group getInsts]
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    set cell [$driver getInst]
                    set master [$cell getMaster]
                    if {![$driver isOutputSignal] || [dict exists $members [$cell getName]]
                        || [$master isSequential] || [$master isBlock] || [$cell getGroup] ne "NULL"} {
                        continue
                    }
                    set private 1
                    foreach output [$cell getITerms] {
                        set out_net [$output getNet]
                        if {![$output isOutputSignal] || $out_net eq "NULL"} {
                            continue
                        }
                        if {[llength [$out_net getBTerms]]} {
                            set private 0
                        }
                        foreach load [$out_net getITerms] {
                            if {$load ne $output && ![dict exists $members [[$load getInst] getName]]} {
                                set private 0
                            }
                        }
                    }
                    if {$private} {
                        $group addInst $cell
                        dict set members [$cell getName] 1
                        lappend next $cell
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict size $members]
}

# ================================================================ outline
foreach lib [$db getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

foreach name [list $tile_cell {*}$macro_cells] {
    set master [$db findMaster $name]
    dict set width $name [microns [$master getWidth]]
    dict set height $name [microns [$master getHeight]]
}
set tile_width    [dict get $width $tile_cell]
set tile_height   [dict get $height $tile_cell]
set map_width     [dict get $width fakeram7_256x256]
set map_height    [dict get $height fakeram7_256x256]
set bin_width     [dict get $width fakeram_256x128]
set bin_height    [dict get $height fakeram_256x128]
set result_width  [dict get $width fakeram7_2048x39]
set result_height [dict get $height fakeram7_2048x39]

# Each map column holds four map banks and a bin bank, each outer column a
# result macro and three bin banks. The taller of the macro columns and the
# tile columns sets the height. The width is the two tiles, their channels
# and the spine, in whole site pairs so that the die is symmetric.
set map_column_height [expr {4 * $map_height + $bin_height + 4 * $macro_gap}]
set bin_column_height [expr {$result_height + 3 * $bin_height + 3 * $macro_gap}]
set tile_column_height [expr {2 * $tile_height + $tile_gap}]

set die_height [expr {max($map_column_height, $bin_column_height, $tile_column_height)}]
set die_height [expr {ceil($die_height / (2 * $row_height) - 1e-6) * 2 * $row_height}]
set die_width  [expr {2 * ($tile_width + $channel) + $spine_width}]
set die_width  [expr {ceil($die_width / (2 * $site_width) - 1e-6) * 2 * $site_width}]

set crossbar_width [expr {$spine_width - 2 * ($strip_width + $result_width + $column_gap + $map_width)}]

puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, crossbar channel %.2f um" \
    $die_width $die_height $tile_width $tile_height $crossbar_width]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set middle     [expr {$die_width / 2}]
set spine_west [expr {$middle - $spine_width / 2}]
set spine_east [expr {$middle + $spine_width / 2}]

# ================================================================== tiles
# Tile 0 south-west, 1 north-west, 2 south-east, 3 north-east. The tile's
# pins are on its east edge, so the east column is mirrored to face the
# spine.
set tiles [indexed_instances $tile_cell 4]
set tile_south [expr {($die_height - $tile_gap) / 2 - $tile_height}]
set tile_north [expr {($die_height + $tile_gap) / 2}]
set tile_east  [expr {$die_width - $tile_width}]

set tile_places [list \
    [list 0.0        $tile_south R0] \
    [list 0.0        $tile_north R0] \
    [list $tile_east $tile_south MY] \
    [list $tile_east $tile_north MY]]

foreach tile $tiles place $tile_places {
    lassign $place x y orientation
    place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orientation
    $tile setPlacementStatus FIRM
}

# Channels between a tile and the spine, and between the two tiles of a
# column, are at most 10 um.
foreach tile $tiles {
    set box [$tile getBBox]
    if {[microns [$box xMin]] < $middle} {
        set gap [expr {$spine_west - [microns [$box xMax]]}]
    } else {
        set gap [expr {[microns [$box xMin]] - $spine_east}]
    }
    if {$gap < 0 || $gap > 10.0} {
        error "floorplan: [$tile getName] stands [format %.3f $gap] um from the spine"
    }
}
set column_gap_found [expr {[microns [[[lindex $tiles 1] getBBox] yMin]] - [microns [[[lindex $tiles 0] getBBox] yMax]]}]
if {$column_gap_found > 10.0} {
    error "floorplan: tiles 0 and 1 stand [format %.3f $column_gap_found] um apart"
}

# ========================================================== spine macros
# West to east: link strip, bin and result column (pins west), map banks 0
# to 3 (pins east), crossbar channel, map banks 4 to 7 (pins west), bin and
# result column (pins east), link strip. Each outer column stands back to
# back with its map column, so every pin edge faces logic.
set outer_west [expr {$spine_west + $strip_width}]
set outer_east [expr {$spine_east - $strip_width}]
set map_west   [expr {$outer_west + $result_width + $column_gap}]
set map_east   [expr {$outer_east - $result_width - $column_gap - $map_width}]

set map_banks [indexed_instances fakeram7_256x256 8]
set bin_banks [indexed_instances fakeram_256x128 8]
set results   [indexed_instances fakeram7_2048x39 2]

# map banks, bank 0 and bank 4 at the south edge
for {set bank 0} {$bank < 4} {incr bank} {
    set y [expr {$bank * ($map_height + $macro_gap)}]
    place_macro -macro_name [[lindex $map_banks $bank] getName] \
        -location [list $map_west $y] -orientation MY
    place_macro -macro_name [[lindex $map_banks [expr {$bank + 4}]] getName] \
        -location [list $map_east $y] -orientation R0
}

# result macros at the south edge, near the output stream
place_macro -macro_name [[lindex $results 0] getName] \
    -location [list $outer_west 0.0] -orientation R0
place_macro -macro_name [[lindex $results 1] getName] \
    -location [list [expr {$outer_east - $result_width}] 0.0] -orientation MY

# bin banks 0 to 2 and 4 to 6 above the result macros
for {set bank 0} {$bank < 3} {incr bank} {
    set y [expr {$result_height + $macro_gap + $bank * ($bin_height + $macro_gap)}]
    place_macro -macro_name [[lindex $bin_banks $bank] getName] \
        -location [list $outer_west $y] -orientation R0
    place_macro -macro_name [[lindex $bin_banks [expr {$bank + 4}]] getName] \
        -location [list [expr {$outer_east - $bin_width}] $y] -orientation MY
}

# bin banks 3 and 7 at the north ends of the map columns
set y [expr {4 * ($map_height + $macro_gap)}]
place_macro -macro_name [[lindex $bin_banks 3] getName] \
    -location [list [expr {$map_west + $map_width - $bin_width}] $y] -orientation MY
place_macro -macro_name [[lindex $bin_banks 7] getName] \
    -location [list $map_east $y] -orientation R0

foreach inst [concat $map_banks $bin_banks $results] {
    $inst setPlacementStatus FIRM
}

# ================================================================== ports
source [file join [file dirname [info script]] pins.tcl]

# ======================================================== pin band rows
# The supply straps on the pin layer stop short of the pins, so under a pin
# band the rail at the die edge gets no via. Cells of the edge row there
# drew their current along up to 50 um of M1 rail, fed from one end only
# (5.74% drop on VSS at the south band). The edge row is therefore cut under
# each band, from one strap pitch before its first pin to one strap pitch
# after its last, so that every row end left is fed by a strap.
proc pin_band {edge} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set west ""
    set east ""
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {($edge eq "south" && [$box yMin] <= [$die yMin])
                    || ($edge eq "north" && [$box yMax] >= [$die yMax])} {
                    set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
                    set east [expr {$east eq "" ? [$box xMax] : max($east, [$box xMax])}]
                }
            }
        }
    }
    if {$west eq ""} {
        error "floorplan: no pins on the $edge edge"
    }
    return [list $west $east]
}

# Cuts the rows along one edge between west and east, in whole sites. A
# part shorter than the least row length is left out.
proc cut_edge_rows {edge west east least_sites} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {!(($edge eq "south" && [$box yMin] == [$die yMin])
              || ($edge eq "north" && [$box yMax] == [$die yMax]))} {
            continue
        }
        if {[$box xMax] <= $west || [$box xMin] >= $east} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set step [$row getSpacing]
        lassign [$row getOrigin] x0 y0
        set orient [$row getOrient]
        set sites [$row getSiteCount]
        odb::dbRow_destroy $row
        set west_sites [expr {max(0, ($west - $x0) / $step)}]
        set east_first [expr {min($sites, ($east - $x0 + $step - 1) / $step)}]
        if {$west_sites >= $least_sites} {
            odb::dbRow_create $block ${name}_w $site $x0 $y0 $orient HORIZONTAL $west_sites $step
        }
        if {$sites - $east_first >= $least_sites} {
            odb::dbRow_create $block ${name}_e $site [expr {$x0 + $east_first * $step}] $y0 \
                $orient HORIZONTAL [expr {$sites - $east_first}] $step
        }
        incr cut
    }
    if {$cut == 0} {
        error "floorplan: no $edge edge row lies under the pin band"
    }
    puts [format "floorplan: %s edge row cut from %.3f to %.3f um" $edge [microns $west] [microns $east]]
}

set strap_pitch [expr {round($m5_pitch * $dbu)}]
foreach edge {south north} {
    lassign [pin_band $edge] west east
    cut_edge_rows $edge [expr {$west - $strap_pitch}] [expr {$east + $strap_pitch}] $least_row_sites
}

# =========================================================== link strips
# Each link's register slice stays between its tile's pin edge and the
# outer macro column, beside that link's pins. The boundaries between two
# links lie halfway between their pin groups.
foreach tile $tiles index {0 1 2 3} {
    set box [$tile getBBox]
    if {[microns [$box xMin]] < $middle} {
        set west [$box xMax]
        set east [expr {round($outer_west * $dbu)}]
    } else {
        set west [expr {round($outer_east * $dbu)}]
        set east [$box xMin]
    }

    set spans {}
    foreach link $strip_links {
        set south [$box yMax]
        set north [$box yMin]
        foreach iterm [$tile getITerms] {
            if {[string match "${link}_*" [[$iterm getMTerm] getName]]} {
                set south [expr {min($south, [[$iterm getBBox] yMin])}]
                set north [expr {max($north, [[$iterm getBBox] yMax])}]
            }
        }
        if {$south > $north} {
            error "floorplan: [$tile getName] has no ${link}_ pins"
        }
        lappend spans [list $link $south $north]
    }
    set spans [lsort -integer -index 1 $spans]

    set margin [expr {round($strip_margin * $dbu)}]
    set count [llength $spans]
    for {set position 0} {$position < $count} {incr position} {
        lassign [lindex $spans $position] link south north
        if {$position == 0} {
            set low [expr {max([$box yMin], $south - $margin)}]
        } else {
            set low [expr {([lindex $spans $position-1 2] + $south) / 2}]
        }
        if {$position == $count - 1} {
            set high [expr {min([$box yMax], $north + $margin)}]
        } else {
            set high [expr {($north + [lindex $spans $position+1 1]) / 2}]
        }

        set name strip${index}_$link
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region $west $low $east $high
        set group [odb::dbGroup_create $region $name]
        set members 0
        foreach inst [$block getInsts] {
            if {[string match "u_strip$index.u_$link.*" [$inst getName]]} {
                $group addInst $inst
                incr members
            }
        }
        if {$members == 0} {
            error "floorplan: no cells of u_strip$index.u_$link"
        }
        set members [add_private_logic $group $strip_logic_levels]
        puts [format "floorplan: %s holds %d cells in y %.3f to %.3f um" \
            $name $members [microns $low] [microns $high]]
    }
}

# =================================================================== taps
# The halo also keeps rows out of the gaps between stacked macros.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

save_stage

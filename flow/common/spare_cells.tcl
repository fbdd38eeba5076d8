# ==========================================================================
# spare_cells.tcl : spare clusters and revision pairs placed by query
# ==========================================================================

# ================================================================ cluster
# Role, cell, the tie that holds its inputs, and the row of the cluster.
# Outputs stay open, so that a metal change cuts a tie and connects them.
set ::spare_roles {
    tielo  TIELOx1   {}     0
    inv    INVx2     tielo  0
    buf    BUFx2     tielo  0
    nor2   NOR2x1    tielo  0
    oai21  OAI21x1   tielo  0
    xor2   XOR2x1    tielo  0
    dff0   DFFHQNx1  tielo  0
    tiehi  TIEHIx1   {}     1
    nand2  NAND2x1   tiehi  1
    aoi21  AOI21x1   tiehi  1
    dff1   DFFHQNx1  tielo  1
}

proc spare_master {cell} {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::spare_vt]
    if {$master eq "NULL"} {
        error "spares: no master ${cell}_ASAP7_75t_$::spare_vt"
    }
    return $master
}

proc spare_box {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc spare_is_physical {master} {
    expr {[$master isBlock] || [string match TAPCELL* [$master getName]] ||
          [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]}
}

# ================================================================== rows
# Row segments by height, and the fixed cells and blockages in each, as
# intervals in database units.
proc spare_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $rows
}

proc spare_obstacles {block rows} {
    set taken {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            lappend boxes [spare_box [$inst getBBox]]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [spare_box [$blockage getBBox]]
    }
    set height [spare_row_height $block]
    set first [tcl::mathfunc::min {*}[dict keys $rows]]
    foreach box $boxes {
        lassign $box x_lo y_lo x_hi y_hi
        set y [expr {$first + (($y_lo - $first) / $height) * $height}]
        for {} {$y < $y_hi} {incr y $height} {
            if {[dict exists $rows $y] && $y + $height > $y_lo} {
                dict lappend taken $y [list $x_lo $x_hi]
            }
        }
    }
    return $taken
}

proc spare_row_height {block} {
    [[lindex [$block getRows] 0] getSite] getHeight
}

proc spare_site_width {block} {
    [[lindex [$block getRows] 0] getSite] getWidth
}

# True where [x_lo, x_hi) lies inside one segment of the row at y and
# clear of everything taken there.
proc spare_span_free {y x_lo x_hi} {
    if {![dict exists $::spare_row_map $y]} {
        return 0
    }
    set inside 0
    foreach segment [dict get $::spare_row_map $y] {
        lassign $segment lo hi
        if {$x_lo >= $lo && $x_hi <= $hi} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        return 0
    }
    if {[dict exists $::spare_taken $y]} {
        foreach span [dict get $::spare_taken $y] {
            lassign $span lo hi
            if {$x_lo < $hi && $x_hi > $lo} {
                return 0
            }
        }
    }
    return 1
}

proc spare_take {y x_lo x_hi} {
    dict lappend ::spare_taken $y [list $x_lo $x_hi]
}

# Nearest free place for a group of rows of the given widths, with its
# south-west corner on the site grid, searched within reach of (x, y).
proc spare_find_place {block x y widths reach} {
    set height [spare_row_height $block]
    set site [spare_site_width $block]
    set row_ys [lsort -integer [dict keys $::spare_row_map]]
    set best {}
    set best_cost {}
    set origin_x [[[lindex [$block getRows] 0] getBBox] xMin]
    foreach row_y $row_ys {
        set dy [expr {abs($row_y - $y)}]
        if {$dy > $reach || ($best ne "" && $dy >= $best_cost)} {
            continue
        }
        set x0 [expr {$origin_x + round(double($x - $origin_x) / $site) * $site}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            foreach sign {1 -1} {
                set cx [expr {$x0 + $sign * $step * $site}]
                set cost [expr {$dy + abs($cx - $x)}]
                if {$best ne "" && $cost >= $best_cost} {
                    continue
                }
                set fits 1
                set index 0
                foreach width $widths {
                    if {![spare_span_free [expr {$row_y + $index * $height}] $cx [expr {$cx + $width}]]} {
                        set fits 0
                        break
                    }
                    incr index
                }
                if {$fits} {
                    set best [list $cx $row_y]
                    set best_cost $cost
                }
            }
            if {$best ne "" && $step * $site + $dy >= $best_cost} {
                break
            }
        }
    }
    return $best
}

proc spare_orient {y} {
    lindex [lindex [dict get $::spare_row_map $y] 0] 2
}

# ================================================================ placing
proc spare_place_inst {inst x y} {
    $inst setOrient [spare_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set width [[$inst getMaster] getWidth]
    spare_take $y $x [expr {$x + $width}]
}

# One cluster with its south-west corner at (x, y). Returns its cells'
# centres in database units.
proc spare_cluster {block number x y rows} {
    set height [spare_row_height $block]
    set low  [odb::dbNet_create $block spare_${number}_low]
    set high [odb::dbNet_create $block spare_${number}_high]
    set cursor {}
    foreach row $rows {
        dict set cursor $row $x
    }
    set centres {}
    foreach {role cell tie -} $::spare_roles row $rows {
        set master [spare_master $cell]
        set inst [odb::dbInst_create $block $master spare_${number}_$role]
        set row_y [expr {$y + $row * $height}]
        set cx [dict get $cursor $row]
        spare_place_inst $inst $cx $row_y
        dict set cursor $row [expr {$cx + [$master getWidth]}]
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$role eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
                $term connect $low
            } elseif {$role eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} {
                $term connect $high
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $term connect [expr {$tie eq "tiehi" ? $high : $low}]
            }
        }
        $inst setDoNotTouch 1
        lassign [spare_box [$inst getBBox]] lx ly ux uy
        lappend centres [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    return $centres
}

# Two shapes: two rows about 3.1 um wide, and one cell a row for channels
# between macros that are too narrow for that.
proc spare_shapes {} {
    set wide {}
    set tall {}
    set index 0
    foreach {role cell tie row} $::spare_roles {
        lappend wide $row
        lappend tall $index
        incr index
    }
    list $wide $tall
}

proc spare_widths {rows} {
    set widths {}
    foreach {role cell tie -} $::spare_roles row $rows {
        while {[llength $widths] <= $row} {
            lappend widths 0
        }
        lset widths $row [expr {[lindex $widths $row] + [[spare_master $cell] getWidth]}]
    }
    return $widths
}

# Nearest place of either shape, as {x y rows}, or empty.
proc spare_find_shape {block x y reach} {
    set best {}
    set best_cost {}
    foreach rows [spare_shapes] {
        set widths [spare_widths $rows]
        set width [tcl::mathfunc::max {*}$widths]
        set height [expr {[llength $widths] * [spare_row_height $block]}]
        set place [spare_find_place $block [expr {$x - $width / 2}] [expr {$y - $height / 2}] $widths $reach]
        if {$place eq ""} {
            continue
        }
        lassign $place px py
        set cost [expr {abs($px + $width / 2 - $x) + abs($py + $height / 2 - $y)}]
        if {$best eq "" || $cost < $best_cost} {
            set best [list $px $py $rows]
            set best_cost $cost
        }
    }
    return $best
}

# =================================================================== cover
# Largest Manhattan distance from a point to a cluster's cells is the
# largest of four sums, each with its extreme over the cells kept ahead.
proc spare_extremes {centres} {
    set extremes {}
    foreach {sx sy} {1 1 1 -1 -1 1 -1 -1} {
        set most {}
        foreach centre $centres {
            lassign $centre mx my
            set value [expr {-$sx * $mx - $sy * $my}]
            if {$most eq "" || $value > $most} {
                set most $value
            }
        }
        lappend extremes $most
    }
    return $extremes
}

proc spare_distance {x y extremes} {
    lassign $extremes a b c d
    expr {max($x + $y + $a, $x - $y + $b, -$x + $y + $c, -$x - $y + $d)}
}

proc spare_bucket {x y} {
    return "[expr {$x / $::spare_bucket_size}],[expr {$y / $::spare_bucket_size}]"
}

proc spare_add_cover {number centres} {
    set sum_x 0
    set sum_y 0
    foreach centre $centres {
        lassign $centre x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $centres]
    dict lappend ::spare_buckets [spare_bucket [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
        [spare_extremes $centres]
}

proc spare_cover_distance {x y} {
    set bx [expr {$x / $::spare_bucket_size}]
    set by [expr {$y / $::spare_bucket_size}]
    set best {}
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
            if {![dict exists $::spare_buckets $key]} {
                continue
            }
            foreach extremes [dict get $::spare_buckets $key] {
                set distance [spare_distance $x $y $extremes]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                }
            }
        }
    }
    return $best
}

# Centres of the cells that the spares must cover.
proc spare_logic_centres {block} {
    set centres {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[spare_is_physical $master] || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [spare_box [$inst getBBox]] lx ly ux uy
        lappend centres [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] [$inst getName]]
    }
    return $centres
}

# ================================================================== stage
# Clusters on a diamond lattice of the given pitch, which leaves no point
# further than one pitch from a lattice point, kept only where logic lies
# near. Every cell still uncovered then gets a cluster of its own nearby.
proc place_spares {block pitch cover} {
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {round($pitch * $dbu)}]
    set cover [expr {round($cover * $dbu)}]
    set reach [expr {round(10.0 * $dbu)}]
    set ::spare_bucket_size [expr {$cover + round(4.0 * $dbu)}]
    set ::spare_buckets {}
    set ::spare_row_map [spare_rows $block]
    set ::spare_taken [spare_obstacles $block $::spare_row_map]

    set logic [spare_logic_centres $block]
    set near {}
    foreach cell $logic {
        lassign $cell x y
        dict set near "[expr {$x / $pitch}],[expr {$y / $pitch}]" 1
    }

    set core [$block getCoreArea]
    set number 0
    set unplaced 0
    for {set j 0} {[$core yMin] + $j * $pitch <= [$core yMax]} {incr j} {
        for {set i [expr {$j % 2}]} {[$core xMin] + $i * $pitch <= [$core xMax]} {incr i 2} {
            set x [expr {[$core xMin] + $i * $pitch}]
            set y [expr {[$core yMin] + $j * $pitch}]
            set logic_near 0
            foreach dx {-1 0} {
                foreach dy {-1 0} {
                    if {[dict exists $near "[expr {$x / $pitch + $dx}],[expr {$y / $pitch + $dy}]"]} {
                        set logic_near 1
                    }
                }
            }
            if {!$logic_near} {
                continue
            }
            set place [spare_find_shape $block $x $y $reach]
            if {$place eq ""} {
                incr unplaced
                continue
            }
            lassign $place px py rows
            spare_add_cover $number [spare_cluster $block $number $px $py $rows]
            incr number
        }
    }
    set lattice $number
    puts "spares: $lattice clusters on the lattice, $unplaced lattice points without room"

    set added 0
    set stranded {}
    foreach cell $logic {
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
    puts "spares: $added clusters added for cells beyond [format %.1f [expr {double($cover) / $dbu}]] um"
    return $number
}

# Cover after legalization, and the spares' figures.
proc report_spares {block cover} {
    set dbu [$block getDbUnitsPerMicron]
    set worst 0
    set beyond 0
    foreach cell [spare_logic_centres $block] {
        lassign $cell x y
        set distance [spare_cover_distance $x $y]
        if {$distance eq ""} {
            set distance 1e9
        }
        set worst [expr {max($worst, $distance)}]
        if {$distance > $cover * $dbu} {
            incr beyond
        }
    }
    set spare_area 0.0
    set cell_area 0.0
    set spares 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[spare_is_physical $master]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr spares
        }
    }
    puts [format "spares: %d cells, %.1f um2, %.2f%% of standard-cell area, cover worst %.1f um, %d cells beyond %.1f um" \
        $spares $spare_area [expr {100.0 * $spare_area / $cell_area}] [expr {double($worst) / $dbu}] $beyond $cover]
    return $beyond
}

# ========================================================= revision pairs
# The cell that carries the bit's net stays where placement put it, and
# its twin goes beside it in the same row.
proc place_revision_pairs {block} {
    set ::spare_row_map [spare_rows $block]
    set ::spare_taken [spare_obstacles $block $::spare_row_map]
    set dbu [$block getDbUnitsPerMicron]
    set value 0
    set pairs 0
    foreach inst [$block getInsts] {
        if {![regexp {^rev_bit\\?\[([0-9]+)\\?\]\.u_pair\.u_high$} [$inst getName] -> bit]} {
            continue
        }
        set high $inst
        set low [$block findInst [string map {u_high u_low} [$inst getName]]]
        if {$low eq "NULL"} {
            error "revision: bit $bit has no tie-low cell"
        }
        set driven {}
        foreach cell [list $high $low] {
            foreach term [$cell getITerms] {
                set net [$term getNet]
                if {[$term isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                    lappend driven $cell
                }
            }
        }
        if {[llength $driven] != 1} {
            error "revision: bit $bit has [llength $driven] tie cells with loads, not one"
        }
        if {$driven eq $high} {
            set value [expr {$value | (1 << $bit)}]
        }
        lassign [spare_box [$driven getBBox]] lx ly
        set widths [list [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]]
        set place [spare_find_place $block $lx $ly $widths [expr {round(10.0 * $dbu)}]]
        if {$place eq ""} {
            error "revision: no room for the pair of bit $bit"
        }
        lassign $place px py
        spare_place_inst $high $px $py
        spare_place_inst $low [expr {$px + [[$high getMaster] getWidth]}] $py
        foreach cell [list $high $low] {
            $cell setDoNotTouch 1
            foreach term [$cell getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    [$term getNet] setDoNotTouch 1
                }
            }
        }
        incr pairs
    }
    if {$pairs != 8} {
        error "revision: $pairs tie pairs found, not 8"
    }
    puts [format "revision: 8 tie pairs side by side, field 0x%02X" $value]
    return $value
}

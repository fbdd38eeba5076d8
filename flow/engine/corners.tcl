# ==========================================================================
# corners.tcl : top libraries and design at several corners
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

set_thread_count $::env(THREADS)

# ========================================================== timing views
# The memories have a typical view only, which serves every corner. The
# tile has a view of its own at each corner.
set corners $::env(ENGINE_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach vt $cell_vts {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner \
                [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
    }
    foreach macro $macro_cells {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
    read_liberty -corner $corner $::env(TILE_VIEW_DIR)/${tile_cell}_${corner}.lib
}

# ================================================================ design
read_db $::env(STAGE_IN)
set_dont_use $::env(CELL_DONT_USE)

# Given parasitics are read ahead of the constraints, because the port
# delays take their reference register from the clock arrivals at the
# time the SDC is read. A later read_spef does not move that choice.
if {[info exists ::env(STAGE_SPEF)]} {
    read_spef $::env(STAGE_SPEF)
}
read_sdc $::env(ENGINE_SDC)
source $platform/setRC.tcl

# ========================================================== stage output
proc save_stage {} {
    write_db  $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
}

# Setup and hold at each corner, one line each, for the run records.
proc report_corners {step} {
    foreach scene [sta::scenes] {
        set figures {}
        foreach side {max min} {
            lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
            lappend figures [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
        }
        puts [format "%s: %s setup worst %.1f ps TNS %.1f ps, hold worst %.1f ps TNS %.1f ps" \
            $step [$scene name] {*}$figures]
    }
}

# Clock arrival at a pin, midway between early and late, in ps.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_arrival: no rising clk arrival at [get_full_name $pin], $corner"
    }
    expr {($early + $late) / 2.0}
}

# Earliest and latest clock tree path inside the tile, as its view at the
# corner gives them for the rising slew at its clock pin.
proc tile_insertion {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> fast slow]} {
        error "tile_insertion: no slew at [get_full_name $pin], $corner"
    }
    set file [open $::env(TILE_VIEW_DIR)/${::tile_cell}_${corner}.lib]
    set view [read $file]
    close $file
    if {![regexp {lu_table_template\(template_2\)[^\}]*index_1\("([^"]+)"\)} $view -> index]} {
        error "tile_insertion: no slew index in the $corner view"
    }
    set index [split $index ,]
    set times {}
    foreach side {min max} {
        set pattern "timing_type : ${side}_clock_tree_path;"
        append pattern {\s*cell_rise\(template_2\) \{\s*values\("([^"]+)"\)}
        if {![regexp $pattern $view -> values]} {
            error "tile_insertion: no ${side}_clock_tree_path in the $corner view"
        }
        lappend times [interpolate $index [split $values ,] $slow]
    }
    return $times
}

proc interpolate {index values x} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Each tile's registers against the strip registers beside it, at every
# corner. The tile registers see the arrival at the tile pin plus the
# tile's own tree.
proc report_tile_arrivals {step} {
    set block [ord::get_db_block]
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::tile_cell} {
            lappend tiles [$inst getName]
        }
    }
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set edges {}
        foreach tile [lsort $tiles] {
            set index [string index $tile end]
            set pin [get_pins $tile/clk]
            set at_pin [clock_arrival $pin $corner]
            lassign [tile_insertion $pin $corner] early late
            set strip [lmap register [get_pins u_strip$index.*/CLK] {clock_arrival $register $corner}]
            if {![llength $strip]} {
                error "report_tile_arrivals: no strip registers beside $tile"
            }
            set low  [tcl::mathfunc::min {*}$strip]
            set high [tcl::mathfunc::max {*}$strip]
            set mean [expr {[tcl::mathop::+ {*}$strip] / [llength $strip]}]
            set inside [expr {$at_pin + ($early + $late) / 2.0}]
            lappend edges [expr {$at_pin + $early}] [expr {$at_pin + $late}] $low $high
            puts [format "clock: %s %s %s pin %.1f ps, tile registers %.1f to %.1f ps, strip %.1f to %.1f ps mean %.1f ps, tile minus strip %.1f ps" \
                $step $corner $tile $at_pin [expr {$at_pin + $early}] [expr {$at_pin + $late}] \
                $low $high $mean [expr {$inside - $mean}]]
        }
        puts [format "clock: %s %s tiles and strips %.1f to %.1f ps, skew %.1f ps" $step $corner \
            [tcl::mathfunc::min {*}$edges] [tcl::mathfunc::max {*}$edges] \
            [expr {[tcl::mathfunc::max {*}$edges] - [tcl::mathfunc::min {*}$edges]}]]
    }
}

# Spread of the memories' clock arrivals, which hang on the register tree.
proc report_memory_arrivals {step} {
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::macro_cells} {
            lappend pins [get_pins [$inst getName]/clk]
        }
    }
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set times [lmap pin $pins {clock_arrival $pin $corner}]
        puts [format "clock: %s %s memories %.1f to %.1f ps (%d)" $step $corner \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
    }
}

# Markers in a report of the router's checker. The report is written even
# when it is empty, so a missing one is an error.
proc count_router_violations {file} {
    if {![file exists $file]} {
        error "no router report $file"
    }
    set report [open $file]
    set count [regexp -all -line {^violation type} [read $report]]
    close $report
    return $count
}

# ==========================================================================
# image.tcl : picture of the placed tile by unit
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_cells {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# ================================================================== units
# The GUI fixes the colour of each highlight group.
set unit_colours {
    u_slots   2  cyan
    u_leaf    1  yellow
    u_queue   3  magenta
    u_pass    4  red
    u_intake  7  blue
    u_result  0  green
    u_reset   6  dark_magenta
}
set spare_group   5
set spare_colour  dark_green

# Unit from the name
set block [ord::get_db_block]
set gates  {}
set spares 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(u_[a-z]+)\.} $name -> unit]} {
        set unit_of($name) $unit
    } elseif {[string match {_*} $name]} {
        lappend gates $inst
    } elseif {[string match {spare_*} $name] || [string match {rev_*} $name]} {
        incr spares
    }
}

# Synthesis flattened the units and named their gates by number alone, so a
# gate takes the unit that most of its neighbours hold, pass by pass out from
# the flops. Nets of more than 16 pins (clock, reset, scan enable) get no vote.
set max_voting_pins 16
for {set pass 1} {$pass <= 50} {incr pass} {
    set found {}
    foreach inst $gates {
        set name [$inst getName]
        if {[info exists unit_of($name)]} {
            continue
        }
        array unset votes
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || [$net getITermCount] > $max_voting_pins} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {[info exists unit_of($other_name)]} {
                    incr votes($unit_of($other_name))
                }
            }
        }
        set best {}
        set most 0
        foreach {unit count} [array get votes] {
            if {$count > $most} {
                set best $unit
                set most $count
            }
        }
        if {$best ne {}} {
            lappend found $name $best
        }
    }
    if {$found eq {}} {
        break
    }
    foreach {name unit} $found {
        set unit_of($name) $unit
    }
}

# ================================================================= legend
foreach {unit group colour} $unit_colours {
    set group_of($unit) $group
    dict set colour_of $unit $colour
    set members($unit) 0
}
foreach name [array names unit_of] {
    incr members($unit_of($name))
}
set others [expr {[llength [$block getInsts]] - [array size unit_of] - $spares}]
set unplaced 0
foreach inst $gates {
    if {![info exists unit_of([$inst getName])]} {
        incr unplaced
    }
}

puts [format "image: %-15s %-13s %9s" unit colour instances]
foreach {unit group colour} $unit_colours {
    puts [format "image: %-15s %-13s %9d" $unit $colour $members($unit)]
}
puts [format "image: %-15s %-13s %9d" "spare_*, rev_*" $spare_colour $spares]
puts [format "image: %-15s %-13s %9d" others grey $others]
puts "image: others are taps, end caps, buffers of the repair and the clock"
puts "image: tree, and $unplaced of [llength $gates] numbered gates that joined no unit"

# ================================================================ drawing
# The GUI commands work only inside the GUI, which closes after the script.
set die_top   [ord::dbu_to_microns [[$block getDieArea] yMax]]
set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
set text_x    [expr {$die_right + 2.5}]

gui::show {
    foreach name [array names unit_of] {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ni $macro_cells} {
            gui::highlight_inst $name $group_of($unit_of($name))
        }
    }
    select -type Inst -name spare_* -highlight $spare_group
    select -type Inst -name rev_* -highlight $spare_group

    # Memories
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $macro_cells} {
            set box [$inst getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set lines {}
            foreach part [lrange [split [$inst getName] .] 0 end-1] {
                if {$part ne [lindex $lines end]} {
                    lappend lines $part
                }
            }
            set y [expr {$y + 1.5 * ([llength $lines] - 1)}]
            foreach line $lines {
                gui::add_label $x $y $line center black 8
                set y [expr {$y - 3.0}]
            }
        }
    }

    # Pin edge
    # Pins are far below a pixel at this scale, so every pin gets a bar glyph.
    foreach group $pin_groups {
        set low  $die_top
        set high 0.0
        foreach bterm [$block getBTerms] {
            regsub {\[.*} [$bterm getName] {} base
            if {$base in $group} {
                set y [ord::dbu_to_microns [[$bterm getBBox] yMin]]
                set low  [expr {min($low, $y)}]
                set high [expr {max($high, $y)}]
                gui::add_label $die_right $y "\u25ac" {left center} white 5
            }
        }
        set label [lindex [split [lindex $group 0] _] 0]
        gui::add_label $text_x [expr {($low + $high) / 2}] $label {left center} white 9
    }

    # Legend
    set y [expr {$die_top - 3.0}]
    foreach {unit group colour} $unit_colours {
        gui::add_label $text_x $y $unit {left center} $colour 9
        set y [expr {$y - 4.0}]
    }
    gui::add_label $text_x $y "spare, rev" {left center} $spare_colour 9
    set y [expr {$y - 4.0}]
    gui::add_label $text_x $y "others" {left center} gray 9

    # Rows are 0.27 um apart, and at 0.27 um a pixel every row edge is drawn,
    # which doubles the file. 0.28 um a pixel keeps it near 260 kB.
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/names" visible false
    save_image -resolution 0.28 \
        -area [list -1.08 -1.08 [expr {$die_right + 27.0}] [expr {$die_top + 1.08}]] \
        $::env(IMAGE_FILE)
} false

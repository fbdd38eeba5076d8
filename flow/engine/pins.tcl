# ==========================================================================
# pins.tcl : frozen pin order of the engine's south and north edges
# ==========================================================================

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Pins of one edge, west to east on every few tracks, centred on the die.
proc place_edge {ports edge tracks_apart} {
    global pin_layer pin_track_pitch pin_track_offset
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
    set track [expr {round($pin_track_pitch * $dbu)}]
    set offset [expr {round($pin_track_offset * $dbu)}]
    set pitch [expr {$tracks_apart * $track}]
    set first [expr {([$die xMin] + [$die xMax]) / 2 - ([llength $ports] - 1) * $pitch / 2}]
    set x [expr {$offset + (($first - $offset) / $track) * $track}]
    foreach port $ports {
        place_pin -pin_name $port -layer $pin_layer -force_to_die_boundary \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr x $pitch
    }
}

# ============================================================ south edge
# NoC bridge order, west to east: input stream, output stream, register
# port. Each group is contiguous and in port-list order, bits from 0 up.
# The clocks and resets stand at the two ends, outside the bridge groups.
set input_stream [concat \
    s_axis_tvalid s_axis_tready [bus_bits s_axis_tdata 128] \
    s_axis_tuser s_axis_tlast [bus_bits s_axis_tdest 2]]

set output_stream [concat \
    m_axis_tvalid m_axis_tready [bus_bits m_axis_tdata 64] \
    m_axis_tuser m_axis_tlast]

set register_port [concat \
    reg_req reg_write [bus_bits reg_addr 10] [bus_bits reg_wdata 32] \
    reg_ack [bus_bits reg_rdata 32]]

set south_pins [concat clk rst_n $input_stream $output_stream $register_port reg_clk reg_rst_n]

# ============================================================ north edge
set north_pins [concat scan_en test_mode [bus_bits scan_in 20] [bus_bits scan_out 20]]

# ============================================================= placement
set ports [lmap term [[ord::get_db_block] getBTerms] { $term getName }]
set listed [concat $south_pins $north_pins]
set unlisted [lmap name $ports { expr {$name in $listed ? [continue] : $name} }]
set unknown [lmap name $listed { expr {$name in $ports ? [continue] : $name} }]
if {[llength $unlisted] || [llength $unknown] || [llength $listed] != [llength $ports]} {
    error "pins: lists and ports differ, unlisted {$unlisted}, unknown {$unknown}"
}

place_edge $south_pins south $south_tracks
place_edge $north_pins north $north_tracks

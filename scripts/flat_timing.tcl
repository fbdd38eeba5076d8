# ==========================================================================
# flat_timing.tcl : engine and four tiles timed flat
# ==========================================================================

set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set out        $::env(FLAT_OUT)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set platform   $::env(PLATFORM_DIR)
set lib_dir    $platform/lib/NLDM
set tiles      {u_tile0 u_tile1 u_tile2 u_tile3}
set misses     {}

proc miss {text} {
    lappend ::misses $text
    puts "flat: MISS $::corner $::mode $text"
}

proc ps {value} {
    format %.1f $value
}

set_thread_count $::env(THREADS)
file mkdir $out

# ================================================================ inputs
set tile_spefs $::env(FLAT_TILE_SPEFS)
if {[llength $tile_spefs] != [llength $tiles]} {
    miss "[llength $tile_spefs] tile SPEF files for [llength $tiles] instances"
}
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_NETLIST) \
                  {*}$tile_spefs $::env(FLAT_BUDGETS) constraints/ann_engine_$mode.sdc] {
    if {![file readable $file]} {
        miss "no input $file"
    }
}
if {[llength $misses]} {
    exit 1
}

# ========================================================= tile budgets
# Only the [[timing.port]] tables of the tile's sign-off configuration are
# read, each key on one line. A line there that is not understood stops
# the run.
proc toml_value {text} {
    if {[regexp {^\[(.*)\]$} $text -> items]} {
        return [lmap item [split $items ,] {string trim [string trim $item] \"}]
    }
    string trim $text \"
}

set budgets {}
set entry {}
set inside 0
set channel [open $::env(FLAT_BUDGETS)]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[string index $line 0] eq "\["} {
        if {$inside} {
            lappend budgets $entry
        }
        set inside [expr {$line eq "\[\[timing.port\]\]"}]
        set entry {}
        continue
    }
    if {!$inside} {
        continue
    }
    if {![regexp {^(\w+)\s*=\s*([^#]*[^#\s])\s*(#.*)?$} $line -> key text]} {
        error "unread line in $::env(FLAT_BUDGETS): $line"
    }
    if {$key in {input_pct output_pct}} {
        error "budgets in percent are not read: $line"
    }
    set value [toml_value $text]
    if {$key in {input_ns output_ns}} {
        if {[llength $value] != 2 || ![string is double -strict [lindex $value 0]]
                || ![string is double -strict [lindex $value 1]]} {
            error "unread budget in $::env(FLAT_BUDGETS): $line"
        }
        set value [lmap limit $value {expr {1000.0 * $limit}}]
    }
    dict set entry $key $value
}
close $channel
if {$inside} {
    lappend budgets $entry
}

# The first entry that names the port, holds the key and serves the mode
# binds, as in sign-off. A budget is {min max} in ps.
proc port_budget {port bus key} {
    foreach entry $::budgets {
        if {![dict exists $entry $key] || ![dict exists $entry name]} {
            continue
        }
        if {[dict exists $entry modes] && $::mode ni [dict get $entry modes]} {
            continue
        }
        foreach pattern [dict get $entry name] {
            if {[string match $pattern $port] || [string match $pattern $bus]} {
                return [dict get $entry $key]
            }
        }
    }
    return {}
}

# Groups are reported link by link, in the order the budgets name them.
set group_order {}
foreach entry $budgets {
    if {[dict exists $entry name]} {
        lappend group_order {*}[dict get $entry name]
    }
}

proc group_rank {group} {
    set rank 0
    foreach pattern $::group_order {
        if {[string match $pattern $group]} {
            break
        }
        incr rank
    }
    format "%03d %s" $rank $group
}

# ============================================================= libraries
# One corner a session, because with several loaded the fast corner
# picks up slow delays.
define_corners $corner
foreach vt $::env(CELL_VTS) {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}

# The memories have a typical view only, which serves every corner.
set memories {fakeram7_256x256 fakeram_256x128 fakeram7_2048x39 fakeram7_128x64 fakeram_256x64}
foreach macro $memories {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $memories {
    read_lef $platform/lef/$macro.lef
}

# ================================================================ design
# The tile is read as its netlist, never as its abstract or timing view,
# so every path runs flat through both levels. One mode a session, because
# after a second link the router's path points were seen to lose their pins.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design -hier ann_engine

read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles spef $tile_spefs {
    read_spef -path $tile $spef
}

set ::clock_tree_built 1
read_sdc constraints/ann_engine_$mode.sdc
set_propagated_clock [all_clocks]

# The top's constraints derate only its own memories by 10%, because the
# tile is a block there. Flat, the tile's memories take the same.
set tile_memories [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $tile_memories
set_timing_derate -late 1.10 -cell_delay $tile_memories
set_timing_derate -early 1.10 -cell_check $tile_memories
set_timing_derate -late 1.10 -cell_check $tile_memories

set scene  [lindex [sta::scenes] 0]
set report [open $out/flat_${corner}_$mode.rpt w]
puts $report "flat timing of ann_engine with four ann_tile instances, corner $corner, mode $mode"
puts $report ""
puts $report "top netlist   $::env(FLAT_TOP_NETLIST)"
puts $report "top SPEF      $::env(FLAT_TOP_SPEF)"
puts $report "tile netlist  $::env(FLAT_TILE_NETLIST)"
foreach tile $tiles spef $tile_spefs {
    puts $report [format "%-13s %s" "$tile SPEF" $spef]
}
puts $report "budgets       $::env(FLAT_BUDGETS)"

# ============================================================ cell views
# Fill and tap cells have no timing view. Any other cell without one
# would drop its arcs unseen.
set masters {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    dict set masters [get_property $cell ref_name] 1
}
set unviewed {}
foreach master [dict keys $masters] {
    if {![regexp {^(FILLER|TAPCELL)} $master] && ![llength [get_lib_cells -quiet */$master]]} {
        lappend unviewed $master
    }
}
if {[llength $unviewed]} {
    miss "cells without a timing view: [lsort $unviewed]"
}

# ============================================================ parasitics
# A driver without parasitics is allowed only where its net has no load.
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers\.} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers\.} $text -> partial]} {
    error "parasitic annotation report not understood"
}
set listed [regexp -all -inline -line {^ (\S+)$} $text]
if {[llength $listed] / 2 != $unannotated + $partial} {
    error "parasitic annotation lists [expr {[llength $listed] / 2}] drivers for $unannotated and $partial"
}
set loaded {}
foreach {line name} $listed {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "unannotated driver $name not found"
    }
    set net [get_property $pin net]
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    # The report escapes brackets in names, so the pin is compared by the
    # name that the network gives it.
    set others [lsearch -all -inline -not -exact \
        [lmap other [get_pins -of_objects $net] {get_full_name $other}] [get_full_name $pin]]
    if {[llength $others] || [llength [get_ports -quiet -of_objects $net]]} {
        lappend loaded $name
    }
}
puts $report "\n== parasitics"
puts $report [format "drivers without parasitics  %6d, of them with loads %d" $unannotated [llength $loaded]]
puts $report [format "drivers partly annotated    %6d" $partial]
foreach name $loaded {
    puts $report "unannotated  $name"
}
if {[llength $loaded] || $partial} {
    miss "parasitics missing at [llength $loaded] loaded drivers and partial at $partial"
}

# ================================================================= slack
puts $report "\n== slack"
puts $report [format "%-6s %10s %12s %18s" check "worst (ps)" "TNS (ps)" "failing endpoints"]
set figures {}
foreach side {max min} check {setup hold} {
    set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
    set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    set failing {}
    foreach path_end [find_timing_paths -path_delay $side -slack_max 0 \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $path_end slack] < 0} {
            dict set failing [get_full_name [get_property $path_end endpoint]] 1
        }
    }
    puts $report [format "%-6s %10.1f %12.1f %18d" $check $worst $total [dict size $failing]]
    dict set figures $check [format "%.1f ps (%d failing)" $worst [dict size $failing]]
    if {$worst < 0} {
        miss "$check [ps $worst] ps, failing endpoints [dict size $failing]"
    }
}

# ========================================================= clock arrival
# Each register counts midway between its early and late arrival, as
# sign-off takes the mean for port budgets, so that the 5% derate shows in
# slack and not again as skew.
proc clock_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

puts $report "\n== clock arrival at register and memory clock pins, midway between early and late (ps)"
puts $report [format "%-7s %-12s %9s %9s %9s %9s" clock level sinks earliest latest mean]
set tile_mean {}
set counted 0
set memory_sinks 0
foreach clock {clk reg_clk} {
    set levels {}
    set early {}
    set late {}
    set earliest {}
    set latest {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        incr counted
        set memory [get_property [get_property $pin instance] is_memory]
        set name [get_full_name $pin]
        lassign [clock_arrival $clock $pin] early_edge late_edge
        set time [expr {($early_edge + $late_edge) / 2.0}]
        if {$earliest eq "" || $early_edge < $earliest} {
            set earliest $early_edge
        }
        if {$latest eq "" || $late_edge > $latest} {
            set latest $late_edge
        }
        set level top
        regexp {^(u_tile[0-9]+)/} $name -> level
        if {$memory} {
            append level " mem"
            if {$clock eq "clk"} {
                incr memory_sinks
            }
        }
        dict lappend levels $level $time
        if {$early eq "" || $time < [lindex $early 1]} {
            set early [list $name $time]
        }
        if {$late eq "" || $time > [lindex $late 1]} {
            set late [list $name $time]
        }
    }
    if {![dict size $levels]} {
        error "no registers on $clock"
    }
    foreach level [lsort [dict keys $levels]] {
        set times [dict get $levels $level]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $report [format "%-7s %-12s %9d %9.1f %9.1f %9.1f" $clock $level [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
        if {$clock eq "clk" && ![string match "* mem" $level]} {
            dict set tile_mean $level $mean
        }
    }
    lassign $early early_pin early_time
    lassign $late late_pin late_time
    set skew [expr {$late_time - $early_time}]
    puts $report [format "%-7s skew %.1f ps, earliest %.1f ps at %s, latest %.1f ps at %s" \
        $clock $skew $early_time $early_pin $late_time $late_pin]
    puts $report [format "%-7s earliest early %.1f ps to latest late %.1f ps, %.1f ps with the derates, not checked" \
        $clock $earliest $latest [expr {$latest - $earliest}]]
    if {$clock eq "clk"} {
        puts $report [format "%-7s skew limit %.1f ps across both levels" $clock $skew_limit]
        dict set figures skew [format "%.1f ps" $skew]
        if {$skew > $skew_limit} {
            miss "clk skew [ps $skew] ps over [ps $skew_limit] ps, $early_pin to $late_pin"
        }
    }
}
foreach tile $tiles {
    if {![dict exists $tile_mean $tile]} {
        error "no clk registers in $tile"
    }
}
set memories [llength [get_cells -hierarchical -filter "is_memory == 1" *]]
if {$memory_sinks != $memories || $memories == 0} {
    error "$memory_sinks memory clock pins counted in the clk skew, of $memories memories"
}
# Spare flops have their clock tied low and are left out by name.
set registers 0
set spare_flops 0
foreach pin [all_registers -clock_pins] {
    if {[regexp {(^|/)spare_[0-9]+_dff[01]/CLK$} [get_full_name $pin]]} {
        incr spare_flops
    } else {
        incr registers
    }
}
puts $report [format "spare flops, unclocked and not counted: %d" $spare_flops]
if {$counted != $registers} {
    error "[expr {$registers - $counted}] of $registers register clock pins not on a rising clk or reg_clk edge"
}

puts $report "\nmemory clock pins, counted in the skew above (ps)"
foreach cell [get_cells -hierarchical -filter "is_memory == 1" *] {
    lassign [clock_arrival clk [get_pins [get_full_name $cell]/clk]] early_edge late_edge
    puts $report [format "memory  %-50s %-17s %9.1f" [get_full_name $cell] [get_property $cell ref_name] \
        [expr {($early_edge + $late_edge) / 2.0}]]
}

# ===================================================== tile port budgets
# A tile pin has no timing point of its own, so an input is read at the
# tile's first cell for its latest arrival and at the driver outside for
# its earliest, and an output at its driver inside for setup and at the
# first cell outside for hold, which are the ends that make each figure
# worse. Every figure counts from the mean rising clk arrival at the
# instance's registers, as the tile's own input and output delays do, and
# an output's required time becomes an outside delay once the period and
# the check's uncertainty are taken off.
set side   [dict get {SS max FF min} $corner]
set period [get_property [get_clocks clk] period]
with_output_to_variable text \
    [list report_checks -path_delay $side -path_group clk -group_path_count 1 -digits 3]
if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty]} {
    error "no clock uncertainty on the worst clk path"
}
set uncertainty [expr {abs($uncertainty)}]

# Ports that carry no path clocked at both ends. The test controls are
# held by case analysis in every mode, and in func the scan ports are
# bounded only by set_max_delay.
set no_path [dict get {func {scan_en test_mode scan_in scan_out} shift {scan_en test_mode}} $mode]

set budget_of  {}
set bits_of    {}
set untimed_of {}
set flat_of    {}
foreach tile $tiles {
    set mean [dict get $tile_mean $tile]
    foreach pin [get_pins $tile/*] {
        set port [get_property $pin name]
        if {$port eq "clk"} {
            continue
        }
        set bus [regsub {\[[0-9]+\]$} $port ""]
        set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
        set budget [port_budget $port $bus [expr {$direction eq "in" ? "input_ns" : "output_ns"}]]
        if {![llength $budget]} {
            error "no $mode budget for tile port $port"
        }
        set key [list $bus $direction $tile]
        dict set budget_of $key [lindex $budget [expr {$side eq "max" ? 1 : 0}]]
        dict lappend bits_of $key $port

        set path_end [lindex [find_timing_paths -through $pin -path_delay $side \
                                  -group_path_count 1 -endpoint_path_count 1] 0]
        set clocked 0
        if {$path_end ne ""} {
            set clocks [lmap which {startpoint_clock endpoint_clock} {get_property $path_end $which}]
            set clocked [expr {"" ni $clocks && [lmap clock $clocks {get_name $clock}] eq {clk clk}}]
        }
        if {!$clocked} {
            if {$bus ni $no_path} {
                miss "tile port $tile/$port has no clk path at $side"
            }
            dict lappend untimed_of $key $port
            continue
        }

        # points on either side of the tile pin
        set inner ""
        set outer ""
        foreach point [get_property $path_end points] {
            set name [get_full_name [get_property $point pin]]
            set at_tile [string match $tile/* $name]
            if {$direction eq "in" && $inner eq ""} {
                if {$at_tile} {
                    set inner $point
                } else {
                    set outer $point
                }
            }
            if {$direction eq "out" && $outer eq ""} {
                if {$at_tile} {
                    set inner $point
                } elseif {$inner ne ""} {
                    set outer $point
                }
            }
        }
        if {$inner eq "" || $outer eq ""} {
            error "path through $tile/$port does not cross the tile pin"
        }
        switch $direction/$side {
            in/max  { set flat [expr {[get_property $inner arrival] - $mean}] }
            in/min  { set flat [expr {[get_property $outer arrival] - $mean}] }
            out/max { set flat [expr {$period - $uncertainty + $mean - [get_property $inner required]}] }
            out/min { set flat [expr {$mean + $uncertainty - [get_property $outer required]}] }
        }
        dict lappend flat_of $key [list $flat $port]
    }
}

puts $report "\n== tile port budgets, [dict get {max latest min earliest} $side] outside delay against the $side budget (ps)"
puts $report [format "clk period %.1f ps, %s uncertainty %.1f ps" $period \
    [dict get {max setup min hold} $side] $uncertainty]
puts $report [format "%-4s %-13s %-3s %-8s %-4s %8s %8s %8s %5s %8s  %s" \
    kind group dir instance side budget flat margin bits untimed "worst bit"]
proc by_group {a b} {
    string compare [list [group_rank [lindex $a 0]] [lrange $a 1 end]] \
                   [list [group_rank [lindex $b 0]] [lrange $b 1 end]]
}
set worst_margin ""
foreach key [lsort -command by_group [dict keys $bits_of]] {
    lassign $key bus direction tile
    set budget [dict get $budget_of $key]
    set bits [llength [dict get $bits_of $key]]
    set untimed [expr {[dict exists $untimed_of $key] ? [llength [dict get $untimed_of $key]] : 0}]
    if {![dict exists $flat_of $key]} {
        puts $report [format "%-4s %-13s %-3s %-8s %-4s %8.1f %8s %8s %5d %8d  %s" \
            port $bus $direction $tile $side $budget - - $bits $untimed -]
        continue
    }
    set ranked [lsort -real -index 0 [dict get $flat_of $key]]
    lassign [lindex $ranked [expr {$side eq "max" ? "end" : 0}]] flat worst_bit
    set margin [expr {$side eq "max" ? $budget - $flat : $flat - $budget}]
    puts $report [format "%-4s %-13s %-3s %-8s %-4s %8.1f %8.1f %8.1f %5d %8d  %s" \
        port $bus $direction $tile $side $budget $flat $margin $bits $untimed $worst_bit]
    if {$worst_margin eq "" || $margin < $worst_margin} {
        set worst_margin $margin
    }
    if {$margin < 0} {
        miss "tile port group $bus ($direction) of $tile: $side outside delay [ps $flat] ps against [ps $budget] ps"
    }
}
if {$worst_margin eq ""} {
    error "no tile port timed"
}
dict set figures margin [format "%.1f ps" $worst_margin]

# ================================================================= paths
puts $report "\n== worst setup paths"
close $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $out/flat_${corner}_$mode.rpt
set report [open $out/flat_${corner}_$mode.rpt a]
puts $report "\n== worst hold paths"
close $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $out/flat_${corner}_$mode.rpt

# =============================================================== verdict
puts [format "flat: %s %s setup %s, hold %s, clk skew %s, tile port margin %s (%s)" $corner $mode \
    [dict get $figures setup] [dict get $figures hold] [dict get $figures skew] \
    [dict get $figures margin] [dict get {max latest min earliest} $side]]
if {[llength $misses]} {
    exit 1
}
puts "flat: PASS $corner $mode"

# ==========================================================================
# views.tcl : top abstract and timing view at one corner
# ==========================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]

set corner [lindex $corners 0]
set out    $::env(VIEW_OUT)

# ============================================================ parasitics
# The final stage's extraction, which is also the hand-off SPEF. The kit's
# extraction rules hold one process corner, so it serves every corner.
read_spef $::env(ENGINE_SPEF)

# ========================================================= timing view
write_timing_model -corner $corner -library_name ann_engine_$corner ${out}_$corner.lib
puts "views: ${out}_$corner.lib"

foreach clock {clk reg_clk} {
    report_clock_latency -clock $clock -scenes $corner -include_internal_latency -digits 1 \
        > ${out}_latency_${clock}_$corner.rpt
}

# ======================================================= memory at ports
# A port whose path reaches a memory without a register between has an arc
# that rests on the memory's typical view. The delays set here serve this
# search alone, after the view is written.
set memory_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $macro_cells} {
        lappend memory_pins {*}[get_pins [$inst getName]/*]
    }
}
set data_inputs [get_ports [lsearch -all -inline -not [lmap port [all_inputs] {get_name $port}] *clk]]
set_input_delay 0.0 -clock clk $data_inputs
set_output_delay 0.0 -clock clk [all_outputs]

with_output_to_variable text [list report_checks -to $memory_pins -format short]
if {![regexp {Startpoint: } $text]} {
    error "views: no timed path ends at a memory, so the search below cannot be trusted"
}

set memory_ports {}
with_output_to_variable text [list report_checks -from $data_inputs -to $memory_pins \
    -group_path_count 1000 -format short]
foreach {line port} [regexp -all -inline {Startpoint: (\S+)} $text] {
    lappend memory_ports $port
}
with_output_to_variable text [list report_checks -from $memory_pins -to [all_outputs] \
    -group_path_count 1000 -format short]
foreach {line port} [regexp -all -inline {Endpoint: (\S+)} $text] {
    lappend memory_ports $port
}
set memory_ports [lsort -unique $memory_ports]
set port_count [expr {[llength [all_inputs]] + [llength [all_outputs]]}]
puts [string trim [format "views: %s %d of %d ports reach a memory without a register %s" $corner \
    [llength $memory_ports] $port_count [join $memory_ports]]]

# =============================================================== abstract
# The slow session writes the abstract, since it does not depend on the
# corner.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers ${out}.lef
    puts "views: ${out}.lef"
}

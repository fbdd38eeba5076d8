# ==========================================================================
# scan_netlist.tcl : Verilog netlist of a placed DEF
# ==========================================================================

foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
}
foreach lib $::env(SCAN_LIBS) {
    read_liberty $lib
}
read_def $::env(SCAN_DEF)

# ============================================================ scan flops
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
if {$flops == 0} {
    error "scan_netlist: no scan flops in $::env(SCAN_DEF)"
}
puts "scan_netlist: $flops scan flops"

write_verilog $::env(SCAN_NETLIST)

# ==========================================================================
# synth.tcl : synthesis of one level to ASAP7 gates
# ==========================================================================

# ------------------------------------------------------------- settings
set top        $env(SYNTH_TOP)
set out_dir    $env(SYNTH_OUT)
set threads    $env(THREADS)

set_thread_count $threads

# ------------------------------------------------------------ libraries
# Cell libraries first, because the first file sets the time unit (ps).
# The memories' views are in ns and pF and come last.
foreach lib $env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}

# DFFHQx4 has no scan twin, and scan flops are swapped in by the layout flow.
set_dont_use $env(SYNTH_DONT_USE)

# -------------------------------------------------------------- sources
read_rtl -top $top {*}$env(SYNTH_FILES)

# ------------------------------------------------------------ registers
# Registers keep their names and polarity, so that the RTL check and the
# equivalence check can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------- constraints
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# ------------------------------------------------------------ synthesis
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

# -------------------------------------------------------------- reports
report_results               > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage            > $out_dir/cell_usage.rpt
report_design_area           > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
report_self_check            > $out_dir/self_check.rpt

write_netlist $out_dir/$top.v

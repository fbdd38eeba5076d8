# ==========================================================================
# ann_engine_common.sdc : engine constraints shared by every mode
# ==========================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 cells.
# The mode file sets core_period, register_period, scan_value, hold_case,
# functional, stream_max, register_max and, outside the functional mode,
# test_max.

# ================================================================= clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# =================================================================== mode
if {$hold_case} {
    # Scan enable and test mode are constant in each mode, so only that mode's
    # paths (functional D inputs or scan chains) are timed.
    set_case_analysis $scan_value [get_ports {scan_en test_mode}]
}

# ================================================================ derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The memories have a typical view only, so they take 10% in place of 5%.
# Their setup and hold checks both grow, since a smaller hold check would
# be optimistic.
set memory_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells
set_timing_derate -early 1.10 -cell_check $memory_cells
set_timing_derate -late 1.10 -cell_check $memory_cells

# ======================================================= drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ========================================================= core clock ports
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set stream_inputs  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tdest[*] m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}]
set reset_inputs   [get_ports rst_n]
set test_inputs    [get_ports {scan_in[*]}]
set test_outputs   [get_ports {scan_out[*]}]

# streams to and from the NoC bridge
set_input_delay  {*}$core_outside -max $stream_max $stream_inputs
set_input_delay  {*}$core_outside -min 0.0         $stream_inputs
set_output_delay {*}$core_outside -max $stream_max $stream_outputs
set_output_delay {*}$core_outside -min 0.0         $stream_outputs

# The core reset enters a two-flop synchronizer in every mode, so it is
# bounded like a crossing, to 740.7 ps from the port, and has no hold check.
set_max_delay 740.7 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

if {$functional} {
    # The scan ports carry nothing while scan_en is 0 and are sampled only in
    # shift. Here they keep the bound that shift leaves inside the engine
    # (10 ns less 3 ns outside), and no hold check.
    set_max_delay 7000.0 -ignore_clock_latency -from $test_inputs
    set_false_path -hold -from $test_inputs
    set_max_delay 7000.0 -ignore_clock_latency -to $test_outputs
    set_false_path -hold -to $test_outputs
} else {
    # scan chains, from and to the test controller; chain 19 holds the
    # reg_clk flops and is timed on reg_clk
    set core_chains {}
    for {set chain 0} {$chain < 19} {incr chain} {
        lappend core_chains $chain
    }
    set core_test_inputs  [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
    set core_test_outputs [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
    set_input_delay  {*}$core_outside -max $test_max  $core_test_inputs
    set_input_delay  {*}$core_outside -min 0.0        $core_test_inputs
    set_output_delay {*}$core_outside -max $test_max  $core_test_outputs
    set_output_delay {*}$core_outside -min 0.0        $core_test_outputs

    set register_chain_outside [at_mean_arrival reg_clk]
    set_input_delay  {*}$register_chain_outside -max $test_max [get_ports {scan_in[19]}]
    set_input_delay  {*}$register_chain_outside -min 0.0       [get_ports {scan_in[19]}]
    set_output_delay {*}$register_chain_outside -max $test_max [get_ports {scan_out[19]}]
    set_output_delay {*}$register_chain_outside -min 0.0       [get_ports {scan_out[19]}]
}

# =================================================== register clock ports
set register_outside [at_mean_arrival reg_clk]

set register_inputs  [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$register_outside -max $register_max $register_inputs
set_input_delay  {*}$register_outside -min 0.0           $register_inputs
set_output_delay {*}$register_outside -max $register_max $register_outputs
set_output_delay {*}$register_outside -min 0.0           $register_outputs

# ============================================================== crossings
# clk and reg_clk are asynchronous. Every crossing runs from a flop into a
# two-flop synchronizer, or from a request field that is held stable while
# its toggle is synchronized. The setup check is replaced by a bound of
# 740.7 ps, the functional core period, on the logic and wire between the
# two flops.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# Hold between asynchronous clocks has no meaning, for the reason above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

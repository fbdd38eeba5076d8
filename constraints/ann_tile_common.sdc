# ==========================================================================
# ann_tile_common.sdc : tile constraints shared by every mode
# ==========================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 cells.
# The mode file sets clock_period, scan_value, port_max and hold_test_inputs.

# ================================================================== clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 20.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# =================================================================== mode
if {$hold_test_inputs} {
    # Scan enable and test mode are constant in each mode, so only that mode's
    # paths (functional D inputs or scan chains) are timed.
    set_case_analysis $scan_value [get_ports {scan_en test_mode}]
}

# ================================================================ derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The memories have a typical view only, so they take 10% in place of 5%.
# Their setup checks grow by the late derate, and their hold checks are
# left whole, since an early derate below 1 would shrink them.
set memory_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_check $memory_cells

# ======================================================= drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# =========================================================== port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The plan's first minimums (-75 and -120 ps) leave no buffering that meets
# setup at SS and hold at FF inside the tile, because a cell is about 2.6
# times slower at SS. The top pads the rest of the hold on its own side.
set input_min  -40.0
set output_min -40.0

set job_inputs    [get_ports {job_valid job_leaf[*] job_count[*]}]
set query_inputs  [get_ports {query_valid query_data[*]}]
set fetch_inputs  [get_ports fetch_ready]
set leaf_inputs   [get_ports {leaf_valid leaf_data[*]}]
set result_inputs [get_ports result_ready]
set other_inputs  [get_ports {rst_n scan_en test_mode scan_in[*]}]

set job_outputs    [get_ports job_ready]
set query_outputs  [get_ports query_ready]
set fetch_outputs  [get_ports {fetch_valid fetch_leaf[*]}]
set leaf_outputs   [get_ports leaf_ready]
set result_outputs [get_ports {result_valid result_data[*]}]
set other_outputs  [get_ports {scan_out[*]}]

# job link
set_input_delay  {*}$outside -max $port_max   $job_inputs
set_input_delay  {*}$outside -min $input_min  $job_inputs
set_output_delay {*}$outside -max $port_max   $job_outputs
set_output_delay {*}$outside -min $output_min $job_outputs

# query link
set_input_delay  {*}$outside -max $port_max   $query_inputs
set_input_delay  {*}$outside -min $input_min  $query_inputs
set_output_delay {*}$outside -max $port_max   $query_outputs
set_output_delay {*}$outside -min $output_min $query_outputs

# fetch link
set_input_delay  {*}$outside -max $port_max   $fetch_inputs
set_input_delay  {*}$outside -min $input_min  $fetch_inputs
set_output_delay {*}$outside -max $port_max   $fetch_outputs
set_output_delay {*}$outside -min $output_min $fetch_outputs

# leaf link
set_input_delay  {*}$outside -max $port_max   $leaf_inputs
set_input_delay  {*}$outside -min $input_min  $leaf_inputs
set_output_delay {*}$outside -max $port_max   $leaf_outputs
set_output_delay {*}$outside -min $output_min $leaf_outputs

# result link
set_input_delay  {*}$outside -max $port_max   $result_inputs
set_input_delay  {*}$outside -min $input_min  $result_inputs
set_output_delay {*}$outside -max $port_max   $result_outputs
set_output_delay {*}$outside -min $output_min $result_outputs

# reset and test
set_input_delay  {*}$outside -max $port_max   $other_inputs
set_input_delay  {*}$outside -min $input_min  $other_inputs
set_output_delay {*}$outside -max $port_max   $other_outputs
set_output_delay {*}$outside -min $output_min $other_outputs

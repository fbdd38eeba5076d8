# ==========================================================================
# settings.tcl : tile layout settings by stage
# ==========================================================================

# =============================================================== libraries
set macro_cells       {fakeram7_128x64 fakeram_256x64}

# =============================================================== floorplan
# The outline was sized at 62% of the first frozen RTL's cells (scan flops
# counted at their scan twins' size) and the macros, in the plan's aspect
# ratio of 205 by 80 um, and is frozen with the top's pin order. Later
# cells, the clock gates among them, fill it further.
set die_width         72.036
set die_height        184.680
set site_name         asap7sc7p5t
set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25.0
set macro_halo        2.0

# Macros stand on the west edge from north to south in this order, the
# query queue beside the query port and the leaf buffers below it.
set macro_order       {fakeram_256x64 fakeram7_128x64}
set macro_orient      MY

# Ports stand in the middle of the east edge, north to south, eight M4
# tracks apart and forty between groups.
set pin_layer         M4
set pin_pitch         0.384
set pin_group_gap     1.92
set pin_groups {
    {job_valid job_ready job_leaf job_count}
    {query_valid query_ready query_data}
    {fetch_valid fetch_ready fetch_leaf}
    {clk rst_n}
    {leaf_valid leaf_ready leaf_data}
    {result_valid result_ready result_data}
    {scan_en test_mode scan_in scan_out}
}

set signal_layers     M2-M6
set clock_layers      M4-M6

# ==================================================================== scan
set scan_chains       4
set scan_strip        5.4

# ============================================================== power grid
# The M5 offset keeps every strap pair clear of the memories' east edge
# (16.72 um), where a strap lying half over a macro got no via to its pins.
set rail_width        0.018
set rail_pitch        0.54
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          5.4
set m5_offset         1.164
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.4
set m6_offset         0.513

# ================================================================== spares
# A diamond lattice of this pitch leaves no point more than one pitch from
# a cluster. The stage covers every cell within the tighter figure, so
# that later buffers and moves stay inside the 20 um limit.
set spare_vt          R
set spare_pitch       14.0
set spare_cover       16.0
set spare_limit       20.0

# =============================================================== placement
set density_margin    0.10
set setup_margin      0.0

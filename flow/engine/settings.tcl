# ==========================================================================
# settings.tcl : top layout settings by stage
# ==========================================================================

# =============================================================== libraries
set cell_vts          {LVT RVT}
set macro_cells      {fakeram7_256x256 fakeram_256x128 fakeram7_2048x39}
set tile_cell         ann_tile

# =============================================================== floorplan
set site_name         asap7sc7p5t
set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25.0

# Widths across the die, west to east. The crossbar channel takes what the
# spine leaves between the two map columns.
set channel           5.0
set spine_width       195.0
set strip_width       15.0
set strip_links       {job query fetch leaf result}
set strip_margin      5.0
set strip_logic_levels 6
set column_gap        2.0

# Gaps along the columns, north to south. The macro placer moves a tile by
# up to half an M4 pitch to put its pins on tracks, so the tile gap stays
# clear of the 10 um channel limit.
set tile_gap          9.6
set macro_gap         1.08
set macro_halo        2.0
# Shortest row part that the pin band cut leaves, in sites: room for the
# end caps and a few cells.
set least_row_sites   20

set signal_layers     M2-M7
set clock_layers      M4-M7

# ================================================================== pins
set pin_layer         M5
set pin_track_pitch   0.048
set pin_track_offset  0.012
set south_tracks      3
set north_tracks      6

# ============================================================== power grid
set rail_width        0.018
set rail_pitch        0.54
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          5.4
set m5_offset         0.3
set mesh_width        1.6
set mesh_spacing      3.8
set mesh_pitch        10.8
set mesh_offset       2.0
set upper_cut_pitch   {0.12 0.12}
set stack_rows        5
set tile_cut_pitch    {0.34 0.12}

# ================================================================== spares
# A diamond lattice of this pitch leaves no point more than one pitch from
# a cluster. The stage covers every cell within the tighter figure, so
# that later buffers and moves stay inside the 20 um limit.
set spare_vt          R
set spare_pitch       14.0
set spare_cover       16.0
set spare_limit       20.0

# ID bits 7:0 as the revision pairs must read in this release
set revision_field    0x01

# =============================================================== placement
set place_density     0.72

# ==================================================================== scan
# Chains 16 to 18 take the clk flops and chain 19 the reg_clk flops, so no
# chain mixes clocks.
set scan_clk_chains   {16 17 18}
set scan_reg_chains   {19}
set scan_strip        5.4

# ============================================================= clock tree
# A memory may run this far ahead of the earliest leaf that clocks
# registers (ps).
set memory_lead       20.0

# Failing paths whose launch register may be clocked ahead of its leaf,
# the setup slack its own input must keep, and how far it may lead the
# leaf (ps).
set skew_paths        10
set skew_input_slack  50.0
set skew_lead         40.0
set skew_buffer       BUFx2_ASAP7_75t_L

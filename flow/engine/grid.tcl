# ==========================================================================
# grid.tcl : top power grid, M1 rails to the M8 and M9 mesh
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

# ============================================================ supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================== core grid
# Rails on M1 and M2, M5 straps to lift them, and the mesh on M8 and M9,
# whose straps are the engine's supply pins. M6 and M7 carry no supply, so
# the routes between spine and tiles keep both layers whole.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Vias above M5 get a wider cut pitch than the grid builder's own, which
# breaks the kit's via spacing from V6 up. The stack from M5 to M8 leaves
# pads on M6 and M7 across their direction, which the kit allows up to
# 640 nm, so each stack has at most five rows of cuts. With one row per
# cut across the M8 strap, the V6 and V7 arrays were 13 and 14 rows long,
# and the last V7 cut lacked its enclosure.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $upper_cut_pitch -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

# ============================================================ macro grids
# The memories' supply pins are M4 bars across the macro, which the core
# grid's M5 straps cross.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_cells \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# The tile's supply pins are M6 straps, reached from the M9 mesh by stacked
# vias. V6 needs the wider pitch across the strap, and one column of cuts
# keeps the M7 pad within its 640 nm across M7's direction.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_cell
add_pdn_connect -grid tiles -layers {M6 M9} -cut_pitch $tile_cut_pitch -max_columns 1

pdngen

save_stage

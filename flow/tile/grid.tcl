# ==========================================================================
# grid.tcl : tile power grid, M1 rails to M6 straps and pins
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

# ======================================================== supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================= core grid
# The M6 straps are the tile's supply pins, where the top's grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================ macro grid
# The memories' supply pins are M4 bars across the macro, which the core
# grid's M5 straps cross.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_cells \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage

# ==========================================================================
# repair_hook.tcl : laypnr's own repair settings for the layout stages
# ==========================================================================

# Price of area against slack in repair_timing, above the default, where
# the floorplan leaves free rows.
set_opt_config -area_per_period 20

# ==========================================================================
# ann_tile_views.sdc : tile constraints for its timing views
# ==========================================================================

# Times in ps, as in the other tile constraints. The views carry the
# tile's own arcs only: the top adds drivers, loads, derates and
# uncertainty to every instance of it. A driving cell here would be
# counted into every arc of the view, so none is set.

# ================================================================== clock
create_clock -name clk -period 740.7 [get_ports clk]

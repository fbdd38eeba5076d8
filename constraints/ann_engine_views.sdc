# ==========================================================================
# ann_engine_views.sdc : engine constraints for its timing views
# ==========================================================================

# Times in ps, as in the other engine constraints. The views carry the
# engine's own arcs only: the chip adds drivers, loads, derates and
# uncertainty to it. A driving cell here would be counted into every arc
# of the view, so none is set.

# ================================================================= clocks
create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name reg_clk -period 5000.0 [get_ports reg_clk]

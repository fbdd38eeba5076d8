# ==========================================================================
# routed_repair_hook.tcl : laypnr's repair rounds on a routed database
# ==========================================================================

# The stage sets the margins and the extraction options. Six rounds and
# the tool's extra rounds for near misses, each routed and extracted. On
# one build three rounds took setup at SS from -34.8 to -2.1 ps, and each
# round still gained.
# Rounds skip repair_design. On the top it buffered 1,900 nets against
# the tool's own edge rule for nets into blocks, whose new routes went
# round and cost 430 ps of setup, while the sign-off command's slew and
# capacitance checks had passed on the same layout without them.
# A round that gains less than the tool's own share ends the rounds
# (RCX-0970). -all_gains keeps every gain. On the first top with the
# spares the rounds ended at -3.6 ps with and without it, and the top of
# release 1.2 was built with it.
repair_routed_timing \
    -rounds 6 \
    -more_rounds \
    -all_gains \
    -skip_design \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -extract_args $extract_args \
    -route_args {-droute_end_iter 64}

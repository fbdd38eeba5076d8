# ==========================================================================
# scan_cells.tcl : kit flops and their scan twins
# ==========================================================================

# Both have QN only, so a swap keeps the flop's polarity.
set scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

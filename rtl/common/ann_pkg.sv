// ==========================================================================
// ann_pkg.sv : engine-wide sizes
// ==========================================================================

package ann_pkg;

    // sizing parameter, set from the first synthesis
    localparam int QUERY_SLOTS = 16;

    localparam int TILES = 4;

endpackage

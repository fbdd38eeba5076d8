// ==========================================================================
// revision_bit.sv : one metal-programmable bit of the revision field
// ==========================================================================

// A tie-high and a tie-low cell stand side by side, and the bit's net is
// on one of them. A revision in metal moves that one connection to the
// other cell, so both cells stay in every netlist and layout.
module revision_bit #(
    parameter bit VALUE = 1'b0
) (
    output logic value
);

    logic high;
    logic low;

    // Kept as cells, so that synthesis folds no constant through them.
    (* dont_touch = "true" *)
    TIEHIx1_ASAP7_75t_R u_high (.H (high));

    (* dont_touch = "true" *)
    TIELOx1_ASAP7_75t_R u_low  (.L (low));

    assign value = VALUE ? high : low;

endmodule

// ==========================================================================
// check_arm.sv : holds assertions off until a reset has acted
// ==========================================================================

// From a random start the synchronized reset can read low before any reset
// has reached the logic, and its first edges can show state that no reset
// has cleared. The assertions therefore wait for 16 edges in a row with the
// reset high. The shortest legal reset, 64 edges, less the 9 edges of the
// tile's row in the Reset lengths table, leaves the tile's logic at least 55
// of them.
// Only assertions read the flag, so synthesis removes it.
module check_arm (
    input  logic clk,
    input  logic rst,
    output logic armed
);

    logic [4:0] reset_edges = 5'd0;

    always_ff @(posedge clk) begin
        if (reset_edges != 5'd16) begin
            if (rst === 1'b1) begin
                reset_edges <= reset_edges + 5'd1;
            end else begin
                reset_edges <= 5'd0;
            end
        end
    end

    assign armed = reset_edges == 5'd16;

endmodule

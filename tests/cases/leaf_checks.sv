// ==========================================================================
// leaf_checks.sv : leaf buffer 0 enable properties
// ==========================================================================

module leaf_checks #(
    parameter bit PRESENT_ONLY = 1'b1
) (
    input  logic clk,
    input  logic rst,
    input  logic point_present,
    input  logic point_buffer,
    input  logic enable,
    input  logic write
);

    logic       started = 1'b0;
    logic [1:0] settled = 2'b00;
    logic [1:0] enable_stage;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        settled <= {settled[0], started};
        enable_stage <= {enable_stage[0], enable};
    end

    // environment
    always_comb begin
        if (!started) begin
            assume (rst);
        end
    end

    // mutant properties
    // A cycle with the enable low never writes, and every point that the
    // slots take from buffer 0 was read with the enable high two cycles
    // earlier. A point read in a gap is not taken.
    always_comb begin
        if (started) begin
            idle_no_write : assert (enable || !write);
        end
        if (settled[1] && (point_present || !PRESENT_ONLY) && point_buffer == 1'b0) begin
            taken_read_enabled : assert (enable_stage[1]);
        end
    end

endmodule

// ==========================================================================
// chain_checks.sv : slot chain against a copy with other gap points
// ==========================================================================

module chain_checks #(
    parameter bit VALID_EQUAL = 1'b1
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               point_present,
    input  logic [61:0]        point_a,
    input  logic [61:0]        point_b,
    input  logic [15:0][245:0] state_a,
    input  logic [15:0][245:0] state_b,
    input  logic [15:0]        valid_a,
    input  logic [15:0][60:0]  word_a,
    input  logic [15:0][60:0]  word_b,
    input  logic [15:0]        distance_valid_a,
    input  logic [15:0][38:0]  candidate_a,
    input  logic [15:0][38:0]  candidate_b
);

    logic        started = 1'b0;
    logic [15:0] word_kept;
    logic [15:0] candidate_kept;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            word_kept[k] = !valid_a[k] || word_a[k] == word_b[k];
            candidate_kept[k] = !distance_valid_a[k] || candidate_a[k] == candidate_b[k];
        end
    end

    // environment
    // Both copies start alike and see the same points while a point is
    // present. In a gap their points are free.
    always_comb begin
        if (VALID_EQUAL && point_present) begin
            assume (point_a == point_b);
        end
        if (!started) begin
            assume (rst);
            assume (state_a == state_b);
            assume (&word_kept);
        end
    end

    // The distance pipelines are cut, so each slot's distance and ID are
    // free in both copies. They are assumed equal for a valid point, since
    // that pipeline holds no reset, enable or feedback on its data.
    always_comb begin
        assume (&candidate_kept);
    end

    // mutant properties
    always_comb begin
        if (started) begin
            state_equal : assert (state_a == state_b);
            word_equal : assert (&word_kept);
        end
    end

endmodule

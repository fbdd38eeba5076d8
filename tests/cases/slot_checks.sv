// ==========================================================================
// slot_checks.sv : last slot query load properties
// ==========================================================================

module slot_checks #(
    parameter bit LEGAL_COUNTS = 1'b1
) (
    input  logic            clk,
    input  logic            rst,
    input  logic [1:0]      job_waiting,
    input  logic [1:0][8:0] buffer_count,
    input  logic            distance_first,
    input  logic            query_active
);

    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // environment
    // A waiting job holds the count of a taken job, 1 to 256 queries.
    always_comb begin
        if (!started) begin
            assume (rst);
        end
        for (int b = 0; b < 2; b++) begin
            if (LEGAL_COUNTS && job_waiting[b]) begin
                assume (buffer_count[b] >= 9'd1 && buffer_count[b] <= 9'd256);
            end
        end
    end

    // mutant property
    // The last slot reads its query flag only as the first distance of a
    // pass leaves its pipeline, and the flag must then be set.
    always_comb begin
        if (started && distance_first) begin
            last_slot_active : assert (query_active);
        end
    end

endmodule

// ==========================================================================
// intake_checks.sv : job admission properties of the tile
// ==========================================================================

module intake_checks #(
    parameter bit LEGAL_COUNTS = 1'b1
) (
    input  logic       clk,
    input  logic       rst,
    input  logic       job_valid,
    input  logic [8:0] job_count,
    input  logic       entry_read,
    input  logic       entry_ready,
    input  logic       job_ready,
    input  logic       held,
    input  logic       take,
    input  logic       busy_allocated,
    input  logic [8:0] queue_room,
    input  logic [8:0] used,
    input  logic [8:0] filled,
    input  logic [8:0] expected
);

    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // environment
    // The first cycle is in reset, and the reset may return at any time.
    // The pass control reads the queue only when an entry is ready.
    always_comb begin
        if (!started) begin
            assume (rst);
        end
        assume (!entry_read || entry_ready);
        if (LEGAL_COUNTS && job_valid) begin
            assume (job_count >= 9'd1 && job_count <= 9'd256);
        end
    end

    // mutant properties
    // A held job always sees a room of 256, so bit 1 of the room is never
    // read as one, and it is always taken in its first cycle.
    always_comb begin
        if (started) begin
            held_room_full : assert (!held || queue_room == 9'd256);
            held_taken : assert (!held || take);
        end
    end

    // induction helpers
    always_comb begin
        if (started) begin
            ready_idle : assert (!job_ready || (!held && !busy_allocated && queue_room == 9'd256));
            held_free : assert (!held || !busy_allocated);
            queue_sum : assert (used == filled + expected);
            queue_bound : assert (used <= 9'd256 && filled <= used && expected <= used);
        end
    end

endmodule

// ==========================================================================
// result_out.sv : result drain and result link
// ==========================================================================

module result_out #(
    parameter int QUERY_SLOTS = ann_pkg::QUERY_SLOTS
) (
    input  logic        clk,
    input  logic        rst,

    // hold chain
    input  logic        capture_last,
    input  logic [52:0] hold_last,
    output logic        hold_shift,
    output logic        drain_done,

    // result link
    output logic        result_valid,
    input  logic        result_ready,
    output logic [51:0] result_data
);

    localparam logic [4:0] SLOTS = 5'(QUERY_SLOTS);

    logic [4:0]  drain_left;
    logic        push;
    logic        skid_valid;
    logic [51:0] skid_data;
    logic        output_load;

    // drain
    // Every slot is shifted past the end, and only those that held a query
    // of the pass leave as results.
    assign hold_shift = (drain_left != 5'd0) & (~hold_last[52] | ~skid_valid);
    assign push = hold_shift & hold_last[52];

    always_ff @(posedge clk) begin
        if (rst) begin
            drain_left <= 5'd0;
            drain_done <= 1'b0;
        end else begin
            if (capture_last) begin
                drain_left <= SLOTS;
            end else if (hold_shift) begin
                drain_left <= drain_left - 5'd1;
            end
            drain_done <= hold_shift & (drain_left == 5'd1);
        end
    end

    // result link register slice
    assign output_load = result_ready | ~result_valid;

    always_ff @(posedge clk) begin
        if (output_load) begin
            result_data <= skid_valid ? skid_data : hold_last[51:0];
        end
        if (push & ~output_load) begin
            skid_data <= hold_last[51:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (output_load) begin
            result_valid <= skid_valid | push;
            skid_valid <= 1'b0;
        end else if (push) begin
            skid_valid <= 1'b1;
        end
    end

    // checks
    logic checks_armed;

    check_arm u_check_arm (
        .clk   (clk),
        .rst   (rst),
        .armed (checks_armed)
    );

    assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) capture_last |-> drain_left == 5'd0);
    assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) result_valid & ~result_ready |=> result_valid & $stable(result_data));

endmodule

// ==========================================================================
// reg_slice.sv : two-entry register slice, valid and ready registered
// ==========================================================================

module reg_slice #(
    parameter int WIDTH      = 8,
    parameter bit CLEAR_DATA = 1'b0
) (
    input  logic             clk,
    input  logic             rst,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             take_in;
    logic             out_free;
    logic             skid_valid_next;

    assign take_in = in_valid && in_ready;
    assign out_free = !out_valid || out_ready;

    always_comb begin
        skid_valid_next = skid_valid;
        if (out_free) begin
            skid_valid_next = skid_valid && take_in;
        end else if (take_in) begin
            skid_valid_next = 1'b1;
        end
    end

    // handshake state
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            if (out_free) begin
                out_valid <= skid_valid || take_in;
            end
            skid_valid <= skid_valid_next;
            in_ready <= !skid_valid_next;
        end
    end

    // data
    always_ff @(posedge clk) begin
        if (CLEAR_DATA && rst) begin
            out_data <= '0;
        end else if (out_free) begin
            if (skid_valid) begin
                out_data <= skid_data;
            end else if (take_in) begin
                out_data <= in_data;
            end
        end
        if (take_in && !out_free) begin
            skid_data <= in_data;
        end
    end

endmodule

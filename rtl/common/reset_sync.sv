// ==========================================================================
// reset_sync.sv : reset synchronizer, synchronous assert and release
// ==========================================================================

// Assertion is synchronized as well as release, so that port handshakes
// held low by the reset change only at a clock edge.
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst
);

    logic rst_n_sync;

    sync_2ff #(.WIDTH(1)) u_sync (
        .clk      (clk),
        .async_in (rst_n_in),
        .sync_out (rst_n_sync)
    );

    always_ff @(posedge clk) begin
        rst <= ~rst_n_sync;
    end

endmodule

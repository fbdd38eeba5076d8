// ==========================================================================
// sram_query_queue.sv : query queue, registered read data
// ==========================================================================

module sram_query_queue (
    input  logic          clk,
    input  logic          en,
    input  logic          write,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    logic [63:0] macro_rdata;

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (en),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (macro_rdata)
    );

    // output register beside the macro
    always_ff @(posedge clk) begin
        rdata <= macro_rdata;
    end

endmodule

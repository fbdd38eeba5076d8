// ==========================================================================
// sram_leaf_buffer.sv : leaf buffer, registered read data
// ==========================================================================

module sram_leaf_buffer (
    input  logic          clk,
    input  logic          en,
    input  logic          write,
    input  logic [6:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    logic [63:0] macro_rdata;

    fakeram7_128x64 u_macro (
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

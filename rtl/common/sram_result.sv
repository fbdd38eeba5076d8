// ==========================================================================
// sram_result.sv : result memory, registered read data
// ==========================================================================

module sram_result (
    input  logic          clk,
    input  logic          en,
    input  logic          write,
    input  logic [10:0]  addr,
    input  logic [38:0] wdata,
    output logic [38:0] rdata
);

    logic [38:0] macro_rdata;

    fakeram7_2048x39 u_macro (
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

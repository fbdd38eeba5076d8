// ==========================================================================
// sram_map_bank.sv : map bank, registered read data
// ==========================================================================

module sram_map_bank (
    input  logic          clk,
    input  logic          en,
    input  logic          write,
    input  logic [7:0]  addr,
    input  logic [255:0] wdata,
    output logic [255:0] rdata
);

    logic [255:0] macro_rdata;

    fakeram7_256x256 u_macro (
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

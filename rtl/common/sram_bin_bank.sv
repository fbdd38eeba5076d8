// ==========================================================================
// sram_bin_bank.sv : bin bank, registered read data
// ==========================================================================

module sram_bin_bank (
    input  logic          clk,
    input  logic          en,
    input  logic          write,
    input  logic [7:0]  addr,
    input  logic [127:0] wdata,
    output logic [127:0] rdata
);

    logic [127:0] macro_rdata;

    fakeram_256x128 u_macro (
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

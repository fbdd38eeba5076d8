// ==========================================================================
// reg_port.sv : register port across reg_clk and clk
// ==========================================================================

module reg_port (
    input  logic        clk,
    input  logic        rst,
    input  logic        reg_clk,
    input  logic        reg_rst_n,

    // register port
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [9:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // register access on clk
    output logic        csr_write_en,
    output logic [9:0]  csr_addr,
    output logic [31:0] csr_wdata,
    input  logic [31:0] csr_rdata
);

    logic        request_toggle;
    logic        host_in_reset;
    logic        hold_write;
    logic [9:0]  hold_addr;
    logic [31:0] hold_wdata;
    logic        done_toggle;
    logic [31:0] read_held;
    logic        core_in_reset;

    reg_port_host u_host (
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .request_toggle (request_toggle),
        .host_in_reset  (host_in_reset),
        .hold_write     (hold_write),
        .hold_addr      (hold_addr),
        .hold_wdata     (hold_wdata),
        .done_toggle    (done_toggle),
        .read_held      (read_held),
        .core_in_reset  (core_in_reset)
    );

    reg_port_core u_core (
        .clk            (clk),
        .rst            (rst),
        .request_toggle (request_toggle),
        .host_in_reset  (host_in_reset),
        .hold_write     (hold_write),
        .hold_addr      (hold_addr),
        .hold_wdata     (hold_wdata),
        .done_toggle    (done_toggle),
        .read_held      (read_held),
        .core_in_reset  (core_in_reset),
        .csr_write_en   (csr_write_en),
        .csr_addr       (csr_addr),
        .csr_wdata      (csr_wdata),
        .csr_rdata      (csr_rdata)
    );

endmodule

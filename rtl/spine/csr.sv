// ==========================================================================
// csr.sv : register map, status and event counters
// ==========================================================================

module csr #(
    parameter int QUERY_SLOTS = ann_pkg::QUERY_SLOTS
) (
    input  logic        clk,
    input  logic        rst,
    input  logic [7:0]  revision,

    // access from the register port
    input  logic        write_en,
    input  logic [9:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,

    // status
    input  logic        map_valid,
    input  logic        init_done,
    input  logic        map_loading,
    input  logic        binning,
    input  logic        searching,
    input  logic        draining,

    // events
    input  logic        ev_batch_in,
    input  logic        ev_batch_out,
    input  logic [1:0]  ev_queries_in,
    input  logic        ev_job,
    input  logic        ev_round,
    input  logic        ev_drop,

    // tree read-back
    output logic [5:0]  node_sel,
    input  logic [17:0] node_data
);

    // addresses
    localparam logic [9:0] ADDR_ID          = 10'h000;
    localparam logic [9:0] ADDR_STATUS      = 10'h001;
    localparam logic [9:0] ADDR_CONFIG      = 10'h002;
    localparam logic [9:0] ADDR_SCRATCH     = 10'h003;
    localparam logic [9:0] ADDR_CLEAR       = 10'h004;
    localparam logic [9:0] ADDR_BATCHES_IN  = 10'h008;
    localparam logic [9:0] ADDR_BATCHES_OUT = 10'h009;
    localparam logic [9:0] ADDR_QUERIES_IN  = 10'h00a;
    localparam logic [9:0] ADDR_JOBS        = 10'h00b;
    localparam logic [9:0] ADDR_ROUNDS      = 10'h00c;
    localparam logic [9:0] ADDR_DROPPED     = 10'h00d;

    // bits 7:0 come from the revision pairs at the top
    localparam logic [23:0] ENGINE_ID = 24'h414e_4e;

    logic [31:0] scratch;
    logic [31:0] batches_in;
    logic [31:0] batches_out;
    logic [31:0] queries_in;
    logic [31:0] jobs;
    logic [31:0] rounds;
    logic [31:0] dropped;
    logic [17:0] node_held;
    logic        clear;

    // writable registers
    assign clear = write_en && addr == ADDR_CLEAR && wdata[0];

    always_ff @(posedge clk) begin
        if (rst) begin
            scratch <= '0;
        end else if (write_en && addr == ADDR_SCRATCH) begin
            scratch <= wdata;
        end
    end

    // events registered beside the counters
    logic       batch_in_seen;
    logic       batch_out_seen;
    logic [1:0] queries_in_seen;
    logic       job_seen;
    logic       round_seen;
    logic       drop_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            batch_in_seen <= 1'b0;
            batch_out_seen <= 1'b0;
            queries_in_seen <= 2'd0;
            job_seen <= 1'b0;
            round_seen <= 1'b0;
            drop_seen <= 1'b0;
        end else begin
            batch_in_seen <= ev_batch_in;
            batch_out_seen <= ev_batch_out;
            queries_in_seen <= ev_queries_in;
            job_seen <= ev_job;
            round_seen <= ev_round;
            drop_seen <= ev_drop;
        end
    end

    // counters
    always_ff @(posedge clk) begin
        if (rst || clear) begin
            batches_in <= '0;
            batches_out <= '0;
            queries_in <= '0;
            jobs <= '0;
            rounds <= '0;
            dropped <= '0;
        end else begin
            batches_in <= batches_in + 32'(batch_in_seen);
            batches_out <= batches_out + 32'(batch_out_seen);
            queries_in <= queries_in + 32'(queries_in_seen);
            jobs <= jobs + 32'(job_seen);
            rounds <= rounds + 32'(round_seen);
            dropped <= dropped + 32'(drop_seen);
        end
    end

    // tree read-back, one cycle behind the address
    assign node_sel = addr[5:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            node_held <= '0;
        end else begin
            node_held <= node_data;
        end
    end

    // read mux
    always_comb begin
        rdata = '0;
        if (addr[9:6] == 4'b0001) begin
            rdata = {14'd0, node_held};
        end else begin
            case (addr)
                ADDR_ID:          rdata = {ENGINE_ID, revision};
                ADDR_STATUS:      rdata = {26'd0, draining, searching, binning, map_loading, init_done, map_valid};
                ADDR_CONFIG:      rdata = {20'd0, 4'(ann_pkg::TILES), 8'(QUERY_SLOTS)};
                ADDR_SCRATCH:     rdata = scratch;
                ADDR_BATCHES_IN:  rdata = batches_in;
                ADDR_BATCHES_OUT: rdata = batches_out;
                ADDR_QUERIES_IN:  rdata = queries_in;
                ADDR_JOBS:        rdata = jobs;
                ADDR_ROUNDS:      rdata = rounds;
                ADDR_DROPPED:     rdata = dropped;
                default:          rdata = '0;
            endcase
        end
    end

endmodule

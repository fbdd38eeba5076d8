// ==========================================================================
// spine_back.sv : leaf fetch, merge, drain and register port
// ==========================================================================

module spine_back #(
    parameter int QUERY_SLOTS = ann_pkg::QUERY_SLOTS
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,
    input  logic                reg_clk,
    input  logic                reg_rst_n,
    input  logic [7:0]          revision,

    // output stream
    output logic                m_axis_tvalid,
    input  logic                m_axis_tready,
    output logic [63:0]         m_axis_tdata,
    output logic                m_axis_tuser,
    output logic                m_axis_tlast,

    // register port
    input  logic                reg_req,
    input  logic                reg_write,
    input  logic [9:0]          reg_addr,
    input  logic [31:0]         reg_wdata,
    output logic                reg_ack,
    output logic [31:0]         reg_rdata,

    // from the front
    input  logic                map_wr_valid,
    input  logic [2:0]          map_wr_bank,
    input  logic [7:0]          map_wr_addr,
    input  logic [255:0]        map_wr_data,
    input  logic                map_valid,
    input  logic                map_loading,
    input  logic                batch_valid,
    output logic                batch_ready,
    input  logic                batch_parity,
    input  logic [11:0]         batch_queries,
    input  logic [12:0]         batch_results,
    input  logic                batch_found_enable,
    output logic [1:0]          half_free,
    input  logic [1:0]          half_claim,
    output logic                batch_searched,
    output logic                init_done,
    input  logic                binning,
    input  logic                searching,
    input  logic                ev_batch_in,
    input  logic [1:0]          ev_queries_in,
    input  logic                ev_job,
    input  logic                ev_round,
    input  logic                ev_drop,
    output logic [5:0]          node_sel,
    input  logic [17:0]         node_data,

    // tile links through the strips
    input  logic [3:0]          fetch_valid,
    output logic [3:0]          fetch_ready,
    input  logic [3:0][5:0]     fetch_leaf,
    output logic [3:0]          leaf_valid,
    input  logic [3:0]          leaf_ready,
    output logic [3:0][63:0]    leaf_data,
    input  logic [3:0]          result_valid,
    output logic [3:0]          result_ready,
    input  logic [3:0][51:0]    result_data,
    output logic [3:0]          fetch_clear
);

    logic [1:0]       merge_en;
    logic [1:0]       merge_write;
    logic [1:0][10:0] merge_addr;
    logic [1:0][38:0] merge_wdata;
    logic [1:0][38:0] mem_rdata;
    logic [1:0]       drain_hold;
    logic [1:0][12:0] merged_count;
    logic             draining;
    logic             ev_batch_out;
    logic             csr_write_en;
    logic [9:0]       csr_addr;
    logic [31:0]      csr_wdata;
    logic [31:0]      csr_rdata;

    leaf_fetch u_leaf_fetch (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .map_wr_valid (map_wr_valid),
        .map_wr_bank  (map_wr_bank),
        .map_wr_addr  (map_wr_addr),
        .map_wr_data  (map_wr_data),
        .fetch_valid  (fetch_valid),
        .fetch_ready  (fetch_ready),
        .fetch_leaf   (fetch_leaf),
        .leaf_valid   (leaf_valid),
        .leaf_ready   (leaf_ready),
        .leaf_data    (leaf_data),
        .fetch_clear  (fetch_clear)
    );

    merge u_merge (
        .clk          (clk),
        .rst          (rst),
        .result_valid (result_valid),
        .result_ready (result_ready),
        .result_data  (result_data),
        .mem_en       (merge_en),
        .mem_write    (merge_write),
        .mem_addr     (merge_addr),
        .mem_wdata    (merge_wdata),
        .mem_rdata    (mem_rdata),
        .drain_hold   (drain_hold),
        .half_claim   (half_claim),
        .merged_count (merged_count)
    );

    drain u_drain (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .merge_en           (merge_en),
        .merge_write        (merge_write),
        .merge_addr         (merge_addr),
        .merge_wdata        (merge_wdata),
        .mem_rdata          (mem_rdata),
        .drain_hold         (drain_hold),
        .merged_count       (merged_count),
        .batch_valid        (batch_valid),
        .batch_ready        (batch_ready),
        .batch_parity       (batch_parity),
        .batch_queries      (batch_queries),
        .batch_results      (batch_results),
        .batch_found_enable (batch_found_enable),
        .half_free          (half_free),
        .half_claim         (half_claim),
        .batch_searched     (batch_searched),
        .init_done          (init_done),
        .m_axis_tvalid      (m_axis_tvalid),
        .m_axis_tready      (m_axis_tready),
        .m_axis_tdata       (m_axis_tdata),
        .m_axis_tuser       (m_axis_tuser),
        .m_axis_tlast       (m_axis_tlast),
        .draining           (draining),
        .ev_batch_out       (ev_batch_out)
    );

    reg_port u_reg_port (
        .clk          (clk),
        .rst          (rst),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .csr_write_en (csr_write_en),
        .csr_addr     (csr_addr),
        .csr_wdata    (csr_wdata),
        .csr_rdata    (csr_rdata)
    );

    csr #(.QUERY_SLOTS(QUERY_SLOTS)) u_csr (
        .clk           (clk),
        .rst           (rst),
        .revision      (revision),
        .write_en      (csr_write_en),
        .addr          (csr_addr),
        .wdata         (csr_wdata),
        .rdata         (csr_rdata),
        .map_valid     (map_valid),
        .init_done     (init_done),
        .map_loading   (map_loading),
        .binning       (binning),
        .searching     (searching),
        .draining      (draining),
        .ev_batch_in   (ev_batch_in),
        .ev_batch_out  (ev_batch_out),
        .ev_queries_in (ev_queries_in),
        .ev_job        (ev_job),
        .ev_round      (ev_round),
        .ev_drop       (ev_drop),
        .node_sel      (node_sel),
        .node_data     (node_data)
    );

endmodule

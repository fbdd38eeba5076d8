// ==========================================================================
// ann_engine.sv : engine top, spine, link strips and four tiles
// ==========================================================================

module ann_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,

    // input stream
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tuser,
    input  logic         s_axis_tlast,
    input  logic [1:0]   s_axis_tdest,

    // output stream
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic [63:0]  m_axis_tdata,
    output logic         m_axis_tuser,
    output logic         m_axis_tlast,

    // register port
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [9:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // test
    input  logic         scan_en,
    input  logic         test_mode,
    // spine chains, bits 19:16, are stitched after synthesis
    // verilator lint_off UNUSEDSIGNAL
    input  logic [19:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [19:0]  scan_out
);

    // ----------------------------------------------------------------------
    // core reset
    // ----------------------------------------------------------------------

    logic       rst;
    logic [3:0] tile_rst_n;

    reset_sync u_core_reset (
        .clk      (clk),
        .rst_n_in (rst_n),
        .rst      (rst)
    );

    // The four reset flops hold one value and are kept apart on purpose, one beside each tile.
    always_ff @(posedge clk) begin
        tile_rst_n <= {4{~rst}};
    end

    // ----------------------------------------------------------------------
    // revision field
    // ----------------------------------------------------------------------

    // ID bits 7:0, changed in metal only. The pairs stand at the top level
    // so that their cells are named rev_* in the layout.
    localparam logic [7:0] REVISION = 8'h01;

    logic [7:0] revision;

    for (genvar b = 0; b < 8; b++) begin : rev_bit
        revision_bit #(.VALUE(REVISION[b])) u_pair (
            .value (revision[b])
        );
    end

    // ----------------------------------------------------------------------
    // spine
    // ----------------------------------------------------------------------

    logic              map_wr_valid;
    logic [2:0]        map_wr_bank;
    logic [7:0]        map_wr_addr;
    logic [255:0]      map_wr_data;
    logic              map_valid;
    logic              map_loading;
    logic              batch_valid;
    logic              batch_ready;
    logic              batch_parity;
    logic [11:0]       batch_queries;
    logic [12:0]       batch_results;
    logic              batch_found_enable;
    logic [1:0]        half_free;
    logic [1:0]        half_claim;
    logic              batch_searched;
    logic              init_done;
    logic              binning;
    logic              searching;
    logic              ev_batch_in;
    logic [1:0]        ev_queries_in;
    logic              ev_job;
    logic              ev_round;
    logic              ev_drop;
    logic [5:0]        node_sel;
    logic [17:0]       node_data;

    logic [3:0]        front_job_valid;
    logic [3:0]        front_job_ready;
    logic [3:0][5:0]   front_job_leaf;
    logic [3:0][8:0]   front_job_count;
    logic [3:0]        front_query_valid;
    logic [3:0]        front_query_ready;
    logic [3:0][63:0]  front_query_data;

    logic [3:0]        back_fetch_valid;
    logic [3:0]        back_fetch_ready;
    logic [3:0][5:0]   back_fetch_leaf;
    logic [3:0]        back_leaf_valid;
    logic [3:0]        back_leaf_ready;
    logic [3:0][63:0]  back_leaf_data;
    logic [3:0]        back_result_valid;
    logic [3:0]        back_result_ready;
    logic [3:0][51:0]  back_result_data;
    logic [3:0]        fetch_clear;

    spine_front u_front (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .s_axis_tvalid      (s_axis_tvalid),
        .s_axis_tready      (s_axis_tready),
        .s_axis_tdata       (s_axis_tdata),
        .s_axis_tuser       (s_axis_tuser),
        .s_axis_tlast       (s_axis_tlast),
        .s_axis_tdest       (s_axis_tdest),
        .map_wr_valid       (map_wr_valid),
        .map_wr_bank        (map_wr_bank),
        .map_wr_addr        (map_wr_addr),
        .map_wr_data        (map_wr_data),
        .map_valid          (map_valid),
        .map_loading        (map_loading),
        .job_valid          (front_job_valid),
        .job_ready          (front_job_ready),
        .job_leaf           (front_job_leaf),
        .job_count          (front_job_count),
        .query_valid        (front_query_valid),
        .query_ready        (front_query_ready),
        .query_data         (front_query_data),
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
        .binning            (binning),
        .searching          (searching),
        .ev_batch_in        (ev_batch_in),
        .ev_queries_in      (ev_queries_in),
        .ev_job             (ev_job),
        .ev_round           (ev_round),
        .ev_drop            (ev_drop),
        .node_sel           (node_sel),
        .node_data          (node_data)
    );

    spine_back u_back (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .reg_clk            (reg_clk),
        .reg_rst_n          (reg_rst_n),
        .revision           (revision),
        .m_axis_tvalid      (m_axis_tvalid),
        .m_axis_tready      (m_axis_tready),
        .m_axis_tdata       (m_axis_tdata),
        .m_axis_tuser       (m_axis_tuser),
        .m_axis_tlast       (m_axis_tlast),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .map_wr_valid       (map_wr_valid),
        .map_wr_bank        (map_wr_bank),
        .map_wr_addr        (map_wr_addr),
        .map_wr_data        (map_wr_data),
        .map_valid          (map_valid),
        .map_loading        (map_loading),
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
        .binning            (binning),
        .searching          (searching),
        .ev_batch_in        (ev_batch_in),
        .ev_queries_in      (ev_queries_in),
        .ev_job             (ev_job),
        .ev_round           (ev_round),
        .ev_drop            (ev_drop),
        .node_sel           (node_sel),
        .node_data          (node_data),
        .fetch_valid        (back_fetch_valid),
        .fetch_ready        (back_fetch_ready),
        .fetch_leaf         (back_fetch_leaf),
        .leaf_valid         (back_leaf_valid),
        .leaf_ready         (back_leaf_ready),
        .leaf_data          (back_leaf_data),
        .result_valid       (back_result_valid),
        .result_ready       (back_result_ready),
        .result_data        (back_result_data),
        .fetch_clear        (fetch_clear)
    );

    // ----------------------------------------------------------------------
    // link strips
    // ----------------------------------------------------------------------

    logic [3:0]        tile_job_valid;
    logic [3:0]        tile_job_ready;
    logic [3:0][5:0]   tile_job_leaf;
    logic [3:0][8:0]   tile_job_count;
    logic [3:0]        tile_query_valid;
    logic [3:0]        tile_query_ready;
    logic [3:0][63:0]  tile_query_data;
    logic [3:0]        tile_fetch_valid;
    logic [3:0]        tile_fetch_ready;
    logic [3:0][5:0]   tile_fetch_leaf;
    logic [3:0]        tile_leaf_valid;
    logic [3:0]        tile_leaf_ready;
    logic [3:0][63:0]  tile_leaf_data;
    logic [3:0]        tile_result_valid;
    logic [3:0]        tile_result_ready;
    logic [3:0][51:0]  tile_result_data;

    link_strip u_strip0 (
        .clk                (clk),
        .rst                (rst),
        .spine_job_valid    (front_job_valid[0]),
        .spine_job_ready    (front_job_ready[0]),
        .spine_job_leaf     (front_job_leaf[0]),
        .spine_job_count    (front_job_count[0]),
        .tile_job_valid     (tile_job_valid[0]),
        .tile_job_ready     (tile_job_ready[0]),
        .tile_job_leaf      (tile_job_leaf[0]),
        .tile_job_count     (tile_job_count[0]),
        .spine_query_valid  (front_query_valid[0]),
        .spine_query_ready  (front_query_ready[0]),
        .spine_query_data   (front_query_data[0]),
        .tile_query_valid   (tile_query_valid[0]),
        .tile_query_ready   (tile_query_ready[0]),
        .tile_query_data    (tile_query_data[0]),
        .tile_fetch_valid   (tile_fetch_valid[0]),
        .tile_fetch_ready   (tile_fetch_ready[0]),
        .tile_fetch_leaf    (tile_fetch_leaf[0]),
        .spine_fetch_valid  (back_fetch_valid[0]),
        .spine_fetch_ready  (back_fetch_ready[0]),
        .spine_fetch_leaf   (back_fetch_leaf[0]),
        .spine_leaf_valid   (back_leaf_valid[0]),
        .spine_leaf_ready   (back_leaf_ready[0]),
        .spine_leaf_data    (back_leaf_data[0]),
        .tile_leaf_valid    (tile_leaf_valid[0]),
        .tile_leaf_ready    (tile_leaf_ready[0]),
        .tile_leaf_data     (tile_leaf_data[0]),
        .tile_result_valid  (tile_result_valid[0]),
        .tile_result_ready  (tile_result_ready[0]),
        .tile_result_data   (tile_result_data[0]),
        .spine_result_valid (back_result_valid[0]),
        .spine_result_ready (back_result_ready[0]),
        .spine_result_data  (back_result_data[0])
    );

    link_strip u_strip1 (
        .clk                (clk),
        .rst                (rst),
        .spine_job_valid    (front_job_valid[1]),
        .spine_job_ready    (front_job_ready[1]),
        .spine_job_leaf     (front_job_leaf[1]),
        .spine_job_count    (front_job_count[1]),
        .tile_job_valid     (tile_job_valid[1]),
        .tile_job_ready     (tile_job_ready[1]),
        .tile_job_leaf      (tile_job_leaf[1]),
        .tile_job_count     (tile_job_count[1]),
        .spine_query_valid  (front_query_valid[1]),
        .spine_query_ready  (front_query_ready[1]),
        .spine_query_data   (front_query_data[1]),
        .tile_query_valid   (tile_query_valid[1]),
        .tile_query_ready   (tile_query_ready[1]),
        .tile_query_data    (tile_query_data[1]),
        .tile_fetch_valid   (tile_fetch_valid[1]),
        .tile_fetch_ready   (tile_fetch_ready[1]),
        .tile_fetch_leaf    (tile_fetch_leaf[1]),
        .spine_fetch_valid  (back_fetch_valid[1]),
        .spine_fetch_ready  (back_fetch_ready[1]),
        .spine_fetch_leaf   (back_fetch_leaf[1]),
        .spine_leaf_valid   (back_leaf_valid[1]),
        .spine_leaf_ready   (back_leaf_ready[1]),
        .spine_leaf_data    (back_leaf_data[1]),
        .tile_leaf_valid    (tile_leaf_valid[1]),
        .tile_leaf_ready    (tile_leaf_ready[1]),
        .tile_leaf_data     (tile_leaf_data[1]),
        .tile_result_valid  (tile_result_valid[1]),
        .tile_result_ready  (tile_result_ready[1]),
        .tile_result_data   (tile_result_data[1]),
        .spine_result_valid (back_result_valid[1]),
        .spine_result_ready (back_result_ready[1]),
        .spine_result_data  (back_result_data[1])
    );

    link_strip u_strip2 (
        .clk                (clk),
        .rst                (rst),
        .spine_job_valid    (front_job_valid[2]),
        .spine_job_ready    (front_job_ready[2]),
        .spine_job_leaf     (front_job_leaf[2]),
        .spine_job_count    (front_job_count[2]),
        .tile_job_valid     (tile_job_valid[2]),
        .tile_job_ready     (tile_job_ready[2]),
        .tile_job_leaf      (tile_job_leaf[2]),
        .tile_job_count     (tile_job_count[2]),
        .spine_query_valid  (front_query_valid[2]),
        .spine_query_ready  (front_query_ready[2]),
        .spine_query_data   (front_query_data[2]),
        .tile_query_valid   (tile_query_valid[2]),
        .tile_query_ready   (tile_query_ready[2]),
        .tile_query_data    (tile_query_data[2]),
        .tile_fetch_valid   (tile_fetch_valid[2]),
        .tile_fetch_ready   (tile_fetch_ready[2]),
        .tile_fetch_leaf    (tile_fetch_leaf[2]),
        .spine_fetch_valid  (back_fetch_valid[2]),
        .spine_fetch_ready  (back_fetch_ready[2]),
        .spine_fetch_leaf   (back_fetch_leaf[2]),
        .spine_leaf_valid   (back_leaf_valid[2]),
        .spine_leaf_ready   (back_leaf_ready[2]),
        .spine_leaf_data    (back_leaf_data[2]),
        .tile_leaf_valid    (tile_leaf_valid[2]),
        .tile_leaf_ready    (tile_leaf_ready[2]),
        .tile_leaf_data     (tile_leaf_data[2]),
        .tile_result_valid  (tile_result_valid[2]),
        .tile_result_ready  (tile_result_ready[2]),
        .tile_result_data   (tile_result_data[2]),
        .spine_result_valid (back_result_valid[2]),
        .spine_result_ready (back_result_ready[2]),
        .spine_result_data  (back_result_data[2])
    );

    link_strip u_strip3 (
        .clk                (clk),
        .rst                (rst),
        .spine_job_valid    (front_job_valid[3]),
        .spine_job_ready    (front_job_ready[3]),
        .spine_job_leaf     (front_job_leaf[3]),
        .spine_job_count    (front_job_count[3]),
        .tile_job_valid     (tile_job_valid[3]),
        .tile_job_ready     (tile_job_ready[3]),
        .tile_job_leaf      (tile_job_leaf[3]),
        .tile_job_count     (tile_job_count[3]),
        .spine_query_valid  (front_query_valid[3]),
        .spine_query_ready  (front_query_ready[3]),
        .spine_query_data   (front_query_data[3]),
        .tile_query_valid   (tile_query_valid[3]),
        .tile_query_ready   (tile_query_ready[3]),
        .tile_query_data    (tile_query_data[3]),
        .tile_fetch_valid   (tile_fetch_valid[3]),
        .tile_fetch_ready   (tile_fetch_ready[3]),
        .tile_fetch_leaf    (tile_fetch_leaf[3]),
        .spine_fetch_valid  (back_fetch_valid[3]),
        .spine_fetch_ready  (back_fetch_ready[3]),
        .spine_fetch_leaf   (back_fetch_leaf[3]),
        .spine_leaf_valid   (back_leaf_valid[3]),
        .spine_leaf_ready   (back_leaf_ready[3]),
        .spine_leaf_data    (back_leaf_data[3]),
        .tile_leaf_valid    (tile_leaf_valid[3]),
        .tile_leaf_ready    (tile_leaf_ready[3]),
        .tile_leaf_data     (tile_leaf_data[3]),
        .tile_result_valid  (tile_result_valid[3]),
        .tile_result_ready  (tile_result_ready[3]),
        .tile_result_data   (tile_result_data[3]),
        .spine_result_valid (back_result_valid[3]),
        .spine_result_ready (back_result_ready[3]),
        .spine_result_data  (back_result_data[3])
    );

    // ----------------------------------------------------------------------
    // tiles
    // ----------------------------------------------------------------------

    ann_tile u_tile0 (
        .clk          (clk),
        .rst_n        (tile_rst_n[0]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[3:0]),
        .scan_out     (scan_out[3:0]),
        .job_valid    (tile_job_valid[0]),
        .job_ready    (tile_job_ready[0]),
        .job_leaf     (tile_job_leaf[0]),
        .job_count    (tile_job_count[0]),
        .query_valid  (tile_query_valid[0]),
        .query_ready  (tile_query_ready[0]),
        .query_data   (tile_query_data[0]),
        .fetch_valid  (tile_fetch_valid[0]),
        .fetch_ready  (tile_fetch_ready[0]),
        .fetch_leaf   (tile_fetch_leaf[0]),
        .leaf_valid   (tile_leaf_valid[0]),
        .leaf_ready   (tile_leaf_ready[0]),
        .leaf_data    (tile_leaf_data[0]),
        .result_valid (tile_result_valid[0]),
        .result_ready (tile_result_ready[0]),
        .result_data  (tile_result_data[0])
    );

    ann_tile u_tile1 (
        .clk          (clk),
        .rst_n        (tile_rst_n[1]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[7:4]),
        .scan_out     (scan_out[7:4]),
        .job_valid    (tile_job_valid[1]),
        .job_ready    (tile_job_ready[1]),
        .job_leaf     (tile_job_leaf[1]),
        .job_count    (tile_job_count[1]),
        .query_valid  (tile_query_valid[1]),
        .query_ready  (tile_query_ready[1]),
        .query_data   (tile_query_data[1]),
        .fetch_valid  (tile_fetch_valid[1]),
        .fetch_ready  (tile_fetch_ready[1]),
        .fetch_leaf   (tile_fetch_leaf[1]),
        .leaf_valid   (tile_leaf_valid[1]),
        .leaf_ready   (tile_leaf_ready[1]),
        .leaf_data    (tile_leaf_data[1]),
        .result_valid (tile_result_valid[1]),
        .result_ready (tile_result_ready[1]),
        .result_data  (tile_result_data[1])
    );

    ann_tile u_tile2 (
        .clk          (clk),
        .rst_n        (tile_rst_n[2]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[11:8]),
        .scan_out     (scan_out[11:8]),
        .job_valid    (tile_job_valid[2]),
        .job_ready    (tile_job_ready[2]),
        .job_leaf     (tile_job_leaf[2]),
        .job_count    (tile_job_count[2]),
        .query_valid  (tile_query_valid[2]),
        .query_ready  (tile_query_ready[2]),
        .query_data   (tile_query_data[2]),
        .fetch_valid  (tile_fetch_valid[2]),
        .fetch_ready  (tile_fetch_ready[2]),
        .fetch_leaf   (tile_fetch_leaf[2]),
        .leaf_valid   (tile_leaf_valid[2]),
        .leaf_ready   (tile_leaf_ready[2]),
        .leaf_data    (tile_leaf_data[2]),
        .result_valid (tile_result_valid[2]),
        .result_ready (tile_result_ready[2]),
        .result_data  (tile_result_data[2])
    );

    ann_tile u_tile3 (
        .clk          (clk),
        .rst_n        (tile_rst_n[3]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[15:12]),
        .scan_out     (scan_out[15:12]),
        .job_valid    (tile_job_valid[3]),
        .job_ready    (tile_job_ready[3]),
        .job_leaf     (tile_job_leaf[3]),
        .job_count    (tile_job_count[3]),
        .query_valid  (tile_query_valid[3]),
        .query_ready  (tile_query_ready[3]),
        .query_data   (tile_query_data[3]),
        .fetch_valid  (tile_fetch_valid[3]),
        .fetch_ready  (tile_fetch_ready[3]),
        .fetch_leaf   (tile_fetch_leaf[3]),
        .leaf_valid   (tile_leaf_valid[3]),
        .leaf_ready   (tile_leaf_ready[3]),
        .leaf_data    (tile_leaf_data[3]),
        .result_valid (tile_result_valid[3]),
        .result_ready (tile_result_ready[3]),
        .result_data  (tile_result_data[3])
    );

    assign scan_out[19:16] = 4'd0;

    // ----------------------------------------------------------------------
    // leaf fetch latency
    // ----------------------------------------------------------------------

    // A tile that raises fetch_valid at edge 0, whose request the spine takes at edge 2 on an
    // empty path with no other tile on the bank, sees its first point on leaf_valid at edge 7.
    logic [3:0] tile_fetch_taken;
    logic [3:0] spine_fetch_clear;

    assign tile_fetch_taken = tile_fetch_valid & tile_fetch_ready & ~back_fetch_valid;
    assign spine_fetch_clear = fetch_clear & ~tile_leaf_valid;

    for (genvar tile = 0; tile < 4; tile++) begin : g_latency
        first_point_edge7 : assert property (@(posedge clk) disable iff (rst !== 1'b0)
            ($past(tile_fetch_taken[tile], 6) && $past(spine_fetch_clear[tile], 5)) |-> tile_leaf_valid[tile]);
    end

endmodule

// ==========================================================================
// link_strip.sv : register slices of one tile's links
// ==========================================================================

module link_strip (
    input  logic        clk,
    input  logic        rst,

    // job link
    input  logic        spine_job_valid,
    output logic        spine_job_ready,
    input  logic [5:0]  spine_job_leaf,
    input  logic [8:0]  spine_job_count,
    output logic        tile_job_valid,
    input  logic        tile_job_ready,
    output logic [5:0]  tile_job_leaf,
    output logic [8:0]  tile_job_count,

    // query link
    input  logic        spine_query_valid,
    output logic        spine_query_ready,
    input  logic [63:0] spine_query_data,
    output logic        tile_query_valid,
    input  logic        tile_query_ready,
    output logic [63:0] tile_query_data,

    // fetch link
    input  logic        tile_fetch_valid,
    output logic        tile_fetch_ready,
    input  logic [5:0]  tile_fetch_leaf,
    output logic        spine_fetch_valid,
    input  logic        spine_fetch_ready,
    output logic [5:0]  spine_fetch_leaf,

    // leaf link
    input  logic        spine_leaf_valid,
    output logic        spine_leaf_ready,
    input  logic [63:0] spine_leaf_data,
    output logic        tile_leaf_valid,
    input  logic        tile_leaf_ready,
    output logic [63:0] tile_leaf_data,

    // result link
    input  logic        tile_result_valid,
    output logic        tile_result_ready,
    input  logic [51:0] tile_result_data,
    output logic        spine_result_valid,
    input  logic        spine_result_ready,
    output logic [51:0] spine_result_data
);

    reg_slice #(.WIDTH(15)) u_job (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (spine_job_valid),
        .in_ready  (spine_job_ready),
        .in_data   ({spine_job_count, spine_job_leaf}),
        .out_valid (tile_job_valid),
        .out_ready (tile_job_ready),
        .out_data  ({tile_job_count, tile_job_leaf})
    );

    reg_slice #(.WIDTH(64)) u_query (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (spine_query_valid),
        .in_ready  (spine_query_ready),
        .in_data   (spine_query_data),
        .out_valid (tile_query_valid),
        .out_ready (tile_query_ready),
        .out_data  (tile_query_data)
    );

    // fetch table edge 1
    reg_slice #(.WIDTH(6)) u_fetch (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (tile_fetch_valid),
        .in_ready  (tile_fetch_ready),
        .in_data   (tile_fetch_leaf),
        .out_valid (spine_fetch_valid),
        .out_ready (spine_fetch_ready),
        .out_data  (spine_fetch_leaf)
    );

    // fetch table edge 6
    reg_slice #(.WIDTH(64)) u_leaf (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (spine_leaf_valid),
        .in_ready  (spine_leaf_ready),
        .in_data   (spine_leaf_data),
        .out_valid (tile_leaf_valid),
        .out_ready (tile_leaf_ready),
        .out_data  (tile_leaf_data)
    );

    reg_slice #(.WIDTH(52)) u_result (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (tile_result_valid),
        .in_ready  (tile_result_ready),
        .in_data   (tile_result_data),
        .out_valid (spine_result_valid),
        .out_ready (spine_result_ready),
        .out_data  (spine_result_data)
    );

    // an empty slice passes a transfer on in one edge
    property one_edge(in_valid, in_ready, out_valid);
        @(posedge clk) disable iff (rst !== 1'b0)
        (in_valid && in_ready && !out_valid) |=> out_valid;
    endproperty

    fetch_one_edge : assert property (one_edge(tile_fetch_valid, tile_fetch_ready, spine_fetch_valid));
    leaf_one_edge  : assert property (one_edge(spine_leaf_valid, spine_leaf_ready, tile_leaf_valid));

endmodule

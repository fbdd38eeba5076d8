// ==========================================================================
// map_writer.sv : split planes, margin and map bank writes
// ==========================================================================

module map_writer (
    input  logic               clk,
    input  logic               rst,

    // map beats
    input  logic               load_valid,
    input  logic [127:0]       load_data,
    input  logic [12:0]        load_index,
    input  logic               load_close,
    input  logic               load_marker,

    // map bank write port
    output logic               map_wr_valid,
    output logic [2:0]         map_wr_bank,
    output logic [7:0]         map_wr_addr,
    output logic [255:0]       map_wr_data,
    output logic               map_valid,
    output logic               map_loading,

    // tree for the walker
    output logic [15:0]        margin,
    output logic [63:1][17:0]  nodes,

    // read-back
    input  logic [5:0]         node_sel,
    output logic [17:0]        node_data
);

    localparam logic [12:0] TREE_BEATS = 13'd16;
    localparam logic [12:0] LAST_BEAT  = 13'd4111;

    // ----------------------------------------------------------------------
    // Input register
    // ----------------------------------------------------------------------

    logic         in_valid;
    logic [127:0] in_data;
    logic [12:0]  in_index;
    logic         in_close;
    logic         in_marker;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= load_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (load_valid) begin
            in_data <= load_data;
            in_index <= load_index;
            in_close <= load_close;
            in_marker <= load_marker;
        end
    end

    logic        beat;
    logic        tree_beat;
    logic        point_beat;
    logic [11:0] point_beat_index;
    logic        complete;

    assign beat       = in_valid & ~in_marker;
    assign tree_beat  = beat & (in_index < TREE_BEATS);
    assign point_beat = beat & (in_index >= TREE_BEATS);

    // Point beat k carries points 2k and 2k+1. Leaf k/64 goes to bank k/512, word k/2 mod 256.
    assign point_beat_index = in_index[11:0] - 12'd16;

    assign complete = beat & (in_index == LAST_BEAT);

    // ----------------------------------------------------------------------
    // Tree
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            margin <= 16'd0;
            nodes <= '0;
        end else if (tree_beat) begin
            for (int lane = 0; lane < 4; lane++) begin
                if ({in_index[3:0], 2'(lane)} != 6'd0) begin
                    nodes[{in_index[3:0], 2'(lane)}] <= in_data[32*lane +: 18];
                end
            end
            if (in_index[3:0] == 4'd0) begin
                margin <= in_data[15:0];
            end
        end
    end

    logic [63:0][17:0] lanes;

    assign lanes = {nodes, 2'b00, margin};
    assign node_data = lanes[node_sel];

    // ----------------------------------------------------------------------
    // Map words
    // ----------------------------------------------------------------------

    logic [127:0] low_half;
    logic [127:0] high_half;

    // The next low half replaces this one at the end of the cycle in which
    // the word goes out, so both halves drive the write port directly.
    always_ff @(posedge clk) begin
        if (point_beat & ~point_beat_index[0]) begin
            low_half <= in_data;
        end
        if (point_beat & point_beat_index[0]) begin
            high_half <= in_data;
            map_wr_bank <= point_beat_index[11:9];
            map_wr_addr <= point_beat_index[8:1];
        end
    end

    assign map_wr_data = {high_half, low_half};

    always_ff @(posedge clk) begin
        if (rst) begin
            map_wr_valid <= 1'b0;
        end else begin
            map_wr_valid <= point_beat & point_beat_index[0];
        end
    end

    // ----------------------------------------------------------------------
    // Map-valid flag
    // ----------------------------------------------------------------------

    logic finishing;

    always_ff @(posedge clk) begin
        if (rst) begin
            finishing <= 1'b0;
            map_valid <= 1'b0;
            map_loading <= 1'b0;
        end else begin
            finishing <= complete;
            if (beat & (in_index == 13'd0)) begin
                map_valid <= 1'b0;
                map_loading <= ~in_close;
            end else if (finishing) begin
                map_valid <= 1'b1;
                map_loading <= 1'b0;
            end else if (in_valid & in_close & ~complete) begin
                map_loading <= 1'b0;
            end
        end
    end

    map_words_in_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (in_valid & ~in_marker & (in_index != 13'd0)) |-> map_loading);

endmodule

// ==========================================================================
// fetch_engine.sv : word requests for one tile's leaf fetch
// ==========================================================================

module fetch_engine (
    input  logic       clk,
    input  logic       rst,

    // leaf request from the strip
    input  logic       req_valid,
    output logic       req_ready,
    input  logic [5:0] req_leaf,

    // bank queue
    output logic       join_queue,
    output logic [2:0] join_bank,
    output logic       has_credit,
    input  logic       granted,
    output logic       requeue,
    output logic [2:0] bank,
    output logic [7:0] word_addr,

    // word buffer credit
    input  logic       word_done,
    output logic       active,
    output logic       path_empty
);

    logic [5:0] leaf;
    logic [4:0] word_index;
    logic [1:0] words_held;
    logic       last_word;

    assign req_ready = !active;
    assign join_queue = req_valid && req_ready;
    assign join_bank = req_leaf[5:3];

    // The crossbar holds three words a tile, so at most three may be granted and not yet sent
    // on. Three words cover the wait behind three other tiles on one bank, so the points of a
    // leaf follow one a cycle. A tile without credit keeps its place in the queue and is passed over.
    assign has_credit = words_held != 2'd3;

    assign last_word = word_index == 5'd31;
    assign requeue = !last_word;

    assign bank = leaf[5:3];
    assign word_addr = {leaf[2:0], word_index};
    assign path_empty = words_held == 2'd0;

    // request state
    always_ff @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            word_index <= 5'd0;
            leaf <= 6'd0;
        end else if (join_queue) begin
            active <= 1'b1;
            leaf <= req_leaf;
            word_index <= 5'd0;
        end else if (granted) begin
            word_index <= word_index + 5'd1;
            if (last_word) begin
                active <= 1'b0;
            end
        end
    end

    // words granted and not yet sent on
    always_ff @(posedge clk) begin
        if (rst) begin
            words_held <= 2'd0;
        end else if (granted && !word_done) begin
            words_held <= words_held + 2'd1;
        end else if (!granted && word_done) begin
            words_held <= words_held - 2'd1;
        end
    end

    grant_when_active : assert property (@(posedge clk) disable iff (rst !== 1'b0) granted |-> active && has_credit);

endmodule

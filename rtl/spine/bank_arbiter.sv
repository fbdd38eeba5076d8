// ==========================================================================
// bank_arbiter.sv : arrival-ordered queue of tiles for one map bank
// ==========================================================================

module bank_arbiter (
    input  logic       clk,
    input  logic       rst,

    input  logic [3:0] join_queue,
    input  logic [3:0] has_credit,
    input  logic [3:0] requeue,
    input  logic       blocked,

    output logic       grant_valid,
    output logic [1:0] grant_tile,
    output logic       empty
);

    // The queue is kept as an age matrix, older[i][j] set when tile i waits ahead of tile j,
    // so that a join from the far strip reaches the queue through a few gates.
    logic [3:0]      queued;
    logic [3:0][3:0] older;
    logic [3:0]      eligible;
    logic [3:0]      head;
    logic [3:0]      granted;
    logic [3:0]      staying;
    logic [3:0]      again;
    logic [3:0]      queued_next;
    logic [3:0][3:0] older_next;

    // head: the oldest tile with room for a word, so that a full tile keeps its place
    assign eligible = queued & has_credit;

    always_comb begin
        for (int tile = 0; tile < 4; tile++) begin
            head[tile] = eligible[tile];
            for (int other = 0; other < 4; other++) begin
                if (other != tile && eligible[other] && older[other][tile]) begin
                    head[tile] = 1'b0;
                end
            end
        end
    end

    assign empty = queued == 4'b0000;
    assign grant_valid = eligible != 4'b0000 && !blocked;
    assign grant_tile = {head[3] || head[2], head[3] || head[1]};
    assign granted = grant_valid ? head : 4'b0000;
    assign staying = queued & ~granted;
    assign again = granted & requeue;
    assign queued_next = staying | join_queue | again;

    // new arrivals behind those waiting, in tile order, then the granted tile at the back
    always_comb begin
        for (int first = 0; first < 4; first++) begin
            for (int second = 0; second < 4; second++) begin
                if (again[second]) begin
                    older_next[first][second] = staying[first] || join_queue[first];
                end else if (again[first]) begin
                    older_next[first][second] = 1'b0;
                end else if (join_queue[second]) begin
                    older_next[first][second] = staying[first] || (join_queue[first] && first < second);
                end else if (join_queue[first]) begin
                    older_next[first][second] = 1'b0;
                end else begin
                    older_next[first][second] = older[first][second];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queued <= 4'b0000;
            older <= '0;
        end else begin
            queued <= queued_next;
            older <= older_next;
        end
    end

    one_head     : assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(head) && (eligible == 4'b0000 || head != 4'b0000));
    join_outside : assert property (@(posedge clk) disable iff (rst !== 1'b0) (join_queue & staying) == 4'b0000);

endmodule

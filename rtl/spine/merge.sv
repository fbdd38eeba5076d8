// ==========================================================================
// merge.sv : nearest result per query, read-modify-write into result memory
// ==========================================================================

module merge (
    input  logic                clk,
    input  logic                rst,

    // result links from the strips
    input  logic [3:0]          result_valid,
    output logic [3:0]          result_ready,
    input  logic [3:0][51:0]    result_data,

    // result macro ports, ahead of the drain
    output logic [1:0]          mem_en,
    output logic [1:0]          mem_write,
    output logic [1:0][10:0]    mem_addr,
    output logic [1:0][38:0]    mem_wdata,
    input  logic [1:0][38:0]    mem_rdata,
    input  logic [1:0]          drain_hold,

    // merged results per batch parity
    input  logic [1:0]          half_claim,
    output logic [1:0][12:0]    merged_count
);

    // result fields
    localparam int SINGLE = 51;
    localparam int PARITY = 50;

    // (distance, ID) order on a 39-bit entry
    function automatic logic nearer(input logic [38:0] a, input logic [38:0] b);
        return {a[25:0], a[38:26]} < {b[25:0], b[38:26]};
    endfunction

    // ----------------------------------------------------------------------
    // input registers
    // ----------------------------------------------------------------------

    logic [3:0]       held_valid;
    logic [3:0]       held_take;
    logic [3:0][51:0] held_data;

    for (genvar tile = 0; tile < 4; tile++) begin : g_input
        reg_slice #(.WIDTH(52)) u_slice (
            .clk       (clk),
            .rst       (rst),
            .in_valid  (result_valid[tile]),
            .in_ready  (result_ready[tile]),
            .in_data   (result_data[tile]),
            .out_valid (held_valid[tile]),
            .out_ready (held_take[tile]),
            .out_data  (held_data[tile])
        );
    end

    // ----------------------------------------------------------------------
    // pipeline records
    // ----------------------------------------------------------------------

    // Stage 0 reads the macro, stage 2 compares and stage 3 writes. Stage 4 holds the last
    // value written, for forwarding.
    logic        stage0_valid;
    logic        stage0_single;
    logic [11:0] stage0_place;
    logic [38:0] stage0_entry;
    logic        stage1_valid;
    logic        stage1_single;
    logic [11:0] stage1_place;
    logic [38:0] stage1_entry;
    logic        stage2_valid;
    logic        stage2_single;
    logic [11:0] stage2_place;
    logic [38:0] stage2_entry;
    logic        stage3_valid;
    logic [11:0] stage3_place;
    logic [38:0] stage3_entry;
    logic        stage4_valid;
    logic [11:0] stage4_place;
    logic [38:0] stage4_entry;

    // A place is {parity, index}. Index bit 0 picks the macro.
    function automatic logic [11:0] place_of(input logic [51:0] result);
        return {result[PARITY], result[49:39]};
    endfunction

    // ----------------------------------------------------------------------
    // accept one result a cycle
    // ----------------------------------------------------------------------

    // The pick of one result a cycle is registered as a one-hot grant, and the
    // granted slice is taken in the next cycle. So the slices' enables and the
    // stage 0 select hang on the grant register only, never on the arbitration
    // of the same cycle. A record picked now reads its macro two cycles later,
    // when the stage 1 record of now writes; so it may not pick that macro.
    // A slice granted now holds its next result only from the next cycle, so
    // it is not picked again in this cycle.
    logic [3:0] eligible;
    logic [1:0] turn;
    logic       pick_valid;
    logic [1:0] pick;
    logic [3:0] grant;
    logic       grant_valid;

    // A drain blocked on a macro gets a hole. The pick for that macro is left out in one
    // cycle in which the macro could have taken a read, so the read slot two cycles later
    // and the write slot three cycles after that stay free. The drain reads in the first
    // and, after a read of the other macro, in the second.
    logic [1:0]      hole;
    logic [1:0][1:0] hole_wait;

    always_comb begin
        for (int macro = 0; macro < 2; macro++) begin
            hole[macro] = drain_hold[macro] && hole_wait[macro] == 2'd0
                          && !(stage1_valid && stage1_place[0] == macro[0]);
        end

        for (int tile = 0; tile < 4; tile++) begin
            eligible[tile] = held_valid[tile] && !grant[tile] && !hole[held_data[tile][39]]
                             && (held_data[tile][SINGLE] || !(stage1_valid && stage1_place[0] == held_data[tile][39]));
        end

        pick_valid = 1'b0;
        pick = turn;
        for (int step = 3; step >= 0; step--) begin
            if (eligible[2'(turn + 2'(step))]) begin
                pick_valid = 1'b1;
                pick = 2'(turn + 2'(step));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            hole_wait <= '0;
        end else begin
            for (int macro = 0; macro < 2; macro++) begin
                if (hole[macro]) begin
                    hole_wait[macro] <= 2'd3;
                end else if (hole_wait[macro] != 2'd0) begin
                    hole_wait[macro] <= hole_wait[macro] - 2'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            turn <= 2'd0;
            grant <= '0;
        end else begin
            grant <= '0;
            if (pick_valid) begin
                turn <= pick + 2'd1;
                grant[pick] <= 1'b1;
            end
        end
    end

    assign grant_valid = |grant;
    assign held_take = grant;

    // the granted result, selected by the one-hot grant
    logic [51:0] granted;

    always_comb begin
        granted = '0;
        for (int tile = 0; tile < 4; tile++) begin
            granted |= held_data[tile] & {52{grant[tile]}};
        end
    end

    // ----------------------------------------------------------------------
    // merge value with forwarding
    // ----------------------------------------------------------------------

    // Writes of the two records ahead land after this record's read, so their values
    // stand in for the stale read data. The younger of the two holds the nearer value.
    logic [38:0] read_entry;
    logic        match3;
    logic        match4;
    logic        beats_read;
    logic        beats_match3;
    logic        beats_match4;
    logic [38:0] merged;

    // Both macros are compared at once, so the macro select follows the comparator.
    assign read_entry = mem_rdata[stage2_place[0]];
    assign match3 = stage3_valid && stage3_place == stage2_place;
    assign match4 = stage4_valid && stage4_place == stage2_place;
    assign beats_read = stage2_place[0] ? nearer(stage2_entry, mem_rdata[1]) : nearer(stage2_entry, mem_rdata[0]);
    assign beats_match3 = nearer(stage2_entry, stage3_entry);
    assign beats_match4 = nearer(stage2_entry, stage4_entry);

    always_comb begin
        if (stage2_single) begin
            merged = stage2_entry;
        end else if (match3) begin
            merged = beats_match3 ? stage2_entry : stage3_entry;
        end else if (match4) begin
            merged = beats_match4 ? stage2_entry : stage4_entry;
        end else begin
            merged = beats_read ? stage2_entry : read_entry;
        end
    end

    // ----------------------------------------------------------------------
    // pipeline
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            stage0_valid <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
        end else begin
            stage0_valid <= grant_valid;
            stage1_valid <= stage0_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage0_single <= granted[SINGLE];
        stage0_place <= place_of(granted);
        stage0_entry <= granted[38:0];
        stage1_single <= stage0_single;
        stage1_place <= stage0_place;
        stage1_entry <= stage0_entry;
        stage2_single <= stage1_single;
        stage2_place <= stage1_place;
        stage2_entry <= stage1_entry;
        stage3_place <= stage2_place;
        stage3_entry <= merged;
        stage4_place <= stage3_place;
        stage4_entry <= stage3_entry;
    end

    // ----------------------------------------------------------------------
    // macro ports
    // ----------------------------------------------------------------------

    always_comb begin
        for (int macro = 0; macro < 2; macro++) begin
            mem_write[macro] = stage3_valid && stage3_place[0] == macro[0];
            mem_en[macro] = mem_write[macro] || (stage0_valid && !stage0_single && stage0_place[0] == macro[0]);
            mem_addr[macro] = mem_write[macro] ? {stage3_place[11], stage3_place[10:1]} : {stage0_place[11], stage0_place[10:1]};
            mem_wdata[macro] = stage3_entry;
        end
    end

    // ----------------------------------------------------------------------
    // merged count per parity
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            merged_count <= '0;
        end else begin
            for (int parity = 0; parity < 2; parity++) begin
                if (half_claim[parity]) begin
                    merged_count[parity] <= '0;
                end else if (stage3_valid && stage3_place[11] == parity[0]) begin
                    merged_count[parity] <= merged_count[parity] + 13'd1;
                end
            end
        end
    end

    // A forwarded value is never farther than the entry read, since entries only get nearer.
    forward_nearer : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (stage2_valid && !stage2_single && match3) |-> !nearer(read_entry, stage3_entry));

    // A granted slice still holds the result that was picked.
    grant_held : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (grant != '0) |-> ($onehot(grant) && (held_valid & grant) == grant));

    // A read never meets the write of the record ahead on one macro.
    port_single_use : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(stage0_valid && !stage0_single && stage3_valid && stage0_place[0] == stage3_place[0]));

    // A hole leaves its macro to the drain two cycles later.
    hole_kept_0 : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        $past(hole[0], 2) |-> !mem_en[0]);
    hole_kept_1 : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        $past(hole[1], 2) |-> !mem_en[1]);

    // No write lands on a half in the cycle it is claimed.
    claim_quiet : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(stage3_valid && half_claim[stage3_place[11]]));

endmodule

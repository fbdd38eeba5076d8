// ==========================================================================
// bin_free_list.sv : free chunk bitmap with a two-chunk prefetch
// ==========================================================================

module bin_free_list (
    input  logic            clk,
    input  logic            rst,

    // chunk returned after its last read
    input  logic            release_valid,
    input  logic [7:0]      release_chunk,

    // next free chunk
    input  logic            take,
    output logic            available,
    output logic [7:0]      chunk
);

    logic [255:0] free_map;

    // ----------------------------------------------------------------------
    // First free chunk, two-level search
    // ----------------------------------------------------------------------

    logic [15:0]       group_any;
    logic [15:0]       group_pick;
    logic [15:0][15:0] first_in_group;
    logic [15:0][3:0]  group_first;
    logic [255:0]      found_onehot;
    logic              found;
    logic [7:0]        found_chunk;

    always_comb begin
        for (int group = 0; group < 16; group++) begin
            group_any[group] = |free_map[16*group +: 16];
        end
        for (int group = 0; group < 16; group++) begin
            group_pick[group] = group_any[group] & ((group_any & ((16'd1 << group) - 16'd1)) == 16'd0);
            group_first[group] = 4'd0;
            for (int bit_index = 0; bit_index < 16; bit_index++) begin
                first_in_group[group][bit_index] = free_map[16*group + bit_index]
                    & ((free_map[16*group +: 16] & ((16'd1 << bit_index) - 16'd1)) == 16'd0);
                found_onehot[16*group + bit_index] = group_pick[group] & first_in_group[group][bit_index];
                group_first[group] = group_first[group] | ({4{first_in_group[group][bit_index]}} & 4'(bit_index));
            end
        end

        // one-hot picks, so the chunk number is an OR of the picked fields
        found_chunk = 8'd0;
        for (int group = 0; group < 16; group++) begin
            if (group_pick[group]) begin
                found_chunk = found_chunk | {4'(group), group_first[group]};
            end
        end
    end

    assign found = |group_any;

    // ----------------------------------------------------------------------
    // Pick register and prefetch queue
    // ----------------------------------------------------------------------

    // A found chunk leaves the map for the pick register, then a two-entry
    // queue. Both fill on registered levels only, so a take never reaches
    // the map in the same cycle, and one chunk a cycle still comes out.
    logic       picked;
    logic [7:0] picked_chunk;
    logic       move;
    logic       fetch;

    logic [1:0] queued;
    logic [7:0] queue_head;
    logic [7:0] queue_tail;

    assign move  = picked & (queued != 2'd2);
    assign fetch = ~picked | move;

    always_ff @(posedge clk) begin
        if (rst) begin
            picked <= 1'b0;
            queued <= 2'd0;
        end else begin
            if (fetch) begin
                picked <= found;
            end
            queued <= queued + {1'b0, move} - {1'b0, take};
        end
    end

    always_ff @(posedge clk) begin
        if (fetch) begin
            picked_chunk <= found_chunk;
        end
        if (take) begin
            if (move & (queued == 2'd1)) begin
                queue_head <= picked_chunk;
            end else begin
                queue_head <= queue_tail;
            end
        end else if (move & (queued == 2'd0)) begin
            queue_head <= picked_chunk;
        end
        if (move & (queued == 2'd1) & ~take) begin
            queue_tail <= picked_chunk;
        end
    end

    assign available = (queued != 2'd0);
    assign chunk = queue_head;

    // ----------------------------------------------------------------------
    // Bitmap
    // ----------------------------------------------------------------------

    logic [255:0] released;

    assign released = release_valid ? (256'd1 << release_chunk) : 256'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            free_map <= '1;
        end else begin
            free_map <= (free_map & ~(fetch ? found_onehot : 256'd0)) | released;
        end
    end

    // ----------------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------------

    take_only_when_available: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        take |-> available);

    release_not_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        release_valid |-> ~free_map[release_chunk]);

    release_not_queued: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        release_valid |-> ~((queued != 2'd0) & (queue_head == release_chunk))
                        & ~((queued == 2'd2) & (queue_tail == release_chunk))
                        & ~(picked & (picked_chunk == release_chunk)));

endmodule

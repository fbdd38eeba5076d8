// ==========================================================================
// tree_walker.sv : two-lane tree walk and bin entry builder
// ==========================================================================

module tree_walker (
    input  logic               clk,
    input  logic               rst,

    // query beats
    input  logic               walk_valid,
    output logic               walk_ready,
    input  logic [1:0][48:0]   walk_query,
    input  logic               walk_first,
    input  logic               walk_close,
    input  logic [1:0]         walk_lanes,

    // tree
    input  logic [15:0]        margin,
    input  logic [63:1][17:0]  nodes,
    input  logic               map_valid,

    // batch tables
    input  logic [1:0]         table_free,
    output logic               batch_start,
    output logic               batch_start_parity,

    // bin entries; an end element closes the batch and carries
    // parity in bit 59, the enable in bit 12 and the query count in 11:0
    output logic               entry_valid,
    input  logic               entry_ready,
    output logic [5:0]         entry_leaf,
    output logic [63:0]        entry_data,
    output logic               entry_end
);

    typedef struct packed {
        logic             valid;
        logic             close;
        logic [1:0]       live;
        logic [1:0][47:0] point;
        logic [9:0]       beat;
        logic             parity;
        logic             enable;
        logic [11:0]      queries;
    } walk_stage_t;

    // the input stage keeps the beat count, the query count follows from it
    logic [10:0] input_beats;
    logic        input_upper;

    logic advance;

    // ----------------------------------------------------------------------
    // Input stage
    // ----------------------------------------------------------------------

    logic        next_parity;
    logic        batch_parity;
    logic        batch_enable;
    logic [10:0] beats_taken;

    logic        accept;
    logic        marker;
    logic        item_parity;
    logic        item_enable;
    logic [10:0] beats_after;

    walk_stage_t stage [0:6];
    logic [1:0][4:0] path [0:6];
    logic [1:0][1:0][17:0] children [3:5];

    // A marker is an item with no lanes that closes a cut batch.
    assign marker = (walk_lanes == 2'b00);

    assign walk_ready = advance & (~walk_first | table_free[next_parity]);
    assign accept = walk_valid & walk_ready;

    assign item_parity = walk_first ? next_parity : batch_parity;
    assign item_enable = walk_first ? map_valid : batch_enable;

    always_comb begin
        if (marker) begin
            beats_after = beats_taken;
        end else if (walk_first) begin
            beats_after = 11'd1;
        end else begin
            beats_after = beats_taken + 11'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            next_parity <= 1'b0;
            batch_parity <= 1'b0;
            batch_enable <= 1'b0;
            beats_taken <= 11'd0;
            batch_start <= 1'b0;
            batch_start_parity <= 1'b0;
        end else begin
            batch_start <= accept & walk_first;
            batch_start_parity <= next_parity;
            if (accept) begin
                beats_taken <= beats_after;
                batch_parity <= item_parity;
                batch_enable <= item_enable;
                if (walk_first) begin
                    next_parity <= ~next_parity;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stage[0].valid <= 1'b0;
        end else if (advance) begin
            stage[0].valid <= accept;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            stage[0].close <= walk_close;
            stage[0].live[0] <= walk_lanes[0] & walk_query[0][48] & item_enable;
            stage[0].live[1] <= walk_lanes[1] & walk_query[1][48] & item_enable;
            stage[0].point[0] <= walk_query[0][47:0];
            stage[0].point[1] <= walk_query[1][47:0];
            stage[0].beat <= walk_first ? 10'd0 : beats_taken[9:0];
            stage[0].parity <= item_parity;
            stage[0].enable <= item_enable;
            input_beats <= beats_after;
            input_upper <= marker | walk_lanes[1];
        end
    end

    logic [11:0] input_queries;

    assign input_queries = {input_beats, 1'b0} - {11'd0, ~input_upper};

    assign path[0] = '0;

    // ----------------------------------------------------------------------
    // Levels 1 to 5
    // ----------------------------------------------------------------------

    for (genvar level = 1; level <= 5; level++) begin : g_level

        logic [1:0][4:0] path_next;

        always_comb begin
            for (int lane = 0; lane < 2; lane++) begin
                logic [17:0] node;
                logic [15:0] coordinate;

                if (level >= 4) begin
                    node = children[level-1][lane][path[level-1][lane][0]];
                end else begin
                    node = nodes[(6'd1 << (level - 1)) | {1'b0, path[level-1][lane]}];
                end
                case (node[17:16])
                    2'd0:    coordinate = stage[level-1].point[lane][15:0];
                    2'd1:    coordinate = stage[level-1].point[lane][31:16];
                    default: coordinate = stage[level-1].point[lane][47:32];
                endcase
                path_next[lane] = {path[level-1][lane][3:0], ~($signed(coordinate) < $signed(node[15:0]))};
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                stage[level].valid <= 1'b0;
            end else if (advance) begin
                stage[level].valid <= stage[level-1].valid;
            end
        end

        // Levels 3 to 5 also fetch both nodes below their own, so that the
        // next level only picks one of two.
        if (level >= 3) begin : g_children
            always_ff @(posedge clk) begin
                if (advance) begin
                    for (int lane = 0; lane < 2; lane++) begin
                        children[level][lane][0] <= nodes[6'({1'b1, path[level-1][lane][level-2:0], 1'b0})];
                        children[level][lane][1] <= nodes[6'({1'b1, path[level-1][lane][level-2:0], 1'b1})];
                    end
                end
            end
        end

        always_ff @(posedge clk) begin
            if (advance) begin
                stage[level].close <= stage[level-1].close;
                stage[level].live <= stage[level-1].live;
                stage[level].point <= stage[level-1].point;
                stage[level].beat <= stage[level-1].beat;
                stage[level].parity <= stage[level-1].parity;
                stage[level].enable <= stage[level-1].enable;
                stage[level].queries <= (level == 1) ? input_queries : stage[level-1].queries;
                path[level] <= path_next;
            end
        end

    end

    // ----------------------------------------------------------------------
    // Level 6, difference to the last split
    // ----------------------------------------------------------------------

    logic [1:0][16:0] split_difference;
    logic [1:0][16:0] difference;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic [17:0] node;
            logic [15:0] coordinate;

            node = children[5][lane][path[5][lane][0]];
            case (node[17:16])
                2'd0:    coordinate = stage[5].point[lane][15:0];
                2'd1:    coordinate = stage[5].point[lane][31:16];
                default: coordinate = stage[5].point[lane][47:32];
            endcase
            split_difference[lane] = {coordinate[15], coordinate} - {node[15], node[15:0]};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stage[6].valid <= 1'b0;
        end else if (advance) begin
            stage[6].valid <= stage[5].valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            stage[6].close <= stage[5].close;
            stage[6].live <= stage[5].live;
            stage[6].point <= stage[5].point;
            stage[6].beat <= stage[5].beat;
            stage[6].parity <= stage[5].parity;
            stage[6].enable <= stage[5].enable;
            stage[6].queries <= stage[5].queries;
            path[6] <= path[5];
            difference <= split_difference;
        end
    end

    // ----------------------------------------------------------------------
    // Leaf and sibling copy
    // ----------------------------------------------------------------------

    logic [1:0]       near;
    logic [1:0][5:0]  leaf;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic signed [17:0] offset;
            logic signed [17:0] limit;

            offset = {difference[lane][16], difference[lane]};
            limit = {2'b00, margin};
            near[lane] = (offset < limit) & (offset > -limit);
            leaf[lane] = {path[6][lane], ~difference[lane][16]};
        end
    end

    // ----------------------------------------------------------------------
    // Entry serializer
    // ----------------------------------------------------------------------

    logic             item_valid;
    logic             item_end;
    logic [3:0]       item_mask;
    logic [1:0][5:0]  item_leaf;
    logic [1:0]       item_single;
    logic [1:0][47:0] item_point;
    logic [9:0]       item_beat;
    logic             item_batch_parity;
    logic             item_batch_enable;
    logic [11:0]      item_queries;

    logic [2:0] fifo_count;
    logic       emit;
    logic [1:0] pick;
    logic       pick_is_end;
    logic       last_element;
    logic [3:0] mask_after;

    // entry 0, copy 0, entry 1, copy 1
    always_comb begin
        pick = 2'd0;
        for (int bit_index = 3; bit_index >= 0; bit_index--) begin
            if (item_mask[bit_index]) begin
                pick = 2'(bit_index);
            end
        end
    end

    assign pick_is_end = (item_mask == 4'd0);
    assign emit = item_valid & (fifo_count != 3'd4) & (~pick_is_end | item_end);

    assign mask_after = item_mask & ~(4'd1 << pick);

    // The item is done when this cycle emits its last element.
    assign last_element = pick_is_end | ((mask_after == 4'd0) & ~item_end);
    assign advance = ~item_valid | (emit & last_element) | (pick_is_end & ~item_end);

    always_ff @(posedge clk) begin
        if (rst) begin
            item_valid <= 1'b0;
            item_mask <= 4'd0;
            item_end <= 1'b0;
        end else if (advance) begin
            item_valid <= stage[6].valid;
            item_end <= stage[6].valid & stage[6].close;
            item_mask[0] <= stage[6].valid & stage[6].live[0];
            item_mask[1] <= stage[6].valid & stage[6].live[0] & near[0];
            item_mask[2] <= stage[6].valid & stage[6].live[1];
            item_mask[3] <= stage[6].valid & stage[6].live[1] & near[1];
        end else if (emit) begin
            if (pick_is_end) begin
                item_end <= 1'b0;
            end else begin
                item_mask <= mask_after;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            item_leaf <= leaf;
            item_single <= ~near;
            item_point <= stage[6].point;
            item_beat <= stage[6].beat;
            item_batch_parity <= stage[6].parity;
            item_batch_enable <= stage[6].enable;
            item_queries <= stage[6].queries;
        end
    end

    // ----------------------------------------------------------------------
    // Entry queue
    // ----------------------------------------------------------------------

    logic [3:0][5:0]  fifo_leaf;
    logic [3:0][63:0] fifo_data;
    logic [3:0]       fifo_end;
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic             fifo_pop;
    logic [5:0]       emit_leaf;
    logic [63:0]      emit_data;

    always_comb begin
        if (pick_is_end) begin
            emit_leaf = 6'd0;
            emit_data = '0;
            emit_data[59] = item_batch_parity;
            emit_data[12] = item_batch_enable;
            emit_data[11:0] = item_queries;
        end else begin
            emit_leaf = item_leaf[pick[1]] ^ {5'd0, pick[0]};
            emit_data = {3'b000, item_single[pick[1]], item_batch_parity, item_beat, pick[1], item_point[pick[1]]};
        end
    end

    always_ff @(posedge clk) begin
        if (emit) begin
            fifo_leaf[write_pointer] <= emit_leaf;
            fifo_data[write_pointer] <= emit_data;
            fifo_end[write_pointer] <= pick_is_end;
        end
    end

    assign fifo_pop = entry_valid & entry_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            write_pointer <= write_pointer + {1'b0, emit};
            read_pointer <= read_pointer + {1'b0, fifo_pop};
            fifo_count <= fifo_count + {2'd0, emit} - {2'd0, fifo_pop};
        end
    end

    assign entry_valid = (fifo_count != 3'd0);
    assign entry_leaf  = fifo_leaf[read_pointer];
    assign entry_data  = fifo_data[read_pointer];
    assign entry_end   = fifo_end[read_pointer];

    entry_queue_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        emit |-> (fifo_count != 3'd4));

    marker_only_in_batch: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (accept & marker) |-> (~walk_first & walk_close));

endmodule

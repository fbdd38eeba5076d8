// ==========================================================================
// ann_model_pkg.sv : bit-exact reference model of the engine
// ==========================================================================

package ann_model_pkg;

    // ======================================================================
    // Sizes and fixed values
    // ======================================================================

    localparam int MAP_POINTS    = 8192;
    localparam int LEAVES        = 64;
    localparam int LEAF_POINTS   = 128;
    localparam int NODES         = 64;
    localparam int TREE_BEATS    = 16;
    localparam int POINT_BEATS   = 4096;
    localparam int MAP_BEATS     = TREE_BEATS + POINT_BEATS;
    localparam int BATCH_BEATS   = 1024;
    localparam int BATCH_QUERIES = 2048;
    localparam int JOB_QUERIES   = 256;
    localparam int SATURATION    = 4095;

    localparam logic [25:0] EMPTY_DISTANCE = '1;
    localparam logic [12:0] EMPTY_ID       = '1;
    localparam logic [31:0] ID_VALUE       = 32'h414E_4E01;

    localparam logic [1:0] DEST_BATCH = 2'd0;
    localparam logic [1:0] DEST_MAP   = 2'd1;

    // register addresses
    localparam logic [9:0] REG_ID          = 10'h000;
    localparam logic [9:0] REG_STATUS      = 10'h001;
    localparam logic [9:0] REG_CONFIG      = 10'h002;
    localparam logic [9:0] REG_SCRATCH     = 10'h003;
    localparam logic [9:0] REG_CLEAR       = 10'h004;
    localparam logic [9:0] REG_BATCHES_IN  = 10'h008;
    localparam logic [9:0] REG_BATCHES_OUT = 10'h009;
    localparam logic [9:0] REG_QUERIES_IN  = 10'h00A;
    localparam logic [9:0] REG_JOBS        = 10'h00B;
    localparam logic [9:0] REG_ROUNDS      = 10'h00C;
    localparam logic [9:0] REG_DROPPED     = 10'h00D;
    localparam logic [9:0] REG_NODE        = 10'h040;

    // STATUS bits
    localparam int STATUS_MAP_VALID    = 0;
    localparam int STATUS_RESULT_READY = 1;
    localparam int STATUS_MAP_LOADING  = 2;
    localparam int STATUS_BINNING      = 3;
    localparam int STATUS_SEARCHING    = 4;
    localparam int STATUS_DRAINING     = 5;

    // ======================================================================
    // Word fields
    // ======================================================================

    function automatic logic [15:0] coordinate(logic [63:0] word, int axis);
        case (axis)
            0:       return word[15:0];
            1:       return word[31:16];
            default: return word[47:32];
        endcase
    endfunction

    function automatic logic [63:0] point_word(logic valid, logic [12:0] id, logic [15:0] x, logic [15:0] y,
                                               logic [15:0] z);
        return {valid, 2'b00, id, z, y, x};
    endfunction

    function automatic logic [63:0] query_word(logic valid, logic [15:0] x, logic [15:0] y, logic [15:0] z);
        return {valid, 15'd0, z, y, x};
    endfunction

    function automatic logic [63:0] result_word(logic found, int index, logic [25:0] distance, logic [12:0] id);
        logic [10:0] query_index;
        query_index = index[10:0];
        return {found, 13'd0, query_index, id, distance};
    endfunction

    function automatic logic [63:0] empty_result(int index);
        return result_word(1'b0, index, EMPTY_DISTANCE, EMPTY_ID);
    endfunction

    // ======================================================================
    // Distance
    // ======================================================================

    // 17-bit difference, magnitude saturated to 12 bits
    function automatic int unsigned saturated_difference(logic [15:0] a, logic [15:0] b);
        int difference;
        difference = int'($signed(a)) - int'($signed(b));
        if (difference < 0) begin
            difference = -difference;
        end
        if (difference > SATURATION) begin
            difference = SATURATION;
        end
        return int'(difference);
    endfunction

    function automatic logic [25:0] distance(logic [63:0] query, logic [63:0] point);
        int unsigned dx;
        int unsigned dy;
        int unsigned dz;
        int unsigned sum;
        dx  = saturated_difference(query[15:0], point[15:0]);
        dy  = saturated_difference(query[31:16], point[31:16]);
        dz  = saturated_difference(query[47:32], point[47:32]);
        sum = dx * dx + dy * dy + dz * dz;
        return sum[25:0];
    endfunction

    // ======================================================================
    // Engine model
    // ======================================================================

    class ann_model;

        // map as the engine holds it
        logic [63:0] points [MAP_POINTS];
        logic [17:0] nodes  [NODES];
        logic [15:0] margin;
        bit          map_valid;

        // input stream state
        bit          packet_open;
        logic [1:0]  packet_dest;
        int          packet_beats;
        bit          batch_done;
        bit          batch_map_valid;
        logic [63:0] batch_queries [BATCH_QUERIES];

        // counters as the registers show them
        int unsigned batches_in;
        int unsigned batches_out;
        int unsigned queries_in;
        int unsigned dropped;
        int unsigned jobs_least;
        int unsigned jobs_most;

        // expected output, flat, one length a batch
        logic [63:0] expected_words [$];
        int          expected_lengths [$];
        int          expected_pairs [$];

        function new();
            for (int p = 0; p < MAP_POINTS; p++) begin
                points[p] = '0;
            end
            clear_tree();
            map_valid = 1'b0;
            packet_open = 1'b0;
            packet_dest = '0;
            packet_beats = 0;
            batch_done = 1'b0;
            batch_map_valid = 1'b0;
            for (int q = 0; q < BATCH_QUERIES; q++) begin
                batch_queries[q] = '0;
            end
            clear_counters();
        endfunction

        function void clear_tree();
            for (int n = 0; n < NODES; n++) begin
                nodes[n] = '0;
            end
            margin = '0;
        endfunction

        function void clear_counters();
            batches_in  = 0;
            batches_out = 0;
            queries_in  = 0;
            dropped     = 0;
            jobs_least  = 0;
            jobs_most   = 0;
        endfunction

        // core reset, seen at the edge where it takes effect
        function void core_reset();
            clear_tree();
            clear_counters();
            map_valid = 1'b0;
            packet_open = 1'b0;
            expected_words.delete();
            expected_lengths.delete();
            expected_pairs.delete();
        endfunction

        // ==================================================================
        // Tree walk
        // ==================================================================

        function void walk(logic [63:0] query, output int leaf, output bit copied);
            int node;
            int axis;
            logic [15:0] value;
            logic [15:0] threshold;
            int difference;
            node = 1;
            copied = 1'b0;
            for (int level = 0; level < 6; level++) begin
                axis = int'(nodes[node][17:16]);
                threshold = nodes[node][15:0];
                value = coordinate(query, axis);
                if (level == 5) begin
                    difference = int'($signed(value)) - int'($signed(threshold));
                    if (difference < 0) begin
                        difference = -difference;
                    end
                    copied = (difference < int'(margin));
                end
                if ($signed(value) < $signed(threshold)) begin
                    node = 2 * node;
                end else begin
                    node = 2 * node + 1;
                end
            end
            leaf = node - 64;
        endfunction

        // ==================================================================
        // Result of one query
        // ==================================================================

        function logic [38:0] leaf_best(logic [63:0] query, int leaf);
            logic [38:0] best;
            logic [38:0] candidate;
            logic [63:0] point;
            best = '1;
            for (int i = 0; i < LEAF_POINTS; i++) begin
                point = points[leaf * LEAF_POINTS + i];
                if (point[63]) begin
                    candidate = {distance(query, point), point[60:48]};
                    if (candidate < best) begin
                        best = candidate;
                    end
                end
            end
            return best;
        endfunction

        function logic [63:0] result(logic [63:0] query, int index, bit searched);
            int leaf;
            bit copied;
            logic [38:0] best;
            logic [38:0] sibling;
            if (!searched || !query[63]) begin
                return empty_result(index);
            end
            walk(query, leaf, copied);
            best = leaf_best(query, leaf);
            if (copied) begin
                sibling = leaf_best(query, leaf ^ 1);
                if (sibling < best) begin
                    best = sibling;
                end
            end
            if (best == '1) begin
                return empty_result(index);
            end
            return result_word(1'b1, index, best[38:13], best[12:0]);
        endfunction

        // ==================================================================
        // Map packet contents
        // ==================================================================

        function logic [31:0] node_register(int n);
            if (n == 0) begin
                return {16'd0, margin};
            end
            return {14'd0, nodes[n]};
        endfunction

        function logic [127:0] tree_beat(int beat);
            logic [127:0] data;
            for (int lane = 0; lane < 4; lane++) begin
                data[32 * lane +: 32] = node_register(4 * beat + lane);
            end
            return data;
        endfunction

        function logic [127:0] point_beat(int beat);
            return {points[2 * beat + 1], points[2 * beat]};
        endfunction

        function void load_tree_beat(int beat, logic [127:0] data);
            int n;
            for (int lane = 0; lane < 4; lane++) begin
                n = 4 * beat + lane;
                if (n == 0) begin
                    margin = data[15:0];
                end else begin
                    nodes[n] = data[32 * lane +: 18];
                end
            end
        endfunction

        // ==================================================================
        // Input stream, one beat as taken
        // ==================================================================

        function void take_beat(logic [127:0] data, logic user, logic last, logic [1:0] dest);
            if (user) begin
                if (packet_open) begin
                    close_packet(1'b0);
                end
                packet_open = 1'b1;
                packet_dest = dest;
                packet_beats = 0;
                batch_done = 1'b0;
                if (dest == DEST_MAP) begin
                    map_valid = 1'b0;
                end
                if (dest == DEST_BATCH) begin
                    batch_map_valid = map_valid;
                end
            end

            // beats outside a packet are dropped
            if (!packet_open) begin
                dropped++;
                return;
            end

            packet_beats++;
            case (packet_dest)
                DEST_BATCH: begin
                    if (packet_beats <= BATCH_BEATS) begin
                        batch_queries[2 * packet_beats - 2] = data[63:0];
                        batch_queries[2 * packet_beats - 1] = data[127:64];
                    end else begin
                        dropped++;
                    end

                    // counted as taken
                    if (packet_beats == 1) begin
                        batches_in++;
                    end
                    if (packet_beats <= BATCH_BEATS) begin
                        queries_in += (last && !data[127]) ? 1 : 2;
                    end

                    // a full batch is complete at its last query beat, before TLAST
                    if (packet_beats == BATCH_BEATS) begin
                        finish_batch(batch_count(BATCH_BEATS, last));
                        batch_done = 1'b1;
                    end
                end
                DEST_MAP: begin
                    if (packet_beats <= TREE_BEATS) begin
                        load_tree_beat(packet_beats - 1, data);
                    end else if (packet_beats <= MAP_BEATS) begin
                        points[2 * (packet_beats - TREE_BEATS - 1)]     = data[63:0];
                        points[2 * (packet_beats - TREE_BEATS - 1) + 1] = data[127:64];
                    end else begin
                        dropped++;
                    end
                end
                default: begin
                    dropped++;
                end
            endcase

            if (last) begin
                close_packet(1'b1);
            end
        endfunction

        // two queries a beat, less the upper lane of a beat with TLAST when it is not valid
        function int batch_count(int beats, bit at_last);
            int count;
            count = 2 * beats;
            if (at_last && !batch_queries[count - 1][63]) begin
                count--;
            end
            return count;
        endfunction

        // a packet ends at TLAST, or early when cut by TUSER
        function void close_packet(bit at_last);
            packet_open = 1'b0;
            case (packet_dest)
                DEST_BATCH: begin
                    if (!batch_done) begin
                        finish_batch(batch_count(packet_beats, at_last));
                    end
                end
                DEST_MAP: begin
                    map_valid = (packet_beats >= MAP_BEATS);
                end
                default: begin
                end
            endcase
        endfunction

        function void finish_batch(int count);
            int leaf;
            bit copied;
            int pairs;
            int entries_valid [LEAVES];
            int entries_all [LEAVES];
            for (int l = 0; l < LEAVES; l++) begin
                entries_valid[l] = 0;
                entries_all[l] = 0;
            end
            pairs = 0;
            for (int q = 0; q < count; q++) begin
                expected_words.push_back(result(batch_queries[q], q, batch_map_valid));
                walk(batch_queries[q], leaf, copied);
                entries_all[leaf]++;
                if (copied) begin
                    entries_all[leaf ^ 1]++;
                end
                if (batch_queries[q][63]) begin
                    pairs += copied ? 2 : 1;
                    entries_valid[leaf]++;
                    if (copied) begin
                        entries_valid[leaf ^ 1]++;
                    end
                end
            end
            expected_lengths.push_back(count);
            expected_pairs.push_back(batch_map_valid ? pairs : 0);

            // jobs without a round; invalid queries may or may not be binned
            if (batch_map_valid) begin
                for (int l = 0; l < LEAVES; l++) begin
                    jobs_least += (entries_valid[l] + JOB_QUERIES - 1) / JOB_QUERIES;
                    jobs_most  += (entries_all[l] + JOB_QUERIES - 1) / JOB_QUERIES;
                end
            end
        endfunction

    endclass

endpackage

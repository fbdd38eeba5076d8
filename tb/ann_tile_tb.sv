// ==========================================================================
// ann_tile_tb.sv : self-checking testbench of the search tile
// ==========================================================================

`timescale 1ns / 1ps

module ann_tile_tb;

    import ann_pkg::*;

    // ======================================================================
    // Constants
    // ======================================================================

    localparam int LEAF_POINTS  = 128;
    localparam int MAX_COUNT    = 256;
    localparam int RING         = 16;
    localparam int RING_LIVE    = 6;
    localparam int KEYS         = 4096;
    localparam int PASS_LIMIT   = 160;
    localparam int STALL_LIMIT  = 4000;
    localparam int CYCLE_LIMIT  = 300000;

    // The tile may synchronize its reset again, so its ports are held to be
    // quiet only from the fourth edge at which rst_n is sampled low.
    localparam int RESET_LATENCY = 4;

    localparam logic [25:0] EMPTY_DISTANCE = '1;
    localparam logic [12:0] EMPTY_ID       = '1;

    // leaf and query patterns
    localparam int KIND_CLUSTER  = 0;
    localparam int KIND_UNIFORM  = 1;
    localparam int KIND_TIES     = 2;
    localparam int KIND_SPARSE   = 3;
    localparam int KIND_EMPTY    = 4;
    localparam int KIND_EXTREME  = 5;
    localparam int KIND_BOUNDARY = 6;
    localparam int KIND_NEAR     = 7;
    localparam int KINDS         = 8;

    // ======================================================================
    // Clock, reset and run settings
    // ======================================================================

    real   period_ns = 0.7407;
    string test_name = "workload";
    int    seed      = 1;

    logic clk        = 1'b0;
    logic rst_n      = 1'b0;
    logic hold_reset = 1'b1;
    logic armed      = 1'b0;

    int unsigned cycle = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        rst_n <= !hold_reset;
    end

    // traffic knobs, changed by the sequence at falling edges
    int jobs_target      = 0;
    int job_gap_pct      = 0;
    int query_gap_pct    = 0;
    int fetch_ready_pct  = 100;
    int leaf_delay_min   = 6;
    int leaf_delay_max   = 6;
    int result_ready_pct = 100;
    int stretch_pct      = 0;
    int stretch_min      = 0;
    int stretch_max      = 0;
    int count_mode       = 0;
    int fixed_count      = 32;
    int fixed_kind       = KIND_CLUSTER;
    logic random_kind    = 1'b0;

    // scripted jobs of the edge-case run
    int script_length = 0;
    int script_kind  [0:31];
    int script_count [0:31];
    int script_leaf  [0:31];

    // ======================================================================
    // Device under test
    // ======================================================================

    logic        job_valid    = 1'b0;
    logic        job_ready;
    logic [5:0]  job_leaf     = '0;
    logic [8:0]  job_count    = '0;
    logic        query_valid  = 1'b0;
    logic        query_ready;
    logic [63:0] query_data   = '0;
    logic        fetch_valid;
    logic        fetch_ready  = 1'b0;
    logic [5:0]  fetch_leaf;
    logic        leaf_valid   = 1'b0;
    logic        leaf_ready;
    logic [63:0] leaf_data    = '0;
    logic        result_valid;
    logic        result_ready = 1'b0;
    logic [51:0] result_data;
    logic [3:0]  scan_out;

    ann_tile dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (4'b0000),
        .scan_out     (scan_out),
        .job_valid    (job_valid),
        .job_ready    (job_ready),
        .job_leaf     (job_leaf),
        .job_count    (job_count),
        .query_valid  (query_valid),
        .query_ready  (query_ready),
        .query_data   (query_data),
        .fetch_valid  (fetch_valid),
        .fetch_ready  (fetch_ready),
        .fetch_leaf   (fetch_leaf),
        .leaf_valid   (leaf_valid),
        .leaf_ready   (leaf_ready),
        .leaf_data    (leaf_data),
        .result_valid (result_valid),
        .result_ready (result_ready),
        .result_data  (result_data)
    );

    // ======================================================================
    // Failure reporting
    // ======================================================================

    int failures = 0;

    task automatic fail(input string message);
        failures++;
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
        if (failures >= 5) begin
            $error("BENCH FAIL: stopping after %0d failures", failures);
            $finish;
        end
    endtask

    // ======================================================================
    // Random numbers
    // ======================================================================

    // Each process keeps its own generator, so that the order in which a
    // simulator runs the processes at one edge does not change the traffic.
    function automatic int unsigned draw(inout logic [63:0] state, input int unsigned range);
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        return state[47:16] % range;
    endfunction

    function automatic logic chance(inout logic [63:0] state, input int percent);
        return draw(state, 100) < percent;
    endfunction

    function automatic logic [63:0] seed_state(input int base, input int salt);
        logic [63:0] state;
        state = {32'(base) ^ 32'h9E37_79B9, 32'(salt) * 32'h85EB_CA6B + 32'h1};
        return state;
    endfunction

    // ======================================================================
    // Reference distance
    // ======================================================================

    function automatic logic [11:0] axis_magnitude(input logic [15:0] query, input logic [15:0] point);
        logic [16:0] difference;
        logic [16:0] magnitude;
        difference = {query[15], query} - {point[15], point};
        magnitude  = difference[16] ? 17'(-difference) : difference;
        return (magnitude > 17'd4095) ? 12'd4095 : magnitude[11:0];
    endfunction

    function automatic logic [25:0] distance(input logic [63:0] query, input logic [63:0] point);
        logic [25:0] sum;
        logic [11:0] magnitude;
        sum = '0;
        for (int axis = 0; axis < 3; axis++) begin
            magnitude = axis_magnitude(query[16*axis +: 16], point[16*axis +: 16]);
            sum = sum + 26'(magnitude) * 26'(magnitude);
        end
        return sum;
    endfunction

    // ======================================================================
    // Job store
    // ======================================================================

    // Jobs are numbered from 0 in the order presented. A job's slot in the
    // ring is its number modulo RING, and at most RING_LIVE are unfinished.
    int          jobs_made   = 0;
    int          jobs_taken  = 0;
    int          jobs_closed = 0;
    logic [5:0]  ring_leaf   [0:RING-1];
    int          ring_count  [0:RING-1];
    logic [63:0] ring_points [0:RING*LEAF_POINTS-1];
    logic [63:0] ring_entry  [0:RING*MAX_COUNT-1];

    // expected results by key {parity, query index}
    logic [51:0] expect_data [0:KEYS-1];
    int          expect_job  [0:KEYS-1];
    logic [7:0]  expect_tag  [0:KEYS-1];
    logic [7:0]  taken_tag   [0:KEYS-1];

    initial begin
        for (int key = 0; key < KEYS; key++) begin
            expect_data[key] = '0;
            expect_job[key]  = 0;
            expect_tag[key]  = '0;
            taken_tag[key]   = '0;
        end
        for (int slot = 0; slot < RING; slot++) begin
            ring_leaf[slot]  = '0;
            ring_count[slot] = 0;
        end
        for (int word = 0; word < RING*LEAF_POINTS; word++) begin
            ring_points[word] = '0;
        end
        for (int word = 0; word < RING*MAX_COUNT; word++) begin
            ring_entry[word] = '0;
        end
    end

    // ======================================================================
    // Job generator
    // ======================================================================

    logic [63:0] rng_job;
    logic [10:0] key_counter [0:1];

    function automatic logic [15:0] near(inout logic [63:0] state, input logic [15:0] centre, input int spread);
        int value;
        value = int'(signed'(centre)) + int'(draw(state, 2 * spread + 1)) - spread;
        if (value > 32767) begin
            value = 32767;
        end
        if (value < -32768) begin
            value = -32768;
        end
        return 16'(value);
    endfunction

    function automatic logic [15:0] extreme(inout logic [63:0] state);
        case (draw(state, 8))
            0:       return 16'h8000;
            1:       return 16'h7FFF;
            2:       return 16'h8001;
            3:       return 16'h7FFE;
            4:       return 16'h0000;
            5:       return 16'hFFFF;
            6:       return 16'h0FFF;
            default: return 16'hF000;
        endcase
    endfunction

    function automatic logic [63:0] make_point(input logic valid, input logic [12:0] id,
                                               input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
        return {valid, 2'b00, id, z, y, x};
    endfunction

    // Offsets of a boundary point straddle the saturation limit on each axis.
    function automatic logic [15:0] boundary_offset(inout logic [63:0] state, input logic [15:0] centre);
        int offset;
        case (draw(state, 4))
            0:       offset = 4093 + int'(draw(state, 6));
            1:       offset = -4093 - int'(draw(state, 6));
            default: offset = int'(draw(state, 9)) - 4;
        endcase
        return 16'(int'(signed'(centre)) + offset);
    endfunction

    task automatic generate_job(input int number, input int kind, input int count, input logic [5:0] leaf);
        int          slot;
        int          spread;
        logic [15:0] centre [0:2];
        logic [15:0] base   [0:7][0:2];
        logic [15:0] coord  [0:2];
        logic [63:0] point;
        logic        valid;
        logic [12:0] id;
        logic        parity;
        logic        single;
        logic [10:0] index;
        logic [63:0] entry;
        logic [25:0] best_distance;
        logic [12:0] best_id;
        logic [25:0] candidate;
        int          key;
        int          source;

        slot = number % RING;
        ring_leaf[slot]  = leaf;
        ring_count[slot] = count;

        // centre of the job's points and queries, clear of the coordinate limits
        for (int axis = 0; axis < 3; axis++) begin
            centre[axis] = 16'(int'(draw(rng_job, 40001)) - 20000);
        end
        case (draw(rng_job, 4))
            0:       spread = 8;
            1:       spread = 200;
            2:       spread = 2000;
            default: spread = 6000;
        endcase
        for (int group = 0; group < 8; group++) begin
            for (int axis = 0; axis < 3; axis++) begin
                base[group][axis] = near(rng_job, centre[axis], spread);
            end
        end

        // leaf points
        for (int number_in_leaf = 0; number_in_leaf < LEAF_POINTS; number_in_leaf++) begin
            valid = draw(rng_job, 10) != 0;
            id    = 13'(draw(rng_job, 8192));
            for (int axis = 0; axis < 3; axis++) begin
                case (kind)
                    KIND_UNIFORM:  coord[axis] = 16'(draw(rng_job, 65536));
                    KIND_EXTREME:  coord[axis] = extreme(rng_job);
                    KIND_BOUNDARY: coord[axis] = boundary_offset(rng_job, centre[axis]);
                    KIND_TIES:     coord[axis] = base[number_in_leaf % 8][axis];
                    default:       coord[axis] = near(rng_job, centre[axis], spread);
                endcase
            end
            case (kind)
                KIND_EMPTY: begin
                    valid = 1'b0;
                end
                KIND_SPARSE: begin
                    valid = (number_in_leaf == 0) || (number_in_leaf == LEAF_POINTS - 1) || (draw(rng_job, 32) == 0);
                end
                KIND_TIES: begin
                    // duplicates of one position get falling, then rising IDs
                    if (number_in_leaf < LEAF_POINTS / 2) begin
                        id = 13'(8191 - number_in_leaf * 61);
                    end
                    else begin
                        id = 13'(number_in_leaf * 37);
                    end
                end
                default: begin
                end
            endcase
            ring_points[slot*LEAF_POINTS + number_in_leaf] = make_point(valid, id, coord[0], coord[1], coord[2]);
        end

        // query entries, each with a key not in flight
        parity = 1'(draw(rng_job, 2));
        for (int position = 0; position < count; position++) begin
            case (kind)
                KIND_UNIFORM: begin
                    for (int axis = 0; axis < 3; axis++) begin
                        coord[axis] = 16'(draw(rng_job, 65536));
                    end
                end
                KIND_EXTREME: begin
                    for (int axis = 0; axis < 3; axis++) begin
                        coord[axis] = extreme(rng_job);
                    end
                end
                KIND_BOUNDARY: begin
                    for (int axis = 0; axis < 3; axis++) begin
                        coord[axis] = near(rng_job, centre[axis], 2);
                    end
                end
                KIND_TIES: begin
                    // halfway between two duplicated positions, or on one
                    source = int'(draw(rng_job, 8));
                    for (int axis = 0; axis < 3; axis++) begin
                        if (draw(rng_job, 2) == 0) begin
                            coord[axis] = base[source][axis];
                        end
                        else begin
                            coord[axis] = 16'((int'(signed'(base[source][axis])) + int'(signed'(base[(source + 1) % 8][axis]))) / 2);
                        end
                    end
                end
                KIND_SPARSE, KIND_NEAR: begin
                    // on top of a leaf point, often an invalid one
                    point = ring_points[slot*LEAF_POINTS + int'(draw(rng_job, LEAF_POINTS))];
                    for (int axis = 0; axis < 3; axis++) begin
                        coord[axis] = point[16*axis +: 16];
                    end
                    if (draw(rng_job, 3) == 0) begin
                        coord[0] = near(rng_job, coord[0], 3);
                    end
                end
                default: begin
                    for (int axis = 0; axis < 3; axis++) begin
                        coord[axis] = near(rng_job, centre[axis], spread);
                    end
                end
            endcase

            single = 1'(draw(rng_job, 2));
            index  = key_counter[parity] * 11'd1237 + 11'd511;
            key_counter[parity] = key_counter[parity] + 11'd1;
            entry  = {3'b000, single, parity, index, coord[2], coord[1], coord[0]};
            ring_entry[slot*MAX_COUNT + position] = entry;

            best_distance = EMPTY_DISTANCE;
            best_id       = EMPTY_ID;
            for (int number_in_leaf = 0; number_in_leaf < LEAF_POINTS; number_in_leaf++) begin
                point = ring_points[slot*LEAF_POINTS + number_in_leaf];
                if (point[63]) begin
                    candidate = distance(entry, point);
                    if ((candidate < best_distance) || ((candidate == best_distance) && (point[60:48] < best_id))) begin
                        best_distance = candidate;
                        best_id       = point[60:48];
                    end
                end
            end

            key = int'({parity, index});
            expect_data[key] = {single, parity, index, best_id, best_distance};
            expect_job[key]  = number;
            expect_tag[key]  = expect_tag[key] + 8'd1;
        end
    endtask

    function automatic int pick_count(inout logic [63:0] state);
        case (count_mode)
            0: return fixed_count;
            2: begin
                case (draw(state, 4))
                    0:       return MAX_COUNT - int'(draw(state, 4));
                    1:       return 1 + int'(draw(state, 8));
                    default: return MAX_COUNT / 2 + int'(draw(state, MAX_COUNT / 2 + 1));
                endcase
            end
            default: begin
                case (draw(state, 3))
                    0:       return 1 + int'(draw(state, QUERY_SLOTS));
                    1:       return 1 + int'(draw(state, 4 * QUERY_SLOTS));
                    default: return 1 + int'(draw(state, MAX_COUNT));
                endcase
            end
        endcase
    endfunction

    // ======================================================================
    // Job link
    // ======================================================================

    int         kind_now;
    int         count_now;
    logic [5:0] leaf_now;
    logic       job_first = 1'b0;

    // A job is always presented in the first cycle after a reset ends.
    always @(posedge clk) begin
        if (hold_reset) begin
            job_valid  <= 1'b0;
            jobs_taken <= jobs_made;
            job_first  <= 1'b1;
        end
        else begin
            job_first <= 1'b0;
            if (job_valid && job_ready) begin
                jobs_taken <= jobs_taken + 1;
            end
            if (!job_valid || job_ready) begin
                if ((jobs_made < jobs_target) && (jobs_made - jobs_closed < RING_LIVE) && (job_first || !chance(rng_job, job_gap_pct))) begin
                    if (script_length > 0) begin
                        kind_now  = script_kind[jobs_made % script_length];
                        count_now = script_count[jobs_made % script_length];
                        leaf_now  = 6'(script_leaf[jobs_made % script_length]);
                    end
                    else begin
                        kind_now  = random_kind ? int'(draw(rng_job, KINDS)) : fixed_kind;
                        count_now = pick_count(rng_job);
                        leaf_now  = 6'(draw(rng_job, 64));
                    end
                    generate_job(jobs_made, kind_now, count_now, leaf_now);
                    job_valid <= 1'b1;
                    job_leaf  <= leaf_now;
                    job_count <= 9'(count_now);
                    jobs_made <= jobs_made + 1;
                end
                else begin
                    job_valid <= 1'b0;
                end
            end
        end
    end

    // ======================================================================
    // Query link
    // ======================================================================

    logic [63:0] rng_query;
    int          query_job   = 0;
    int          query_place = 0;

    always @(posedge clk) begin
        if (hold_reset) begin
            query_valid <= 1'b0;
            query_job   <= jobs_made;
            query_place <= 0;
        end
        else begin
            int job;
            int place;
            job   = query_job;
            place = query_place;
            if (query_valid && query_ready) begin
                place++;
                if (place == ring_count[job % RING]) begin
                    job++;
                    place = 0;
                end
            end
            if (query_valid && !query_ready) begin
                query_valid <= 1'b1;
            end
            else if ((job < jobs_made) && !chance(rng_query, query_gap_pct)) begin
                query_valid <= 1'b1;
                query_data  <= ring_entry[(job % RING)*MAX_COUNT + place];
            end
            else begin
                query_valid <= 1'b0;
            end
            query_job   <= job;
            query_place <= place;
        end
    end

    // ======================================================================
    // Fetch link
    // ======================================================================

    logic [63:0] rng_fetch;
    int          fetches = 0;
    int unsigned leaf_due [0:RING-1];

    always @(posedge clk) begin
        if (hold_reset) begin
            fetch_ready <= 1'b0;
            fetches     <= jobs_made;
        end
        else begin
            if (fetch_valid && fetch_ready) begin
                if (fetches >= jobs_taken) begin
                    fail($sformatf("fetch of leaf %0d with no job taken for it", fetch_leaf));
                end
                else if (fetch_leaf !== ring_leaf[fetches % RING]) begin
                    fail($sformatf("fetch of leaf %0d for job %0d of leaf %0d", fetch_leaf, fetches, ring_leaf[fetches % RING]));
                end
                leaf_due[fetches % RING] <= cycle + 32'(leaf_delay_min) + draw(rng_fetch, 32'(leaf_delay_max - leaf_delay_min + 1));
                fetches <= fetches + 1;
            end
            fetch_ready <= chance(rng_fetch, fetch_ready_pct);
        end
    end

    // ======================================================================
    // Leaf link
    // ======================================================================

    int leaf_job   = 0;
    int leaf_point = 0;

    // Once its first point is out, a leaf goes on at one point a cycle, as
    // the spine's fetch path delivers it, and stalls only on leaf_ready.
    always @(posedge clk) begin
        if (hold_reset) begin
            leaf_valid <= 1'b0;
            leaf_job   <= jobs_made;
            leaf_point <= 0;
        end
        else begin
            int job;
            int point_number;
            job          = leaf_job;
            point_number = leaf_point;
            if (leaf_valid && leaf_ready) begin
                point_number++;
                if (point_number == LEAF_POINTS) begin
                    job++;
                    point_number = 0;
                end
            end
            if ((job < fetches) && ((point_number > 0) || (cycle >= leaf_due[job % RING]))) begin
                leaf_valid <= 1'b1;
                leaf_data  <= ring_points[(job % RING)*LEAF_POINTS + point_number];
            end
            else begin
                leaf_valid <= 1'b0;
            end
            leaf_job   <= job;
            leaf_point <= point_number;
        end
    end

    // ======================================================================
    // Result link
    // ======================================================================

    logic [63:0] rng_result;
    logic [63:0] rng_main;
    int          job_results [0:RING-1];
    int          results_taken  = 0;
    int          stretch_left   = 0;
    int unsigned pass_start     = 0;
    int          pass_interval  = 0;
    logic        result_waiting = 1'b0;
    logic [51:0] result_held    = '0;

    initial begin
        for (int slot = 0; slot < RING; slot++) begin
            job_results[slot] = 0;
        end
    end

    always @(posedge clk) begin
        if (hold_reset) begin
            result_ready   <= 1'b0;
            result_waiting <= 1'b0;
            stretch_left   <= 0;
            if (jobs_closed != jobs_made) begin
                for (int key = 0; key < KEYS; key++) begin
                    taken_tag[key] = expect_tag[key];
                end
                for (int slot = 0; slot < RING; slot++) begin
                    job_results[slot] = 0;
                end
                jobs_closed <= jobs_made;
            end
        end
        else if (armed) begin
            int key;
            int slot;

            // valid held with stable data until taken
            if (result_waiting && (!result_valid || (result_data !== result_held))) begin
                fail($sformatf("result %h withdrawn or changed before it was taken", result_held));
            end
            result_waiting <= result_valid && !result_ready;
            result_held    <= result_data;

            if (result_valid && result_ready) begin
                key = int'(result_data[50:39]);
                if (taken_tag[key] == expect_tag[key]) begin
                    fail($sformatf("result %h for no query entry in flight", result_data));
                end
                else begin
                    if (result_data !== expect_data[key]) begin
                        fail($sformatf("result %h, expected %h (job %0d)", result_data, expect_data[key], expect_job[key]));
                    end
                    taken_tag[key] = expect_tag[key];
                    slot = expect_job[key] % RING;
                    job_results[slot] = job_results[slot] + 1;
                end

                // a pass starts at every QUERY_SLOTS-th result beat of full passes
                if (results_taken % QUERY_SLOTS == 0) begin
                    if (results_taken >= 3 * QUERY_SLOTS) begin
                        if (int'(cycle - pass_start) > pass_interval) begin
                            pass_interval <= int'(cycle - pass_start);
                        end
                    end
                    pass_start <= cycle;
                end
                results_taken <= results_taken + 1;
            end

            // jobs close in order once every result is in
            slot = jobs_closed % RING;
            if ((jobs_closed < jobs_taken) && (job_results[slot] == ring_count[slot])) begin
                job_results[slot] = 0;
                jobs_closed <= jobs_closed + 1;
            end

            // ready pattern with long stalls
            if (stretch_left > 0) begin
                result_ready <= 1'b0;
                stretch_left <= stretch_left - 1;
            end
            else if (chance(rng_result, stretch_pct)) begin
                result_ready <= 1'b0;
                stretch_left <= stretch_min + int'(draw(rng_result, 32'(stretch_max - stretch_min + 1)));
            end
            else begin
                result_ready <= chance(rng_result, result_ready_pct);
            end
        end
    end

    // ======================================================================
    // Port checks
    // ======================================================================

    int          low_edges     = 0;
    int          idle_cycles   = 0;
    logic        fetch_waiting = 1'b0;
    logic [5:0]  fetch_held    = '0;

    always @(posedge clk) begin
        // quiet ports during reset
        if (!rst_n) begin
            low_edges <= low_edges + 1;
            if ((low_edges >= RESET_LATENCY) && (job_ready !== 1'b0 || query_ready !== 1'b0 || leaf_ready !== 1'b0 ||
                                                 fetch_valid !== 1'b0 || result_valid !== 1'b0)) begin
                fail($sformatf("handshake output high in reset: job_ready %b query_ready %b leaf_ready %b fetch_valid %b result_valid %b",
                               job_ready, query_ready, leaf_ready, fetch_valid, result_valid));
            end
        end
        else begin
            low_edges <= 0;
        end

        if (armed && rst_n) begin
            if ($isunknown({job_ready, query_ready, leaf_ready, fetch_valid, result_valid})) begin
                fail("handshake output unknown after reset");
            end

            // fetch request held until taken
            if (fetch_waiting && (!fetch_valid || (fetch_leaf !== fetch_held))) begin
                fail($sformatf("fetch of leaf %0d withdrawn or changed before it was taken", fetch_held));
            end
            fetch_waiting <= fetch_valid && !fetch_ready;
            fetch_held    <= fetch_leaf;

            // progress watchdog
            if ((job_valid && job_ready) || (query_valid && query_ready) || (fetch_valid && fetch_ready) ||
                (leaf_valid && leaf_ready) || (result_valid && result_ready) || (jobs_closed == jobs_made)) begin
                idle_cycles <= 0;
            end
            else begin
                idle_cycles <= idle_cycles + 1;
                if (idle_cycles == STALL_LIMIT) begin
                    fail($sformatf("no transfer for %0d cycles with %0d jobs open (taken %0d, fetched %0d, leaves sent %0d, queries sent to job %0d)",
                                   STALL_LIMIT, jobs_made - jobs_closed, jobs_taken, fetches, leaf_job, query_job));
                end
            end
        end
        else begin
            fetch_waiting <= 1'b0;
            idle_cycles   <= 0;
        end

        if (cycle == CYCLE_LIMIT) begin
            fail("cycle limit reached");
            $finish;
        end
    end

    // ======================================================================
    // Sequence
    // ======================================================================

    int reset_length;

    task automatic apply_reset();
        @(negedge clk);
        hold_reset = 1'b1;
        repeat (reset_length) @(negedge clk);
        hold_reset = 1'b0;
    endtask

    // Waits at falling edges for every job to close, or for the stall
    // check to give up.
    task automatic wait_closed();
        while ((jobs_closed < jobs_target) && (failures == 0)) begin
            @(negedge clk);
        end
    endtask

    task automatic settle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic check_pass_interval();
        $display("FIGURE pass_cycles %0d", pass_interval);
        if (pass_interval > PASS_LIMIT) begin
            fail($sformatf("longest pass interval %0d cycles is over the limit of %0d", pass_interval, PASS_LIMIT));
        end
        if (pass_interval == 0) begin
            fail("no pass interval was measured");
        end
    endtask

    task automatic until_transfer(input int link);
        do begin
            @(negedge clk);
        end while ((failures == 0) && !((link == 0) && job_valid && job_ready) && !((link == 1) && query_valid && query_ready) &&
                   !((link == 2) && fetch_valid && fetch_ready) && !((link == 3) && leaf_valid && leaf_ready) &&
                   !((link == 4) && result_valid && result_ready));
    endtask

    // Waits for one of the places at which a reset is tested.
    task automatic reset_at(input int place);
        case (place)
            0: begin
                // mid leaf
                until_transfer(3);
                settle(int'(draw(rng_main, 100)));
            end
            1: begin
                // mid results
                until_transfer(4);
            end
            2: begin
                // mid pass, some way after a pass's results
                until_transfer(4);
                settle(20 + int'(draw(rng_main, 100)));
            end
            3: begin
                // mid job, between its query entries
                until_transfer(1);
                settle(int'(draw(rng_main, 4)));
            end
            4: begin
                // at a job transfer
                until_transfer(0);
            end
            5: begin
                // at a fetch transfer
                until_transfer(2);
            end
            6: begin
                // soon after the last reset
                settle(int'(draw(rng_main, 40)));
            end
            default: begin
                settle(int'(draw(rng_main, 2000)));
            end
        endcase
    endtask

    task automatic random_traffic();
        count_mode       = 1;
        random_kind      = 1'b1;
        job_gap_pct      = 30;
        query_gap_pct    = 25;
        fetch_ready_pct  = 60;
        leaf_delay_min   = 6;
        leaf_delay_max   = 60;
        result_ready_pct = 70;
        stretch_pct      = 1;
        stretch_min      = 5;
        stretch_max      = 60;
    endtask

    task automatic edge_script();
        script_kind[0]  = KIND_EMPTY;    script_count[0]  = QUERY_SLOTS;     script_leaf[0]  = 0;
        script_kind[1]  = KIND_CLUSTER;  script_count[1]  = MAX_COUNT;       script_leaf[1]  = 63;
        script_kind[2]  = KIND_CLUSTER;  script_count[2]  = 1;               script_leaf[2]  = 21;
        script_kind[3]  = KIND_NEAR;     script_count[3]  = QUERY_SLOTS + 1; script_leaf[3]  = 42;
        script_kind[4]  = KIND_EXTREME;  script_count[4]  = 40;              script_leaf[4]  = 1;
        script_kind[5]  = KIND_EXTREME;  script_count[5]  = QUERY_SLOTS;     script_leaf[5]  = 62;
        script_kind[6]  = KIND_TIES;     script_count[6]  = 33;              script_leaf[6]  = 2;
        script_kind[7]  = KIND_BOUNDARY; script_count[7]  = 48;              script_leaf[7]  = 61;
        script_kind[8]  = KIND_SPARSE;   script_count[8]  = QUERY_SLOTS;     script_leaf[8]  = 4;
        script_kind[9]  = KIND_EMPTY;    script_count[9]  = 1;               script_leaf[9]  = 59;
        script_kind[10] = KIND_TIES;     script_count[10] = 2*QUERY_SLOTS-1; script_leaf[10] = 8;
        script_kind[11] = KIND_UNIFORM;  script_count[11] = MAX_COUNT - 1;   script_leaf[11] = 55;
        script_kind[12] = KIND_CLUSTER;  script_count[12] = 1;               script_leaf[12] = 16;
        script_kind[13] = KIND_BOUNDARY; script_count[13] = QUERY_SLOTS - 1; script_leaf[13] = 47;
        script_length   = 14;
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        rng_job        = seed_state(seed, 1);
        rng_query      = seed_state(seed, 2);
        rng_fetch      = seed_state(seed, 3);
        rng_result     = seed_state(seed, 4);
        rng_main       = seed_state(seed, 5);
        key_counter[0] = 11'(seed * 97);
        key_counter[1] = 11'(seed * 389);

        // minimum length of rst_n: 64 clk cycles and 5 register-clock cycles of 5 ns
        reset_length = 64;
        if (real'(reset_length) * period_ns < 25.0) begin
            reset_length = int'($ceil(25.0 / period_ns));
        end

        $display("ann_tile_tb: test %s, seed %0d, period %0.4f ns, QUERY_SLOTS %0d", test_name, seed, period_ns, QUERY_SLOTS);
        settle(4);
        apply_reset();
        armed = 1'b1;

        case (test_name)
            // back-to-back full passes for the rate and the power activity
            "workload": begin
                fixed_count = 2 * QUERY_SLOTS;
                jobs_target = 24;
                wait_closed();
                check_pass_interval();
            end

            // full bins: back-to-back jobs of 256 queries
            "full": begin
                fixed_count = MAX_COUNT;
                jobs_target = 5;
                wait_closed();
                check_pass_interval();
            end

            "random": begin
                random_traffic();
                jobs_target = 28;
                wait_closed();
            end

            "edge": begin
                edge_script();
                job_gap_pct     = 10;
                query_gap_pct   = 10;
                fetch_ready_pct = 80;
                leaf_delay_max  = 20;
                jobs_target     = script_length;
                wait_closed();
            end

            // resets at the points listed in reset_at, from random traffic
            "reset": begin
                random_traffic();
                jobs_target = 1000;
                settle(300 + int'(draw(rng_main, 1500)));
                for (int round = 0; round < 10; round++) begin
                    reset_at(round % 8);
                    apply_reset();
                end
                jobs_target = jobs_made + 6;
                wait_closed();
            end

            "backpressure": begin
                random_traffic();
                result_ready_pct = 50;
                stretch_pct      = 3;
                stretch_min      = 150;
                stretch_max      = 600;
                jobs_target      = 10;
                wait_closed();
            end

            // large jobs with no gaps on the query link, so the queue runs full
            "queue": begin
                count_mode       = 2;
                random_kind      = 1'b1;
                leaf_delay_max   = 12;
                result_ready_pct = 90;
                stretch_pct      = 1;
                stretch_min      = 50;
                stretch_max      = 300;
                jobs_target      = 10;
                wait_closed();
            end

            default: begin
                fail($sformatf("unknown test %s", test_name));
            end
        endcase

        // nothing more may come out
        settle(400);
        if (jobs_closed != jobs_made) begin
            fail($sformatf("%0d jobs not finished", jobs_made - jobs_closed));
        end
        if (fetches != jobs_taken) begin
            fail($sformatf("%0d fetches for %0d jobs taken", fetches - jobs_made + jobs_taken, jobs_taken));
        end
        $display("ann_tile_tb: %0d jobs, %0d results, %0d cycles", jobs_made, results_taken, cycle);
        if (failures == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $error("BENCH FAIL: %0d failures", failures);
        end
        $finish;
    end

endmodule

// ==========================================================================
// leaf_fetch_tb.sv : testbench of the spine's leaf-fetch path
// ==========================================================================

`timescale 1ns / 1ps

module leaf_fetch_tb;

    // ======================================================================
    // Constants
    // ======================================================================

    localparam int TILE_COUNT    = 4;
    localparam int BANKS         = 8;
    localparam int BANK_WORDS    = 256;
    localparam int LEAF_POINTS   = 128;
    localparam int FIRST_LIMIT   = 7;
    localparam int SHARED_LIMIT  = FIRST_LIMIT + TILE_COUNT - 1;
    localparam int REQUEST_DEPTH = 4;
    localparam int STALL_LIMIT   = 2000;
    localparam int CYCLE_LIMIT   = 200000;

    // ======================================================================
    // Clock, reset and run settings
    // ======================================================================

    real   period_ns = 0.7407;
    string test_name = "directed";
    int    seed      = 1;

    logic clk   = 1'b0;
    logic rst   = 1'b1;
    logic armed = 1'b0;

    int unsigned cycle = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ======================================================================
    // Device under test
    // ======================================================================

    logic                    map_wr_valid = 1'b0;
    logic [2:0]              map_wr_bank  = '0;
    logic [7:0]              map_wr_addr  = '0;
    logic [255:0]            map_wr_data  = '0;
    logic [3:0]              fetch_valid  = '0;
    logic [3:0]              fetch_ready;
    logic [3:0][5:0]         fetch_leaf   = '0;
    logic [3:0]              leaf_valid;
    logic [3:0]              leaf_ready   = '0;
    logic [3:0][63:0]        leaf_data;
    logic [3:0]              fetch_clear;

    leaf_fetch dut (
        .clk          (clk),
        .rst          (rst),
        .map_wr_valid (map_wr_valid),
        .map_wr_bank  (map_wr_bank),
        .map_wr_addr  (map_wr_addr),
        .map_wr_data  (map_wr_data),
        .fetch_valid  (fetch_valid),
        .fetch_ready  (fetch_ready),
        .fetch_leaf   (fetch_leaf),
        .leaf_valid   (leaf_valid),
        .leaf_ready   (leaf_ready),
        .leaf_data    (leaf_data),
        .fetch_clear  (fetch_clear)
    );

    // ======================================================================
    // Failure reporting and random numbers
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

    logic [63:0] rng = 64'h1;

    function automatic int unsigned draw(inout logic [63:0] state, input int unsigned range);
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        return state[47:16] % range;
    endfunction

    // ======================================================================
    // Map image
    // ======================================================================

    logic [255:0] map_image [0:BANKS*BANK_WORDS-1];

    initial begin
        for (int word = 0; word < BANKS*BANK_WORDS; word++) begin
            map_image[word] = '0;
        end
    end

    // leaf k in bank k / 8, point 4a' + i of the leaf in bits 64i + 63 to 64i of word 32(k mod 8) + a'
    function automatic logic [63:0] leaf_point(input logic [5:0] leaf, input int number);
        logic [255:0] word;
        word = map_image[int'(leaf[5:3])*BANK_WORDS + 32*int'(leaf[2:0]) + number/4];
        return word[64*(number % 4) +: 64];
    endfunction

    // ======================================================================
    // Tiles, strips and checks
    // ======================================================================

    // Edges counted for one request:
    //   0    the tile's fetch port register (tile_port) is loaded
    //   1    the strip's fetch register, which drives the dut, takes it
    //   2-5  inside the dut (fetch engine, bank address, bank and word registers)
    //   6    the strip's point register takes the first point from the dut
    //   7    the tile's capture register takes it
    // The strip registers and the tile's capture register are modelled here.

    logic [3:0]  tile_request       = '0;
    logic [5:0]  tile_leaf  [0:TILE_COUNT-1];
    logic [3:0]  tile_port          = '0;
    logic [5:0]  tile_port_leaf [0:TILE_COUNT-1];
    int unsigned launch_edge [0:TILE_COUNT-1];

    // requests taken by the dut, in order, per tile
    logic [5:0]  queue_leaf  [0:TILE_COUNT-1][0:REQUEST_DEPTH-1];
    int unsigned queue_edge  [0:TILE_COUNT-1][0:REQUEST_DEPTH-1];
    logic        queue_alone [0:TILE_COUNT-1][0:REQUEST_DEPTH-1];
    logic        queue_behind [0:TILE_COUNT-1][0:REQUEST_DEPTH-1];
    int unsigned queue_take  [0:TILE_COUNT-1][0:REQUEST_DEPTH-1];
    int          queue_others [0:TILE_COUNT-1][0:REQUEST_DEPTH-1];
    int          queue_head  [0:TILE_COUNT-1];
    int          queue_tail  [0:TILE_COUNT-1];
    int          point_count [0:TILE_COUNT-1];
    int unsigned first_edge  [0:TILE_COUNT-1];
    int          latency     [0:TILE_COUNT-1];
    int          leaves_done [0:TILE_COUNT-1];
    int          clear_window [0:TILE_COUNT-1];
    int          alone_worst = 0;
    int          shared_worst = 0;

    logic [3:0]  leaf_waiting = '0;
    logic [63:0] leaf_held [0:TILE_COUNT-1];

    int          ready_pct = 100;
    int          idle_cycles = 0;

    initial begin
        for (int tile = 0; tile < TILE_COUNT; tile++) begin
            tile_leaf[tile]   = '0;
            tile_port_leaf[tile] = '0;
            launch_edge[tile] = 0;
            queue_head[tile]  = 0;
            queue_tail[tile]  = 0;
            point_count[tile] = 0;
            first_edge[tile]  = 0;
            latency[tile]     = 0;
            leaves_done[tile] = 0;
            clear_window[tile] = 0;
            leaf_held[tile]   = '0;
            for (int entry = 0; entry < REQUEST_DEPTH; entry++) begin
                queue_leaf[tile][entry]  = '0;
                queue_edge[tile][entry]  = 0;
                queue_alone[tile][entry] = 1'b0;
                queue_behind[tile][entry] = 1'b0;
                queue_take[tile][entry]   = 0;
                queue_others[tile][entry] = 0;
            end
        end
    end

    // Other tiles that hold the bank: a request in the tile port or the
    // strip, or a leaf taken and not yet delivered.
    function automatic int bank_users(input int tile, input logic [5:0] leaf);
        int users;
        logic holds;
        users = 0;
        for (int other = 0; other < TILE_COUNT; other++) begin
            holds = 1'b0;
            if (other != tile) begin
                if ((fetch_valid[other] && (fetch_leaf[other][5:3] == leaf[5:3])) ||
                    (tile_port[other] && (tile_port_leaf[other][5:3] == leaf[5:3]))) begin
                    holds = 1'b1;
                end
                for (int entry = queue_head[other]; entry < queue_tail[other]; entry++) begin
                    if (queue_leaf[other][entry % REQUEST_DEPTH][5:3] == leaf[5:3]) begin
                        holds = 1'b1;
                    end
                end
            end
            users = users + int'(holds);
        end
        return users;
    endfunction

    // A request waiting for its first point on a bank, not queued behind
    // its own tile's leaf, must be served in arrival order, ties in tile order.
    function automatic logic arrived_before(input int first, input int second);
        int first_slot;
        int second_slot;
        first_slot  = queue_head[first] % REQUEST_DEPTH;
        second_slot = queue_head[second] % REQUEST_DEPTH;
        return (queue_take[first][first_slot] < queue_take[second][second_slot]) ||
               ((queue_take[first][first_slot] == queue_take[second][second_slot]) && (first < second));
    endfunction

    always @(posedge clk) begin
        if (rst || !armed) begin
            fetch_valid  <= '0;
            leaf_ready   <= '0;
            leaf_waiting <= '0;
            idle_cycles  <= 0;
        end
        else begin
            logic progress;
            logic [5:0] leaf;
            logic [3:0] started;
            logic [3:0] waiting;
            int slot;
            progress = 1'b0;
            started  = '0;

            // requests whose first point is still due, before this edge
            for (int tile = 0; tile < TILE_COUNT; tile++) begin
                waiting[tile] = (queue_head[tile] != queue_tail[tile]) && (point_count[tile] == 0) &&
                                !queue_behind[tile][queue_head[tile] % REQUEST_DEPTH];
            end

            for (int tile = 0; tile < TILE_COUNT; tile++) begin
                // strip fetch register: loads from the tile port, holds until the dut takes it
                if (fetch_valid[tile] && fetch_ready[tile]) begin
                    if (queue_tail[tile] - queue_head[tile] == REQUEST_DEPTH) begin
                        fail($sformatf("tile %0d has more than %0d requests taken", tile, REQUEST_DEPTH));
                    end
                    slot = queue_tail[tile] % REQUEST_DEPTH;
                    queue_leaf[tile][slot]  = fetch_leaf[tile];
                    queue_edge[tile][slot]  = launch_edge[tile];
                    queue_others[tile][slot] = bank_users(tile, fetch_leaf[tile]);
                    queue_alone[tile][slot]  = queue_others[tile][slot] == 0;
                    queue_take[tile][slot]   = cycle;
                    clear_window[tile] = 3;
                    queue_behind[tile][slot] = queue_tail[tile] != queue_head[tile];
                    queue_tail[tile] = queue_tail[tile] + 1;
                    progress = 1'b1;
                end
                tile_port[tile] <= tile_request[tile];
                if (tile_request[tile]) begin
                    tile_port_leaf[tile] <= tile_leaf[tile];
                end
                if (tile_port[tile]) begin
                    fetch_valid[tile] <= 1'b1;
                    fetch_leaf[tile]  <= tile_port_leaf[tile];
                end
                else if (fetch_valid[tile] && fetch_ready[tile]) begin
                    fetch_valid[tile] <= 1'b0;
                end

                // a request that the dut marks as taken on a clear path is held to the limit too
                if (clear_window[tile] > 0) begin
                    if (fetch_clear[tile] === 1'b1) begin
                        queue_alone[tile][(queue_tail[tile] - 1) % REQUEST_DEPTH] = 1'b1;
                    end
                    clear_window[tile] = clear_window[tile] - 1;
                end

                // valid held with stable data until taken
                if (leaf_waiting[tile] && (!leaf_valid[tile] || (leaf_data[tile] !== leaf_held[tile]))) begin
                    fail($sformatf("tile %0d: point withdrawn or changed before it was taken", tile));
                end
                leaf_waiting[tile] <= leaf_valid[tile] && !leaf_ready[tile];
                leaf_held[tile]    <= leaf_data[tile];

                // strip point register
                if (leaf_valid[tile] && leaf_ready[tile]) begin
                    progress = 1'b1;
                    if (queue_head[tile] == queue_tail[tile]) begin
                        fail($sformatf("tile %0d: point with no request taken", tile));
                    end
                    else begin
                        slot = queue_head[tile] % REQUEST_DEPTH;
                        leaf = queue_leaf[tile][slot];
                        if (leaf_data[tile] !== leaf_point(leaf, point_count[tile])) begin
                            fail($sformatf("tile %0d leaf %0d point %0d: %h, expected %h", tile, leaf, point_count[tile],
                                           leaf_data[tile], leaf_point(leaf, point_count[tile])));
                        end
                        if (point_count[tile] == 0) begin
                            started[tile]    = waiting[tile];
                            first_edge[tile] = cycle;
                            latency[tile]    = int'(cycle + 1 - queue_edge[tile][slot]);
                            // A request queued behind the tile's own leaf, or met by a low
                            // leaf_ready, says nothing of the path's latency.
                            if (queue_behind[tile][slot] || (ready_pct != 100)) begin
                                latency[tile] = 0;
                            end
                            else if (queue_alone[tile][slot]) begin
                                if (latency[tile] > alone_worst) begin
                                    alone_worst = latency[tile];
                                end
                                if (latency[tile] > FIRST_LIMIT) begin
                                    fail($sformatf("tile %0d leaf %0d alone on its bank: first point after %0d edges", tile, leaf, latency[tile]));
                                end
                            end
                            else begin
                                if (latency[tile] > shared_worst) begin
                                    shared_worst = latency[tile];
                                end
                                if (latency[tile] > FIRST_LIMIT + queue_others[tile][slot]) begin
                                    fail($sformatf("tile %0d leaf %0d: first point after %0d edges with %0d other tiles on the bank",
                                                   tile, leaf, latency[tile], queue_others[tile][slot]));
                                end
                            end
                        end
                        point_count[tile] = point_count[tile] + 1;
                        if (point_count[tile] == LEAF_POINTS) begin
                            point_count[tile] = 0;
                            queue_head[tile]  = queue_head[tile] + 1;
                            leaves_done[tile] = leaves_done[tile] + 1;
                        end
                    end
                end
                else if ((point_count[tile] > 0) && leaf_ready[tile] && (ready_pct == 100)) begin
                    fail($sformatf("tile %0d: gap after point %0d of leaf %0d", tile, point_count[tile] - 1,
                                   queue_leaf[tile][queue_head[tile] % REQUEST_DEPTH]));
                end

                leaf_ready[tile] <= (ready_pct == 100) || (draw(rng, 100) < 32'(ready_pct));
            end

            // arrival order on each bank
            for (int tile = 0; tile < TILE_COUNT; tile++) begin
                for (int other = 0; other < TILE_COUNT; other++) begin
                    if (started[tile] && waiting[other] && !started[other] && (other != tile) &&
                        (queue_leaf[other][queue_head[other] % REQUEST_DEPTH][5:3] == queue_leaf[tile][queue_head[tile] % REQUEST_DEPTH][5:3]) &&
                        arrived_before(other, tile)) begin
                        fail($sformatf("tile %0d got its first point before tile %0d, which asked the same bank first", tile, other));
                    end
                end
            end

            if (progress || (queue_head == queue_tail && fetch_valid == '0 && tile_port == '0 && tile_request == '0)) begin
                idle_cycles <= 0;
            end
            else begin
                idle_cycles <= idle_cycles + 1;
                if (idle_cycles == STALL_LIMIT) begin
                    fail($sformatf("no point or request taken for %0d cycles", STALL_LIMIT));
                end
            end
        end

        if (cycle == CYCLE_LIMIT) begin
            fail("cycle limit reached");
            $finish;
        end
    end

    // ======================================================================
    // Sequence
    // ======================================================================

    task automatic load_map();
        int word;
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int address = 0; address < BANK_WORDS; address++) begin
                word = bank*BANK_WORDS + address;
                for (int lane = 0; lane < 8; lane++) begin
                    map_image[word][32*lane +: 32] = {16'(draw(rng, 65536)), 16'(draw(rng, 65536))};
                end
                @(negedge clk);
                map_wr_valid = 1'b1;
                map_wr_bank  = 3'(bank);
                map_wr_addr  = 8'(address);
                map_wr_data  = map_image[word];
            end
        end
        @(negedge clk);
        map_wr_valid = 1'b0;
        repeat (4) @(negedge clk);
    endtask

    // Loads the tile's fetch port register at the next rising edge (edge 0).
    task automatic request(input int tile, input int leaf);
        tile_leaf[tile]    = 6'(leaf);
        tile_request[tile] = 1'b1;
        @(posedge clk);
        launch_edge[tile]  = cycle;
        @(negedge clk);
        tile_request[tile] = 1'b0;
    endtask

    // Loads several tiles' fetch port registers at one edge.
    task automatic request_together(input logic [3:0] tiles, input logic [5:0] leaf [0:TILE_COUNT-1]);
        for (int tile = 0; tile < TILE_COUNT; tile++) begin
            if (tiles[tile]) begin
                tile_leaf[tile]    = leaf[tile];
                tile_request[tile] = 1'b1;
            end
        end
        @(posedge clk);
        for (int tile = 0; tile < TILE_COUNT; tile++) begin
            if (tiles[tile]) begin
                launch_edge[tile] = cycle;
            end
        end
        @(negedge clk);
        tile_request = '0;
    endtask

    task automatic wait_idle();
        while (((queue_head != queue_tail) || (fetch_valid != '0) || (tile_port != '0)) && (failures == 0)) begin
            @(negedge clk);
        end
        repeat (2) @(negedge clk);
    endtask

    // Two tiles that asked at one edge must see first points in tile order,
    // and a tile that asked earlier sees its first point earlier.
    task automatic check_order(input int first, input int second);
        if ((failures == 0) && (first_edge[first] >= first_edge[second])) begin
            fail($sformatf("tile %0d asked first but its first point came at cycle %0d, tile %0d's at %0d",
                           first, first_edge[first], second, first_edge[second]));
        end
    endtask

    task automatic check_shared_latency();
        for (int tile = 0; tile < TILE_COUNT; tile++) begin
            if ((failures == 0) && (latency[tile] > SHARED_LIMIT)) begin
                fail($sformatf("tile %0d: first point after %0d edges with the bank shared", tile, latency[tile]));
            end
        end
    endtask

    logic [5:0] leaves [0:TILE_COUNT-1];

    // arrival orders, one for each bank
    localparam int ARRIVAL [0:BANKS-1][0:TILE_COUNT-1] = '{
        '{0, 1, 2, 3}, '{3, 2, 1, 0}, '{1, 3, 0, 2}, '{2, 0, 3, 1},
        '{3, 1, 0, 2}, '{0, 2, 1, 3}, '{2, 3, 0, 1}, '{1, 0, 3, 2}
    };

    task automatic directed();
        // each tile alone, over every bank and both ends of a bank
        for (int tile = 0; tile < TILE_COUNT; tile++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                request(tile, 8*bank + ((tile + bank) % 2 == 0 ? 0 : 7));
                wait_idle();
                request(tile, 8*bank + 1 + int'(draw(rng, 6)));
                wait_idle();
            end
        end

        // four tiles on four banks at one edge
        for (int round = 0; round < 4; round++) begin
            for (int tile = 0; tile < TILE_COUNT; tile++) begin
                leaves[tile] = 6'(8*((2*tile + round) % BANKS) + int'(draw(rng, 8)));
            end
            request_together(4'b1111, leaves);
            wait_idle();
        end

        // four tiles on one bank at one edge: tile order
        for (int round = 0; round < 3; round++) begin
            for (int tile = 0; tile < TILE_COUNT; tile++) begin
                leaves[tile] = 6'(8*(3*round + 2) % 64 + tile + round);
            end
            request_together(4'b1111, leaves);
            wait_idle();
            check_order(0, 1);
            check_order(1, 2);
            check_order(2, 3);
            check_shared_latency();
        end

        // two tiles on one bank, the higher tile at one edge
        leaves[1] = 6'd40;
        leaves[2] = 6'd41;
        request_together(4'b0110, leaves);
        wait_idle();
        check_order(1, 2);

        // one bank, arrival order 3, 1, 0, 2 on consecutive edges
        fork
            request(3, 16);
            begin
                @(negedge clk);
                request(1, 17);
            end
            begin
                repeat (2) @(negedge clk);
                request(0, 18);
            end
            begin
                repeat (3) @(negedge clk);
                request(2, 19);
            end
        join
        wait_idle();
        check_order(3, 1);
        check_order(1, 0);
        check_order(0, 2);
        check_shared_latency();

        // every bank: four tiles asking on consecutive edges, then two pairs at one edge each
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int position = 0; position < TILE_COUNT; position++) begin
                request(ARRIVAL[bank][position], 8*bank + position);
            end
            wait_idle();
            for (int tile = 0; tile < TILE_COUNT; tile++) begin
                leaves[tile] = 6'(8*bank + 7 - tile);
            end
            request_together(bank % 2 == 0 ? 4'b1010 : 4'b0101, leaves);
            request_together(bank % 2 == 0 ? 4'b0101 : 4'b1010, leaves);
            wait_idle();
        end

        // same leaf to all four tiles
        for (int tile = 0; tile < TILE_COUNT; tile++) begin
            leaves[tile] = 6'd63;
        end
        request_together(4'b1111, leaves);
        wait_idle();
        check_order(0, 1);
        check_order(1, 2);
        check_order(2, 3);
    endtask

    // Tiles ask for random leaves, half of them on one bank that changes
    // every 200 rounds, and sometimes for a second leaf while the first is
    // still arriving.
    task automatic random_requests(input int rounds);
        logic [3:0] tiles;
        int         hot_bank;
        hot_bank = 0;
        for (int round = 0; round < rounds; round++) begin
            if (round % 200 == 0) begin
                hot_bank = int'(draw(rng, BANKS));
            end
            tiles = '0;
            for (int tile = 0; tile < TILE_COUNT; tile++) begin
                if ((queue_tail[tile] - queue_head[tile] < 2) && !fetch_valid[tile] && !tile_port[tile] && (draw(rng, 3) == 0)) begin
                    if ((queue_tail[tile] == queue_head[tile]) || (draw(rng, 4) == 0)) begin
                        tiles[tile]  = 1'b1;
                        leaves[tile] = (draw(rng, 2) == 0) ? 6'(8*hot_bank + int'(draw(rng, 8))) : 6'(draw(rng, 64));
                    end
                end
            end
            if (tiles != '0) begin
                request_together(tiles, leaves);
            end
            else begin
                @(negedge clk);
            end
            if (failures != 0) begin
                break;
            end
        end
        wait_idle();
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        rng = {32'(seed) ^ 32'h9E37_79B9, 32'h7F4A_7C15};
        $display("leaf_fetch_tb: test %s, seed %0d, period %0.4f ns", test_name, seed, period_ns);

        repeat (64) @(negedge clk);
        rst = 1'b0;
        armed = 1'b1;
        @(negedge clk);
        load_map();

        case (test_name)
            "directed": begin
                directed();
            end

            // a second map, then random traffic
            "random": begin
                random_requests(400);
                load_map();
                random_requests(1500);
            end

            // the strips hold leaf_ready low at random
            "stall": begin
                request(0, 5);
                wait_idle();
                ready_pct = 60;
                random_requests(1500);
            end

            default: begin
                fail($sformatf("unknown test %s", test_name));
            end
        endcase

        repeat (20) @(negedge clk);
        if ((failures == 0) && (leaf_valid !== 4'b0000)) begin
            fail($sformatf("leaf_valid %b with every leaf delivered", leaf_valid));
        end
        if (alone_worst == 0) begin
            fail("no first-point latency was measured alone on a bank");
        end
        $display("FIGURE leaf_first_point_cycles %0d", alone_worst);
        $display("leaf_fetch_tb: leaves %0d %0d %0d %0d, worst shared first point %0d edges", leaves_done[0], leaves_done[1],
                 leaves_done[2], leaves_done[3], shared_worst);
        if (failures == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $error("BENCH FAIL: %0d failures", failures);
        end
        $finish;
    end

endmodule

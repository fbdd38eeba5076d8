// ==========================================================================
// ann_engine_tb.sv : self-checking testbench of the engine top
// ==========================================================================

module ann_engine_tb;

    import ann_model_pkg::*;

    // ======================================================================
    // Bench constants
    // ======================================================================

    localparam real REG_PERIOD_NS = 5.0;

    // The first reg_clk edge sits at an odd offset, so the two clocks slide
    // through every phase against each other rather than repeat a short cycle.
    localparam real REG_PHASE_NS = 1.3173;

    // Two synchronizer flops, the reset register and the port register lie
    // between a reset input and a quiet handshake, on either clock.
    localparam int RESET_EFFECT_EDGES = 5;

    localparam int INIT_CYCLES   = 2048;
    localparam int READY_SLACK   = 32;
    localparam int BINNING_FILL  = 32;
    localparam int REG_TIMEOUT   = 400;
    localparam int IDLE_TIMEOUT  = 60000;

    // Leaf k is in map bank k / 8.
    localparam int MAP_BANKS   = 8;
    localparam int BANK_LEAVES = LEAVES / MAP_BANKS;

    // A batch on the eight leaves of one bank gives each tile two jobs of one
    // pass. Binning, two leaf loads and two passes of 160 cycles a tile, and
    // the drain, take under 1,000 cycles, and twice that is allowed.
    localparam int BANK_BATCH_CYCLES = 2000;

    localparam int OUT_READY  = 0;
    localparam int OUT_RANDOM = 1;
    localparam int OUT_HOLD   = 2;
    localparam int OUT_BURSTS = 3;

    localparam int BEFORE_RESET = 0;
    localparam int EARLY_IN_RESET = 1;
    localparam int AFTER_RESET = 2;

    // ======================================================================
    // Ports
    // ======================================================================

    logic         clk;
    logic         rst_n;
    logic         reg_clk;
    logic         reg_rst_n;
    logic         s_axis_tvalid;
    logic         s_axis_tready;
    logic [127:0] s_axis_tdata;
    logic         s_axis_tuser;
    logic         s_axis_tlast;
    logic [1:0]   s_axis_tdest;
    logic         m_axis_tvalid;
    logic         m_axis_tready;
    logic [63:0]  m_axis_tdata;
    logic         m_axis_tuser;
    logic         m_axis_tlast;
    logic         reg_req;
    logic         reg_write;
    logic [9:0]   reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         scan_en;
    logic         test_mode;
    logic [19:0]  scan_in;
    logic [19:0]  scan_out;

    ann_engine dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tdest  (s_axis_tdest),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ======================================================================
    // Run state
    // ======================================================================

    string       test_name = "workload";
    int unsigned seed = 1;
    real         clk_period_ns = 0.7407;
    int          core_reset_cycles = 64;
    int          reg_reset_cycles = 5;
    int          failures = 0;
    longint      cycle = 0;
    longint      reg_cycle = 0;
    bit          judging = 1'b0;
    bit          reg_judging = 1'b0;
    bit          verbose = 1'b0;

    ann_model    model = new();
    ann_model    source = new();

    function automatic void fail(string message);
        failures++;
        $display("BENCH FAIL [%s] cycle %0d, %0.3f ns: %s", test_name, cycle, $realtime / 1ns, message);
        $finish;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'($urandom_range(high - low, 0));
    endfunction

    function automatic logic [15:0] random_coordinate(int low, int high);
        int value;
        value = random_range(low, high);
        return value[15:0];
    endfunction

    function automatic bit chance(int percent);
        return $urandom_range(99, 0) < percent;
    endfunction

    // ======================================================================
    // Clocks
    // ======================================================================

    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 0.7407;
        end

        // A coarse time precision rounds the half period to zero and hangs
        // the run at time zero, so stop with a message instead.
        #(clk_period_ns * 0.5 * 1ns);
        if ($realtime == 0) begin
            $display("BENCH FAIL: time precision coarser than the clock, compile with a 1ns/1ps time scale");
            $finish;
        end
        forever begin
            clk = ~clk;
            #(clk_period_ns * 0.5 * 1ns);
        end
    end

    initial begin
        reg_clk = 1'b0;
        #(REG_PHASE_NS * 1ns);
        forever begin
            reg_clk = 1'b1;
            #(REG_PERIOD_NS * 0.5 * 1ns);
            reg_clk = 1'b0;
            #(REG_PERIOD_NS * 0.5 * 1ns);
        end
    end

    // ======================================================================
    // Core side: reset tracking, input master, output monitor
    // ======================================================================

    typedef struct packed {
        logic [127:0] data;
        logic         user;
        logic         last;
        logic [1:0]   dest;
        logic [7:0]   gap;
    } beat_t;

    beat_t       input_queue [$];
    bit          offering_queued = 1'b0;
    int          core_low_edges = 0;
    longint      rise_cycle = 0;
    bit          ready_seen = 1'b1;
    bit          in_effect = 1'b0;
    realtime     core_fall_time = 0;
    realtime     core_rise_time = 0;
    longint      packet_first_cycle = 0;
    longint      packet_spans [$];
    longint      beats_taken = 0;

    int          out_mode = OUT_RANDOM;
    int          out_ready_percent = 70;
    int          out_burst_left = 0;
    bit          out_stalled = 1'b0;
    logic [65:0] out_held = '0;
    int          out_beat = 0;
    longint      out_batches = 0;
    longint      out_first_cycles [$];
    int          out_pairs [$];

    function automatic logic [127:0] random_wide();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function automatic void input_step();
        logic taken;
        beat_t head;
        taken = s_axis_tvalid && (s_axis_tready === 1'b1);

        // handshake rules
        if (judging) begin
            if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) begin
                fail("s_axis_tready is unknown");
            end
            if (in_effect && s_axis_tready !== 1'b0) begin
                fail("s_axis_tready high while the core reset is in effect");
            end
            if (!in_effect && rst_n === 1'b1 && cycle - rise_cycle < longint'(INIT_CYCLES) && s_axis_tready !== 1'b0) begin
                fail($sformatf("s_axis_tready high %0d cycles after the core reset, before the result memory is initialised",
                               cycle - rise_cycle));
            end
            if (s_axis_tready === 1'b1) begin
                ready_seen = 1'b1;
            end
            if (!ready_seen && s_axis_tvalid && rst_n === 1'b1 && cycle - rise_cycle > longint'(INIT_CYCLES + READY_SLACK)) begin
                fail($sformatf("s_axis_tready still low %0d cycles after the core reset ended", cycle - rise_cycle));
            end
        end

        // beat taken
        if (taken) begin
            beats_taken++;
            if (s_axis_tuser) begin
                packet_first_cycle = cycle;
            end
            if (s_axis_tlast) begin
                packet_spans.push_back(cycle - packet_first_cycle + 1);
                if (verbose) begin
                    $display("input packet of TDEST %0d ended at cycle %0d, %0d cycles", s_axis_tdest, cycle,
                             cycle - packet_first_cycle + 1);
                end
            end
            if (judging) begin
                model.take_beat(s_axis_tdata, s_axis_tuser, s_axis_tlast, s_axis_tdest);
            end
            if (offering_queued) begin
                void'(input_queue.pop_front());
            end
        end

        // next beat; the source is reset with the core and offers junk
        if (rst_n !== 1'b1) begin
            input_queue.delete();
            offering_queued = 1'b0;
            s_axis_tvalid <= chance(50);
            s_axis_tdata  <= random_wide();
            s_axis_tuser  <= 1'($urandom_range(1, 0));
            s_axis_tlast  <= 1'($urandom_range(1, 0));
            s_axis_tdest  <= 2'($urandom_range(3, 0));
        end else if (s_axis_tvalid && !taken && offering_queued) begin
            s_axis_tvalid <= 1'b1;
        end else if (input_queue.size() > 0 && input_queue[0].gap == 0) begin
            head = input_queue[0];
            offering_queued = 1'b1;
            s_axis_tvalid <= 1'b1;
            s_axis_tdata  <= head.data;
            s_axis_tuser  <= head.user;
            s_axis_tlast  <= head.last;
            s_axis_tdest  <= head.dest;
        end else begin
            if (input_queue.size() > 0) begin
                head = input_queue[0];
                head.gap = head.gap - 8'd1;
                input_queue[0] = head;
            end
            offering_queued = 1'b0;
            s_axis_tvalid <= 1'b0;
            s_axis_tdata  <= random_wide();
            s_axis_tuser  <= 1'($urandom_range(1, 0));
            s_axis_tlast  <= 1'($urandom_range(1, 0));
            s_axis_tdest  <= 2'($urandom_range(3, 0));
        end
    endfunction

    function automatic void check_result_beat();
        logic [63:0] expected;
        int length;
        if (model.expected_lengths.size() == 0) begin
            fail($sformatf("result beat %h with no batch outstanding", m_axis_tdata));
            return;
        end
        expected = model.expected_words.pop_front();
        length = model.expected_lengths[0];
        if (m_axis_tdata !== expected) begin
            fail($sformatf("output batch %0d beat %0d: result %h, expected %h", out_batches, out_beat,
                           m_axis_tdata, expected));
        end
        if (m_axis_tuser !== (out_beat == 0)) begin
            fail($sformatf("output batch %0d beat %0d: TUSER %b", out_batches, out_beat, m_axis_tuser));
        end
        if (m_axis_tlast !== (out_beat == length - 1)) begin
            fail($sformatf("output batch %0d beat %0d of %0d: TLAST %b", out_batches, out_beat, length,
                           m_axis_tlast));
        end
        if (out_beat == 0) begin
            out_first_cycles.push_back(cycle);
        end
        out_beat++;
        if (out_beat == length) begin
            void'(model.expected_lengths.pop_front());
            out_pairs.push_back(model.expected_pairs.pop_front());
            model.batches_out++;
            if (verbose) begin
                $display("output batch %0d of %0d results ended at cycle %0d", out_batches, length, cycle);
            end
            out_batches++;
            out_beat = 0;
        end
    endfunction

    function automatic void output_step();
        logic transfer;
        if (judging) begin
            if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
                fail("m_axis_tvalid is unknown");
            end
            if (in_effect && m_axis_tvalid !== 1'b0) begin
                fail("m_axis_tvalid high while the core reset is in effect");
            end
            if (out_stalled && core_low_edges == 0) begin
                if (m_axis_tvalid !== 1'b1) begin
                    fail("m_axis_tvalid dropped before the beat was taken");
                end else if ({m_axis_tdata, m_axis_tuser, m_axis_tlast} !== out_held) begin
                    fail($sformatf("m_axis beat changed while stalled: %h, held %h",
                                   {m_axis_tdata, m_axis_tuser, m_axis_tlast}, out_held));
                end
            end
            transfer = (m_axis_tvalid === 1'b1) && m_axis_tready;
            if (transfer) begin
                check_result_beat();
            end
            out_stalled = (m_axis_tvalid === 1'b1) && !m_axis_tready;
            out_held = {m_axis_tdata, m_axis_tuser, m_axis_tlast};
        end

        // ready for the next edge
        case (out_mode)
            OUT_READY: begin
                m_axis_tready <= 1'b1;
            end
            OUT_HOLD: begin
                m_axis_tready <= 1'b0;
            end
            OUT_BURSTS: begin
                if (out_burst_left == 0) begin
                    m_axis_tready <= !m_axis_tready;
                    out_burst_left = m_axis_tready ? random_range(1000, 2500) : random_range(100, 400);
                end else begin
                    out_burst_left--;
                end
            end
            default: begin
                m_axis_tready <= chance(out_ready_percent);
            end
        endcase
    endfunction

    always @(posedge clk) begin : core_side
        cycle++;

        // core reset as the engine sees it
        if (rst_n === 1'b0) begin
            core_low_edges++;
        end else begin
            if (core_low_edges > 0) begin
                rise_cycle = cycle;
                ready_seen = 1'b0;
            end
            core_low_edges = 0;
        end
        in_effect = (core_low_edges >= RESET_EFFECT_EDGES);
        if (core_low_edges == RESET_EFFECT_EDGES) begin
            judging = 1'b1;
        end

        input_step();
        output_step();

        // everything in flight is lost with the reset
        if (core_low_edges == RESET_EFFECT_EDGES) begin
            model.core_reset();
            packet_spans.delete();
            out_beat = 0;
            out_stalled = 1'b0;
        end
    end

    // ======================================================================
    // Register master and monitor
    // ======================================================================

    typedef struct packed {
        logic        write;
        logic [9:0]  addr;
        logic [31:0] wdata;
        int          tag;
    } reg_command_t;

    reg_command_t reg_queue [$];
    int          reg_next_tag = 0;
    bit          reg_busy = 1'b0;
    reg_command_t reg_current = '0;
    longint      reg_start_cycle = 0;
    int          reg_gap = 0;
    int          reg_low_edges = 0;
    int          core_low_reg_edges = 0;
    bit          reg_hold_valid = 1'b0;
    logic [31:0] reg_hold_data = '0;
    int          reg_done_tag = -1;
    logic [31:0] reg_done_rdata = '0;
    bit          reg_done_dropped = 1'b0;
    realtime     reg_done_time = 0;

    always @(posedge reg_clk) begin : register_side
        bit completed;
        bit read_completed;
        reg_cycle++;
        completed = 1'b0;
        read_completed = 1'b0;

        // resets as the register port sees them
        reg_low_edges = (reg_rst_n === 1'b0) ? reg_low_edges + 1 : 0;
        core_low_reg_edges = (rst_n === 1'b0) ? core_low_reg_edges + 1 : 0;
        if (reg_low_edges == RESET_EFFECT_EDGES) begin
            reg_judging = 1'b1;
        end

        // acknowledge
        if (reg_judging) begin
            if (reg_ack === 1'b1) begin
                if (reg_low_edges >= RESET_EFFECT_EDGES) begin
                    fail("reg_ack high while the register port reset is in effect");
                end else if (reg_low_edges > 0) begin
                    // still crossing the reset synchronizer; the access is dropped below
                end else if (!reg_busy || reg_cycle == reg_start_cycle) begin
                    fail("reg_ack with no access in flight (a second acknowledge, or none requested)");
                end else begin
                    if (core_low_reg_edges >= RESET_EFFECT_EDGES) begin
                        fail("reg_ack high while the core reset is in effect");
                    end
                    completed = 1'b1;
                    read_completed = !reg_current.write;
                end
            end else if (reg_ack !== 1'b0) begin
                fail("reg_ack is unknown");
            end
            if (reg_hold_valid && reg_low_edges == 0 && !read_completed && reg_rdata !== reg_hold_data) begin
                fail($sformatf("reg_rdata changed from %h to %h without a read acknowledge", reg_hold_data,
                               reg_rdata));
            end
        end

        if (completed) begin
            reg_busy = 1'b0;
            reg_done_rdata = reg_rdata;
            reg_done_dropped = 1'b0;
            reg_done_time = $realtime;
            reg_done_tag = reg_current.tag;
            if (read_completed) begin
                reg_hold_valid = 1'b1;
                reg_hold_data = reg_rdata;
            end
            reg_gap = random_range(0, 2);
        end

        // the requester is reset with the port
        if (reg_low_edges > 0) begin
            if (reg_busy) begin
                reg_busy = 1'b0;
                reg_done_dropped = 1'b1;
                reg_done_time = $realtime;
                reg_done_tag = reg_current.tag;
            end
            reg_hold_valid = 1'b0;
            reg_gap = 0;
        end

        // next access
        if (reg_busy) begin
            reg_req <= 1'b1;
        end else if (reg_low_edges == 0 && reg_queue.size() > 0 && reg_gap == 0) begin
            reg_current = reg_queue.pop_front();
            reg_busy = 1'b1;
            reg_start_cycle = reg_cycle + 1;
            reg_req   <= 1'b1;
            reg_write <= reg_current.write;
            reg_addr  <= reg_current.addr;
            reg_wdata <= reg_current.wdata;
        end else begin
            if (reg_gap > 0) begin
                reg_gap--;
            end
            reg_req   <= 1'b0;
            reg_write <= 1'($urandom_range(1, 0));
            reg_addr  <= 10'($urandom_range(1023, 0));
            reg_wdata <= $urandom;
        end
    end

    function automatic int reg_launch(logic write, logic [9:0] addr, logic [31:0] wdata);
        reg_command_t command;
        command.write = write;
        command.addr = addr;
        command.wdata = wdata;
        command.tag = reg_next_tag;
        reg_next_tag++;
        reg_queue.push_back(command);
        return command.tag;
    endfunction

    task automatic reg_wait(int tag, output logic [31:0] rdata, output bit dropped);
        int waited;
        waited = 0;
        while (reg_done_tag != tag) begin
            @(negedge reg_clk);
            waited++;
            if (waited > REG_TIMEOUT) begin
                fail($sformatf("register access %0d never acknowledged", tag));
                break;
            end
        end
        rdata = reg_done_rdata;
        dropped = reg_done_dropped;
    endtask

    task automatic reg_read(logic [9:0] addr, output logic [31:0] rdata);
        bit dropped;
        reg_wait(reg_launch(1'b0, addr, '0), rdata, dropped);
        if (dropped) begin
            fail($sformatf("read of %h dropped", addr));
        end
    endtask

    task automatic reg_write_word(logic [9:0] addr, logic [31:0] wdata);
        logic [31:0] rdata;
        bit dropped;
        reg_wait(reg_launch(1'b1, addr, wdata), rdata, dropped);
        if (dropped) begin
            fail($sformatf("write of %h dropped", addr));
        end
    endtask

    task automatic reg_expect(logic [9:0] addr, logic [31:0] expected, string what);
        logic [31:0] rdata;
        reg_read(addr, rdata);
        if (rdata !== expected) begin
            fail($sformatf("%s (register %h) read %h, expected %h", what, addr, rdata, expected));
        end
    endtask

    // wait until the access with this tag is on the port
    task automatic reg_wait_presented(int tag);
        int waited;
        waited = 0;
        while (!(reg_busy && reg_current.tag == tag) && reg_done_tag != tag) begin
            @(negedge clk);
            waited++;
            if (waited > 100) begin
                fail("register access never presented");
                break;
            end
        end
    endtask

    // ======================================================================
    // Reset pulses, each at its minimum length
    // ======================================================================

    // Resets change a quarter period after an edge, so that every simulator
    // lets the first flop see them at the next edge.
    task automatic core_reset_pulse();
        @(posedge clk);
        #(clk_period_ns * 0.25 * 1ns);
        rst_n = 1'b0;
        core_fall_time = $realtime;
        repeat (core_reset_cycles) @(posedge clk);
        #(clk_period_ns * 0.25 * 1ns);
        rst_n = 1'b1;
        core_rise_time = $realtime;
    endtask

    task automatic reg_reset_pulse();
        @(posedge reg_clk);
        #(REG_PERIOD_NS * 0.25 * 1ns);
        reg_rst_n = 1'b0;
        repeat (reg_reset_cycles) @(posedge reg_clk);
        #(REG_PERIOD_NS * 0.25 * 1ns);
        reg_rst_n = 1'b1;
    endtask

    // Power-up: both resets from time zero, while random beats are offered
    // on the input. The register port reset waits one edge more because its
    // first edge comes early, so that it lasts the minimum time as well.
    task automatic start_run();
        out_mode = OUT_RANDOM;
        out_ready_percent = 50;
        core_fall_time = 0;
        fork
            begin
                repeat (core_reset_cycles) @(posedge clk);
                #(clk_period_ns * 0.25 * 1ns);
                rst_n = 1'b1;
                core_rise_time = $realtime;
            end
            begin
                repeat (reg_reset_cycles + 1) @(posedge reg_clk);
                #(REG_PERIOD_NS * 0.25 * 1ns);
                reg_rst_n = 1'b1;
            end
        join
        @(negedge clk);
        out_mode = OUT_READY;
    endtask

    // ======================================================================
    // Stream packets
    // ======================================================================

    function automatic logic [7:0] random_gap(int percent);
        return chance(percent) ? 8'(random_range(1, 4)) : 8'd0;
    endfunction

    function automatic void push_beat(logic [127:0] data, logic user, logic last, logic [1:0] dest, int gap_percent);
        beat_t beat;
        beat.data = data;
        beat.user = user;
        beat.last = last;
        beat.dest = dest;
        beat.gap  = random_gap(gap_percent);
        input_queue.push_back(beat);
    endfunction

    // a map packet from the source model; ends at cut_beats when not zero
    function automatic void push_map(int gap_percent, int extra_beats, int cut_beats);
        int total;
        int beats;
        logic [127:0] data;
        total = MAP_BEATS + extra_beats;
        beats = (cut_beats > 0) ? cut_beats : total;
        for (int b = 0; b < beats; b++) begin
            if (b < TREE_BEATS) begin
                data = source.tree_beat(b);
            end else if (b < MAP_BEATS) begin
                data = source.point_beat(b - TREE_BEATS);
            end else begin
                data = random_wide();
            end
            push_beat(data, b == 0, b == beats - 1, DEST_MAP, gap_percent);
        end
    endfunction

    // a map packet that is cut by the next packet's first beat
    function automatic void push_map_no_last(int beats, int gap_percent);
        for (int b = 0; b < beats; b++) begin
            push_beat(b < TREE_BEATS ? source.tree_beat(b) : source.point_beat(b - TREE_BEATS), b == 0, 1'b0,
                      DEST_MAP, gap_percent);
        end
    endfunction

    logic [63:0] batch_buffer [$];

    // queries in batch_buffer; an odd count leaves the last upper lane invalid,
    // and a cut batch has no TLAST, so the next packet's first beat ends it
    function automatic void push_batch(int gap_percent, int extra_beats, bit cut = 1'b0);
        int count;
        int beats;
        logic [63:0] upper;
        logic [127:0] filler;
        count = batch_buffer.size();
        beats = (count + 1) / 2;

        // Beats past the 1,024th are dropped, and a cut batch has no marked
        // last beat, so in both the last upper lane is kept a valid query.
        if ((extra_beats > 0 || cut) && count % 2 == 1) begin
            batch_buffer.push_back(query_word(1'b1, wide_coordinate(), wide_coordinate(), wide_coordinate()));
            count++;
            beats = count / 2;
        end
        if (extra_beats > 0 || cut) begin
            batch_buffer[count - 1][63] = 1'b1;
        end
        for (int b = 0; b < beats + extra_beats; b++) begin
            if (b >= beats) begin
                filler = random_wide();
                upper = {1'b1, filler[62:0]};
                push_beat({upper, filler[127:64]}, 1'b0, !cut && b == beats + extra_beats - 1, DEST_BATCH, gap_percent);
            end else begin
                filler = random_wide();
                upper = (2 * b + 1 < count) ? batch_buffer[2 * b + 1] : {1'b0, filler[62:0]};
                push_beat({upper, batch_buffer[2 * b]}, b == 0, !cut && b == beats + extra_beats - 1, DEST_BATCH,
                          gap_percent);
            end
        end
    endfunction

    function automatic void push_reserved(int beats);
        logic [1:0] dest;
        dest = chance(50) ? 2'd2 : 2'd3;
        for (int b = 0; b < beats; b++) begin
            push_beat(random_wide(), b == 0, b == beats - 1, dest, 20);
        end
    endfunction

    function automatic void push_loose(int beats);
        for (int b = 0; b < beats; b++) begin
            push_beat(random_wide(), 1'b0, chance(30), 2'($urandom_range(3, 0)), 0);
        end
    endfunction

    task automatic wait_input_done(int limit, string what);
        int waited;
        waited = 0;
        while (input_queue.size() > 0 || s_axis_tvalid) begin
            @(negedge clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("%s: input not taken after %0d cycles", what, limit));
                break;
            end
        end
    endtask

    task automatic wait_idle(int limit, string what);
        int waited;
        waited = 0;
        while (input_queue.size() > 0 || s_axis_tvalid || model.expected_lengths.size() > 0) begin
            @(negedge clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("%s: %0d batches still outstanding after %0d cycles (%0d beats taken, %0d queued, %0d results of the current batch out)",
                               what, model.expected_lengths.size(), limit, beats_taken, input_queue.size(), out_beat));
                break;
            end
        end
        repeat (20) @(negedge clk);
    endtask

    task automatic wait_beats(longint count);
        while (beats_taken < count) begin
            @(negedge clk);
        end
    endtask

    // ======================================================================
    // Maps and queries
    // ======================================================================

    // leaf k holds x from 1024k - 32768 up, split on x at every level
    function automatic void make_slab_tree(logic [15:0] margin);
        int depth;
        int width;
        int split;
        int threshold;
        source.clear_tree();
        source.margin = margin;
        for (int n = 1; n < NODES; n++) begin
            depth = $clog2(n + 1) - 1;
            width = LEAVES >> depth;
            split = (n - (1 << depth)) * width + width / 2;
            threshold = split * 1024 - 32768;
            source.nodes[n] = {2'd0, threshold[15:0]};
        end
    endfunction

    function automatic logic [63:0] slab_query(int leaf);
        return query_word(1'b1, random_coordinate(leaf * 1024 - 32768, leaf * 1024 - 32768 + 1023),
                          random_coordinate(-2000, 2000), random_coordinate(-2000, 2000));
    endfunction

    // a query in its leaf's slab, within the margin of the sibling's slab or clear of it
    function automatic logic [63:0] slab_query_split(int leaf, int margin, bit near);
        int boundary;
        int low;
        int high;
        boundary = (leaf | 1) * 1024 - 32768;
        if (leaf % 2 == 0) begin
            low  = near ? boundary - margin + 1 : leaf * 1024 - 32768;
            high = near ? boundary - 1 : boundary - margin;
        end else begin
            low  = near ? boundary : boundary + margin;
            high = near ? boundary + margin - 1 : boundary + 1023;
        end
        return query_word(1'b1, random_coordinate(low, high), random_coordinate(-2000, 2000),
                          random_coordinate(-2000, 2000));
    endfunction

    function automatic void make_slab_map(logic [15:0] margin, int invalid_percent);
        int leaf;
        make_slab_tree(margin);
        for (int p = 0; p < MAP_POINTS; p++) begin
            leaf = p / LEAF_POINTS;
            source.points[p] = point_word(!chance(invalid_percent), 13'($urandom),
                                          random_coordinate(leaf * 1024 - 32768, leaf * 1024 - 32768 + 1023),
                                          random_coordinate(-2000, 2000), random_coordinate(-2000, 2000));
        end
    endfunction

    function automatic logic [15:0] wide_coordinate();
        int pick;
        pick = random_range(0, 99);
        if (pick < 60) begin
            return random_coordinate(-3000, 3000);
        end else if (pick < 75) begin
            return random_coordinate(32000, 32767);
        end else if (pick < 90) begin
            return random_coordinate(-32768, -32000);
        end
        return 16'($urandom);
    endfunction

    function automatic logic [15:0] random_margin();
        int pick;
        pick = random_range(0, 99);
        if (pick < 15) begin
            return 16'd0;
        end else if (pick < 45) begin
            return 16'(random_range(1, 300));
        end else if (pick < 90) begin
            return 16'(random_range(300, 4000));
        end
        return 16'hFFFF;
    endfunction

    // random tree, invalid points, empty leaves, repeated points and IDs
    function automatic void make_random_map(logic [15:0] margin);
        int leaf;
        int other;
        int empty_leaf;
        source.clear_tree();
        source.margin = margin;
        for (int n = 1; n < NODES; n++) begin
            source.nodes[n] = {2'($urandom), chance(70) ? random_coordinate(-3000, 3000) : 16'($urandom)};
        end
        for (int p = 0; p < MAP_POINTS; p++) begin
            source.points[p] = point_word(!chance(10), 13'($urandom), wide_coordinate(), wide_coordinate(),
                                          wide_coordinate());
            leaf = p / LEAF_POINTS;
            if (p % LEAF_POINTS > 0 && chance(10)) begin
                other = leaf * LEAF_POINTS + random_range(0, p % LEAF_POINTS - 1);
                source.points[p][47:0] = source.points[other][47:0];
                if (chance(30)) begin
                    source.points[p][60:48] = source.points[other][60:48];
                end
            end
        end
        empty_leaf = random_range(0, LEAVES - 1);
        for (int i = 0; i < LEAF_POINTS; i++) begin
            source.points[empty_leaf * LEAF_POINTS + i][63] = 1'b0;
        end
    endfunction

    logic [63:0] tie_queries [$];

    // a query with two points at equal distance in its leaf and its sibling
    function automatic logic [63:0] planted_tie_query();
        logic [63:0] query;
        logic [63:0] near;
        logic [63:0] far;
        int leaf;
        bit copied;
        int delta;
        int axis;
        int spot;
        query = query_word(1'b1, random_coordinate(-2500, 2500), random_coordinate(-2500, 2500),
                           random_coordinate(-2500, 2500));
        source.walk(query, leaf, copied);
        delta = random_range(0, 400);
        axis = random_range(0, 2);
        near = point_word(1'b1, 13'($urandom), query[15:0], query[31:16], query[47:32]);
        far = near;
        near[16 * axis +: 16] = 16'(int'($signed(query[16 * axis +: 16])) + delta);
        far[16 * axis +: 16] = 16'(int'($signed(query[16 * axis +: 16])) - delta);
        spot = random_range(0, LEAF_POINTS - 1);
        source.points[leaf * LEAF_POINTS + spot] = near;
        spot = random_range(0, LEAF_POINTS - 1);
        source.points[(copied ? leaf ^ 1 : leaf) * LEAF_POINTS + spot] = far;
        return query;
    endfunction

    // a query whose difference to a map point sits at the saturation edge
    function automatic logic [63:0] edge_query();
        logic [63:0] point;
        logic [63:0] query;
        int axis;
        point = source.points[random_range(0, MAP_POINTS - 1)];
        query = query_word(1'b1, point[15:0], point[31:16], point[47:32]);
        axis = random_range(0, 2);
        query[16 * axis +: 16] = 16'(int'($signed(point[16 * axis +: 16])) + random_range(-4097, -4094) *
                                     (chance(50) ? 1 : -1));
        return query;
    endfunction

    // a query on the margin's edge at the last split it reaches
    function automatic logic [63:0] margin_edge_query();
        logic [63:0] query;
        logic [17:0] node;
        int leaf;
        bit copied;
        int axis;
        int value;
        query = query_word(1'b1, random_coordinate(-2500, 2500), random_coordinate(-2500, 2500),
                           random_coordinate(-2500, 2500));
        source.walk(query, leaf, copied);
        node = source.nodes[32 + leaf / 2];
        axis = (node[17:16] == 2'd3) ? 2 : int'(node[17:16]);
        value = int'($signed(node[15:0])) + (int'(source.margin) + random_range(-1, 1)) * (chance(50) ? 1 : -1);
        if (value > 32767) begin
            value = 32767;
        end
        if (value < -32768) begin
            value = -32768;
        end
        query[16 * axis +: 16] = value[15:0];
        return query;
    endfunction

    function automatic logic [63:0] random_query(int invalid_percent);
        int pick;
        logic [63:0] point;
        logic [63:0] query;
        pick = random_range(0, 99);
        if (pick < 35) begin
            point = source.points[random_range(0, MAP_POINTS - 1)];
            query = query_word(1'b1, point[15:0], point[31:16], point[47:32]);
            if (chance(60)) begin
                query[15:0] = query[15:0] + 16'(random_range(-50, 50));
                query[31:16] = query[31:16] + 16'(random_range(-50, 50));
            end
        end else if (pick < 45 && tie_queries.size() > 0) begin
            query = tie_queries[random_range(0, tie_queries.size() - 1)];
        end else if (pick < 55) begin
            query = edge_query();
        end else if (pick < 65) begin
            query = margin_edge_query();
        end else begin
            query = query_word(1'b1, wide_coordinate(), wide_coordinate(), wide_coordinate());
        end
        if (chance(invalid_percent)) begin
            query[63] = 1'b0;
        end
        return query;
    endfunction

    // ======================================================================
    // Register checks
    // ======================================================================

    task automatic check_counters(string where);
        logic [31:0] jobs;
        logic [31:0] rounds;
        reg_expect(REG_BATCHES_IN, model.batches_in, {where, ": BATCHES_IN"});
        reg_expect(REG_BATCHES_OUT, model.batches_out, {where, ": BATCHES_OUT"});
        reg_expect(REG_QUERIES_IN, model.queries_in, {where, ": QUERIES_IN"});
        reg_expect(REG_DROPPED, model.dropped, {where, ": DROPPED"});
        reg_read(REG_ROUNDS, rounds);
        reg_read(REG_JOBS, jobs);
        if (rounds == 0 && (jobs < model.jobs_least || jobs > model.jobs_most)) begin
            fail($sformatf("%s: JOBS %0d with no round, expected %0d to %0d", where, jobs, model.jobs_least,
                           model.jobs_most));
        end
        if (rounds != 0 && jobs < model.jobs_least) begin
            fail($sformatf("%s: JOBS %0d after %0d rounds, expected at least %0d", where, jobs, rounds,
                           model.jobs_least));
        end
        $display("%s: batches %0d in %0d out, queries %0d, jobs %0d, rounds %0d, dropped %0d", where,
                 model.batches_in, model.batches_out, model.queries_in, jobs, rounds, model.dropped);
    endtask

    task automatic check_idle_status(string where);
        reg_expect(REG_STATUS, {30'd0, 1'b1, model.map_valid}, {where, ": STATUS when idle"});
    endtask

    task automatic check_nodes(int count);
        int n;
        for (int i = 0; i < count; i++) begin
            n = (count >= NODES) ? i : random_range(0, NODES - 1);
            reg_expect(REG_NODE + 10'(n), model.node_register(n), $sformatf("NODE[%0d]", n));
        end
    endtask

    task automatic clear_counters();
        reg_write_word(REG_CLEAR, 32'h0000_0001);
        model.clear_counters();
    endtask

    task automatic read_slots(output int slots);
        logic [31:0] config_word;
        reg_read(REG_CONFIG, config_word);
        slots = int'(config_word[7:0]);
        if (config_word[31:8] !== 24'h000004) begin
            fail($sformatf("CONFIG %h: tiles field is not 4", config_word));
        end
        if (slots < 8 || slots > 16) begin
            fail($sformatf("CONFIG %h: %0d query slots, outside 8 to 16", config_word, slots));
        end
    endtask

    // query-leaf pairs a thousand cycles between first result beats
    function automatic real pair_rate(int first, int batches);
        longint pairs;
        longint cycles;
        pairs = 0;
        for (int b = first + 1; b < first + batches; b++) begin
            pairs += longint'(out_pairs[b]);
        end
        cycles = out_first_cycles[first + batches - 1] - out_first_cycles[first];
        return 1000.0 * real'(pairs) / real'(cycles);
    endfunction

    // ======================================================================
    // Runs
    // ======================================================================

    int leaf_plan [$];

    function automatic void shuffle_plan();
        int other;
        int value;
        for (int i = leaf_plan.size() - 1; i > 0; i--) begin
            other = random_range(0, i);
            value = leaf_plan[i];
            leaf_plan[i] = leaf_plan[other];
            leaf_plan[other] = value;
        end
    endfunction

    task automatic run_workload();
        int slots;
        int first;
        int batches;
        real rate;
        batches = 5;
        start_run();
        reg_expect(REG_ID, ID_VALUE, "ID");
        read_slots(slots);
        make_slab_map(16'd0, 0);
        push_map(0, 0, 0);
        first = out_first_cycles.size();
        for (int b = 0; b < batches; b++) begin
            leaf_plan.delete();
            for (int i = 0; i < BATCH_QUERIES; i++) begin
                leaf_plan.push_back(i % LEAVES);
            end
            shuffle_plan();
            batch_buffer.delete();
            for (int i = 0; i < BATCH_QUERIES; i++) begin
                batch_buffer.push_back(slab_query(leaf_plan[i]));
            end
            push_batch(0, 0);
        end
        wait_idle(IDLE_TIMEOUT, "workload");
        rate = pair_rate(first, batches);
        $display("FIGURE pairs_per_kcycle %0.1f", rate);
        $display("FIGURE query_slots %0d", slots);
        check_counters("workload");
        reg_expect(REG_ROUNDS, 32'd0, "ROUNDS with two batches of full bins");
        check_idle_status("workload");
    endtask

    task automatic run_random();
        int count;
        for (int m = 0; m < 2; m++) begin
            if (m == 0) begin
                start_run();
                out_mode = OUT_RANDOM;
                out_ready_percent = 70;
            end
            make_random_map(random_margin());
            tie_queries.delete();
            for (int i = 0; i < 40; i++) begin
                tie_queries.push_back(planted_tie_query());
            end
            push_map(10, (m == 1) ? 3 : 0, 0);
            for (int b = 0; b < 3; b++) begin
                case (random_range(0, 3))
                    0: count = random_range(1, 3);
                    1: count = 2 * random_range(5, 60) + 1;
                    2: count = random_range(200, 1200);
                    default: count = random_range(1500, BATCH_QUERIES);
                endcase
                if (m == 1 && b == 2) begin
                    count = BATCH_QUERIES;
                end
                batch_buffer.delete();
                for (int i = 0; i < count; i++) begin
                    batch_buffer.push_back(random_query(8));
                end
                push_batch(15, (count == BATCH_QUERIES) ? 2 : 0, m == 0 && b == 1);
                if (chance(50)) begin
                    push_reserved(random_range(1, 5));
                end
            end
        end
        wait_idle(IDLE_TIMEOUT, "random");
        check_counters("random");
        check_idle_status("random");
        check_nodes(6);
    endtask

    task automatic run_hot_leaf();
        int slots;
        int hot [2];
        int first;
        longint base;
        longint batch_start;
        longint span;
        logic [31:0] status;
        start_run();
        read_slots(slots);
        make_slab_map(16'd0, 5);
        first = packet_spans.size();
        base = beats_taken;
        push_map(0, 0, 0);
        hot[0] = random_range(0, LEAVES - 1);
        hot[1] = random_range(0, LEAVES - 1);
        for (int b = 0; b < 2; b++) begin
            batch_buffer.delete();
            for (int i = 0; i < BATCH_QUERIES; i++) begin
                batch_buffer.push_back(slab_query(hot[b]));
            end
            push_batch(0, 0);
        end

        // second batch is binned while the first is searched
        wait_beats(base + longint'(MAP_BEATS + BATCH_BEATS + 64));
        reg_read(REG_STATUS, status);
        if (status[STATUS_BINNING] !== 1'b1 || status[STATUS_SEARCHING] !== 1'b1 || status[STATUS_MAP_VALID] !== 1'b1) begin
            fail($sformatf("STATUS %h while one batch is binned and another searched", status));
        end

        wait_idle(IDLE_TIMEOUT, "hot leaf");
        for (int b = 1; b <= 2; b++) begin
            span = packet_spans[first + b];
            $display("hot leaf %0d: %0d beats of 2048 entries taken in %0d cycles", hot[b - 1], BATCH_BEATS, span);
            if (span > longint'(BATCH_QUERIES + BINNING_FILL)) begin
                fail($sformatf("hot leaf batch %0d binned at %0d cycles for 2048 entries, under one entry a cycle",
                               b, span));
            end
        end
        check_counters("hot leaf");
        reg_expect(REG_JOBS, 32'd16, "JOBS for two hot batches");
        reg_expect(REG_ROUNDS, 32'd0, "ROUNDS for two hot batches");
        check_idle_status("hot leaf");

        // Every leaf of one map bank in a batch, each a job of one pass. A
        // tile then asks for its second leaf while the others still fetch
        // their first, so it joins the bank queue behind them.
        for (int bank = 0; bank < MAP_BANKS; bank++) begin
            leaf_plan.delete();
            for (int leaf = bank * BANK_LEAVES; leaf < (bank + 1) * BANK_LEAVES; leaf++) begin
                for (int i = random_range(slots / 3, slots); i > 0; i--) begin
                    leaf_plan.push_back(leaf);
                end
            end
            shuffle_plan();
            batch_buffer.delete();
            foreach (leaf_plan[i]) begin
                batch_buffer.push_back(slab_query(leaf_plan[i]));
            end
            push_batch(0, 0);
            batch_start = cycle;
            wait_idle(BANK_BATCH_CYCLES, $sformatf("all leaves of map bank %0d", bank));
            if (verbose) begin
                $display("map bank %0d: %0d queries in %0d cycles", bank, leaf_plan.size(), cycle - batch_start);
            end
        end
        check_counters("one bank at a time");
        reg_expect(REG_ROUNDS, 32'd0, "ROUNDS for batches on one bank");
        check_idle_status("one bank at a time");
    endtask

    task automatic run_map_behind_batch();
        int limit;
        start_run();
        out_mode = OUT_RANDOM;
        out_ready_percent = 80;

        // batch, then a new map and a batch on it, back to back
        make_random_map(random_margin());
        push_map(0, 0, 0);
        batch_buffer.delete();
        for (int i = 0; i < random_range(300, 700); i++) begin
            batch_buffer.push_back(random_query(5));
        end
        push_batch(0, 0);
        make_random_map(random_margin());
        push_map(0, 0, 0);
        batch_buffer.delete();
        for (int i = 0; i < random_range(300, 700); i++) begin
            batch_buffer.push_back(random_query(5));
        end
        push_batch(0, 0);
        wait_idle(IDLE_TIMEOUT, "map behind batch");
        check_nodes(8);

        // the map goes in while the batch ahead waits to drain
        out_mode = OUT_HOLD;
        batch_buffer.delete();
        for (int i = 0; i < random_range(20, 80); i++) begin
            batch_buffer.push_back(random_query(5));
        end
        push_batch(0, 0);
        make_slab_map(16'(random_range(0, 600)), 10);
        push_map(0, 0, 0);
        limit = 12000;
        wait_input_done(limit, "map behind an undrained batch");
        batch_buffer.delete();
        for (int i = 0; i < random_range(20, 80); i++) begin
            batch_buffer.push_back(slab_query(random_range(0, LEAVES - 1)));
        end
        push_batch(0, 0);
        repeat (1000) @(negedge clk);
        out_mode = OUT_RANDOM;
        wait_idle(IDLE_TIMEOUT, "map behind an undrained batch");

        // a map that ends early leaves the map not valid
        make_random_map(random_margin());
        push_map(0, 0, random_range(2, 40));
        batch_buffer.delete();
        for (int i = 0; i < 9; i++) begin
            batch_buffer.push_back(random_query(0));
        end
        push_batch(0, 0);
        wait_idle(IDLE_TIMEOUT, "map ended early");
        check_idle_status("map ended early");

        // a map cut by the next map's first beat
        push_map_no_last(random_range(1, 60), 0);
        make_slab_map(16'(random_range(0, 300)), 3);
        push_map(0, 0, 0);
        batch_buffer.delete();
        for (int i = 0; i < random_range(100, 300); i++) begin
            batch_buffer.push_back(slab_query(random_range(0, LEAVES - 1)));
        end
        push_batch(5, 0);
        wait_idle(IDLE_TIMEOUT, "map cut by a map");
        check_counters("map behind batch");
        check_idle_status("map behind batch");
        check_nodes(6);
    endtask

    // a batch on the input the moment the reset ends, searched on no map
    task automatic queue_batch_behind_reset(int count);
        @(negedge clk);
        batch_buffer.delete();
        for (int i = 0; i < count; i++) begin
            batch_buffer.push_back(random_query(10));
        end
        push_batch(0, 0);
    endtask

    task automatic run_core_reset();
        longint base;
        longint target;
        int threshold;
        logic [31:0] status;
        start_run();
        out_mode = OUT_RANDOM;
        out_ready_percent = 60;

        // mid batch
        make_random_map(random_margin());
        base = beats_taken;
        push_map(5, 0, 0);
        batch_buffer.delete();
        for (int i = 0; i < 600; i++) begin
            batch_buffer.push_back(random_query(5));
        end
        push_batch(5, 0);
        batch_buffer.delete();
        for (int i = 0; i < BATCH_QUERIES; i++) begin
            batch_buffer.push_back(random_query(5));
        end
        push_batch(5, 0);
        wait_beats(base + longint'(MAP_BEATS + 300 + random_range(10, 900)));
        fork
            core_reset_pulse();
            begin
                wait (rst_n === 1'b0);
                wait (rst_n === 1'b1);
                queue_batch_behind_reset(random_range(1, 40));
            end
            begin
                // status in the first register cycle after the reset ends
                wait (rst_n === 1'b0);
                wait (rst_n === 1'b1);
                @(posedge reg_clk);
                reg_read(REG_STATUS, status);
                if (status !== 32'd0) begin
                    fail($sformatf("STATUS %h right after a core reset", status));
                end
            end
        join
        wait_idle(IDLE_TIMEOUT, "batch behind a core reset");
        check_counters("after a reset in mid batch");
        check_nodes(4);

        // mid map packet, the rest of it arrives after the reset
        make_random_map(random_margin());
        base = beats_taken;
        push_map(0, 0, 0);
        wait_beats(base + longint'(chance(40) ? random_range(1, 15) : random_range(16, 4000)));
        core_reset_pulse();
        @(negedge clk);
        for (int b = 0; b < 40; b++) begin
            push_beat(source.point_beat(b), 1'b0, b == 39, DEST_MAP, 0);
        end
        push_loose(random_range(1, 4));
        make_slab_map(16'd0, 2);
        push_map(0, 0, 0);
        batch_buffer.delete();
        for (int i = 0; i < random_range(400, 900); i++) begin
            batch_buffer.push_back(slab_query(random_range(0, LEAVES - 1)));
        end
        push_batch(0, 0);
        wait_idle(IDLE_TIMEOUT, "map after a reset in mid map");
        check_counters("after a reset in mid map");
        check_nodes(6);

        // mid output batch, under back-pressure
        out_mode = OUT_RANDOM;
        out_ready_percent = 20;
        batch_buffer.delete();
        for (int i = 0; i < 500; i++) begin
            batch_buffer.push_back(slab_query(random_range(0, LEAVES - 1)));
        end
        push_batch(0, 0);
        target = out_batches;
        threshold = random_range(5, 200);
        while (out_batches == target && out_beat < threshold) begin
            @(negedge clk);
        end
        core_reset_pulse();

        // and again inside the result memory initialisation
        repeat (random_range(100, 1500)) @(posedge clk);
        core_reset_pulse();
        out_mode = OUT_READY;
        queue_batch_behind_reset(random_range(1, 40));
        wait_idle(IDLE_TIMEOUT, "batch behind a reset in initialisation");
        check_counters("after a reset in mid output");
        check_idle_status("after a reset in mid output");
    endtask

    // core reset swept across the phases of one access
    int sweep_outcomes [3];

    task automatic reset_in_access(int offset, int kind);
        logic [31:0] previous;
        logic [31:0] value;
        logic [31:0] rdata;
        bit dropped;
        int tag;
        int outcome;
        previous = $urandom;
        value = $urandom;
        if (kind == 1) begin
            reg_write_word(REG_SCRATCH, previous);
        end
        case (kind)
            0: tag = reg_launch(1'b1, REG_SCRATCH, value);
            1: tag = reg_launch(1'b0, REG_SCRATCH, '0);
            2: tag = reg_launch(1'b0, REG_ID, '0);
            default: tag = reg_launch(1'b0, REG_STATUS, '0);
        endcase
        reg_wait_presented(tag);
        repeat (offset) @(posedge clk);
        core_reset_pulse();
        reg_wait(tag, rdata, dropped);
        if (dropped) begin
            fail("access dropped by a core reset");
        end
        if (reg_done_time < core_fall_time) begin
            outcome = BEFORE_RESET;
        end else if (reg_done_time > core_rise_time) begin
            outcome = AFTER_RESET;
        end else begin
            outcome = EARLY_IN_RESET;
        end
        sweep_outcomes[outcome]++;
        case (kind)
            0: reg_expect(REG_SCRATCH, (outcome == AFTER_RESET) ? value : 32'd0,
                          $sformatf("SCRATCH after a write with the core reset at offset %0d", offset));
            1: if (rdata !== ((outcome == AFTER_RESET) ? 32'd0 : previous)) begin
                   fail($sformatf("SCRATCH read %h with the core reset at offset %0d (outcome %0d)", rdata, offset,
                                  outcome));
               end
            2: if (rdata !== ID_VALUE) begin
                   fail($sformatf("ID read %h with the core reset at offset %0d", rdata, offset));
               end
            default: if (outcome == AFTER_RESET && rdata !== 32'd0) begin
                   fail($sformatf("STATUS read %h just after the core reset at offset %0d", rdata, offset));
               end
        endcase
    endtask

    // register port reset across the reg_clk cycles of one access
    task automatic reg_reset_in_access(int offset, int kind, bit both);
        logic [31:0] previous;
        logic [31:0] value;
        logic [31:0] rdata;
        logic [31:0] final_value;
        bit dropped;
        bit write_done;
        int tag;
        int follow;
        previous = $urandom;
        value = $urandom;
        final_value = $urandom;
        reg_write_word(REG_SCRATCH, previous);
        tag = (kind == 0) ? reg_launch(1'b1, REG_SCRATCH, value) : reg_launch(1'b0, REG_ID, '0);
        reg_wait_presented(tag);
        repeat (offset) @(posedge reg_clk);
        follow = -1;
        fork
            if (both) begin
                core_reset_pulse();
            end
            reg_reset_pulse();
            begin
                // queued in the reset, presented in the first cycle after it
                wait (reg_rst_n === 1'b0);
                @(negedge reg_clk);
                follow = reg_launch(1'b0, REG_SCRATCH, '0);
            end
        join
        reg_wait(tag, rdata, dropped);
        write_done = !dropped;
        if (!dropped && kind == 1 && rdata !== ID_VALUE) begin
            fail($sformatf("ID read %h around a register port reset", rdata));
        end
        reg_wait(follow, rdata, dropped);
        if (dropped) begin
            fail("the first access after a register port reset was dropped");
        end
        if (both) begin
            if (rdata !== 32'd0) begin
                fail($sformatf("SCRATCH %h after both resets at offset %0d", rdata, offset));
            end
        end else if (kind == 0 && !write_done) begin
            if (rdata !== previous && rdata !== value) begin
                fail($sformatf("SCRATCH %h after a register port reset in a write, neither %h nor %h", rdata, previous,
                               value));
            end
        end else if (kind == 0) begin
            if (rdata !== value) begin
                fail($sformatf("SCRATCH %h after a write acknowledged before a register port reset, expected %h",
                               rdata, value));
            end
        end else if (rdata !== previous) begin
            fail($sformatf("SCRATCH %h after a register port reset in a read, expected %h", rdata, previous));
        end

        // no late copy of the dropped write
        reg_write_word(REG_SCRATCH, final_value);
        repeat (random_range(5, 30)) @(posedge reg_clk);
        reg_expect(REG_SCRATCH, final_value, "SCRATCH after a register port reset");
        repeat (random_range(5, 30)) @(posedge reg_clk);
        reg_expect(REG_SCRATCH, final_value, "SCRATCH some time after a register port reset");
    endtask

    task automatic run_reg_port();
        int slots;
        logic [31:0] value;
        logic [9:0]  address;
        logic [31:0] status;
        start_run();

        // plain accesses
        reg_expect(REG_ID, ID_VALUE, "ID");
        read_slots(slots);
        reg_expect(REG_SCRATCH, 32'd0, "SCRATCH after reset");
        for (int i = 0; i < 6; i++) begin
            value = (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h0000_0000 : $urandom;
            reg_write_word(REG_SCRATCH, value);
            reg_expect(REG_SCRATCH, value, "SCRATCH");
        end
        reg_write_word(REG_ID, $urandom);
        reg_write_word(REG_CONFIG, $urandom);
        reg_write_word(REG_STATUS, $urandom);
        reg_write_word(REG_BATCHES_IN, $urandom);
        reg_write_word(REG_NODE + 10'd5, $urandom);
        reg_expect(REG_ID, ID_VALUE, "ID after a write to it");
        reg_expect(REG_CONFIG, {20'd0, 4'd4, 8'(slots)}, "CONFIG after a write to it");
        reg_expect(REG_BATCHES_IN, 32'd0, "BATCHES_IN after a write to it");
        reg_expect(REG_NODE + 10'd5, 32'd0, "NODE[5] after a write to it");
        for (int i = 0; i < 9; i++) begin
            case (i)
                0: address = 10'h005;
                1: address = 10'h007;
                2: address = 10'h00E;
                3: address = 10'h03F;
                4: address = 10'h080;
                5: address = 10'h3FF;
                6: address = REG_CLEAR;
                default: address = 10'($urandom_range(1023, 128));
            endcase
            if (address != REG_CLEAR) begin
                reg_write_word(address, $urandom);
            end
            reg_expect(address, 32'd0, "unmapped register or CLEAR");
        end
        reg_expect(REG_SCRATCH, value, "SCRATCH after writes elsewhere");

        // the core reset in every phase of an access
        sweep_outcomes = '{0, 0, 0};
        for (int offset = 0; offset < 64; offset++) begin
            reset_in_access(offset, offset % 4);
        end
        $display("core reset sweep: %0d accesses done before it, %0d early in it, %0d after it", sweep_outcomes[0],
                 sweep_outcomes[1], sweep_outcomes[2]);
        if (sweep_outcomes[BEFORE_RESET] == 0 || sweep_outcomes[AFTER_RESET] == 0) begin
            fail("core reset sweep did not span an access");
        end

        // the register port reset, alone and with the core reset
        for (int offset = 0; offset < 6; offset++) begin
            reg_reset_in_access(offset, 0, 1'b0);
            reg_reset_in_access(offset, 1, 1'b0);
        end
        for (int offset = 0; offset < 4; offset++) begin
            reg_reset_in_access(offset, 0, 1'b1);
        end

        // status through a map packet and a batch
        out_mode = OUT_READY;
        wait_idle(IDLE_TIMEOUT, "initialisation");
        repeat (INIT_CYCLES + 100) @(negedge clk);
        reg_expect(REG_STATUS, 32'h0000_0002, "STATUS with the result memory ready and no map");
        clear_counters();
        make_random_map(random_margin());
        push_map_no_last(300, 0);
        wait_input_done(4000, "first part of a map");
        reg_read(REG_STATUS, status);
        if (status !== 32'h0000_0006) begin
            fail($sformatf("STATUS %h in the middle of a map packet", status));
        end
        for (int b = 300; b < MAP_BEATS; b++) begin
            push_beat(b < TREE_BEATS ? source.tree_beat(b) : source.point_beat(b - TREE_BEATS), 1'b0,
                      b == MAP_BEATS - 1, DEST_MAP, 0);
        end
        wait_input_done(8000, "rest of a map");
        check_nodes(NODES);
        batch_buffer.delete();
        for (int i = 0; i < 60; i++) begin
            batch_buffer.push_back(random_query(5));
        end
        for (int b = 0; b < 10; b++) begin
            push_beat({batch_buffer[2 * b + 1], batch_buffer[2 * b]}, b == 0, 1'b0, DEST_BATCH, 0);
        end
        wait_input_done(4000, "first part of a batch");
        repeat (30) @(negedge clk);
        reg_read(REG_STATUS, status);
        if (status !== 32'h0000_000B) begin
            fail($sformatf("STATUS %h in the middle of a batch", status));
        end
        out_mode = OUT_HOLD;
        for (int b = 10; b < 30; b++) begin
            push_beat({batch_buffer[2 * b + 1], batch_buffer[2 * b]}, 1'b0, b == 29, DEST_BATCH, 0);
        end
        repeat (3000) @(negedge clk);
        reg_read(REG_STATUS, status);
        if (status !== 32'h0000_0023) begin
            fail($sformatf("STATUS %h with a searched batch held at the output", status));
        end
        out_mode = OUT_READY;
        wait_idle(IDLE_TIMEOUT, "register port batch");
        check_counters("register port");

        // CLEAR only with bit 0 set
        reg_write_word(REG_CLEAR, 32'hFFFF_FFFE);
        reg_expect(REG_BATCHES_IN, 32'd1, "BATCHES_IN after a CLEAR write without bit 0");
        clear_counters();
        check_counters("after CLEAR");
        check_idle_status("register port");
    endtask

    task automatic run_backpressure();
        start_run();
        make_random_map(random_margin());
        push_map(0, 0, 0);
        wait_input_done(8000, "map");
        out_mode = OUT_BURSTS;
        out_burst_left = 0;
        for (int b = 0; b < 4; b++) begin
            batch_buffer.delete();
            for (int i = 0; i < random_range(150, 400); i++) begin
                batch_buffer.push_back(random_query(5));
            end
            push_batch(0, 0);
        end
        wait_idle(IDLE_TIMEOUT, "back-pressure");
        out_mode = OUT_READY;
        check_counters("back-pressure");
        check_idle_status("back-pressure");
    endtask

    task automatic run_full_store();
        logic [31:0] rounds;
        start_run();
        out_mode = OUT_RANDOM;
        out_ready_percent = 80;

        // Every query is copied and each sibling pair holds 61 or 67 entries,
        // so the batch needs 288 chunks of the 256.
        make_slab_map(16'hFFFF, 5);
        push_map(0, 0, 0);
        leaf_plan.delete();
        for (int pair = 0; pair < LEAVES / 2; pair++) begin
            for (int i = 0; i < ((pair % 2 == 0) ? 67 : 61); i++) begin
                leaf_plan.push_back(2 * pair + int'($urandom_range(1, 0)));
            end
        end
        shuffle_plan();
        batch_buffer.delete();
        for (int i = 0; i < BATCH_QUERIES; i++) begin
            batch_buffer.push_back(slab_query(leaf_plan[i]));
        end
        push_batch(0, 0);
        batch_buffer.delete();
        for (int i = 0; i < random_range(500, 900); i++) begin
            batch_buffer.push_back(slab_query(random_range(0, LEAVES - 1)));
        end
        push_batch(3, 0);
        wait_idle(IDLE_TIMEOUT, "full bin store");
        reg_read(REG_ROUNDS, rounds);
        if (rounds == 0) begin
            fail("ROUNDS is zero after a batch of more than 256 chunks");
        end
        check_counters("full bin store");
        check_idle_status("full bin store");
    endtask

    task automatic run_parity_n2();
        int leaf;
        start_run();
        make_slab_map(16'd0, 5);
        push_map(0, 0, 0);
        for (int round = 0; round < 3; round++) begin
            out_mode = (round == 1) ? OUT_HOLD : OUT_READY;
            leaf = random_range(0, LEAVES - 1);
            batch_buffer.delete();
            for (int i = 0; i < 256; i++) begin
                batch_buffer.push_back(slab_query(leaf));
            end
            push_batch(0, 0);
            for (int b = 0; b < 2; b++) begin
                batch_buffer.delete();
                batch_buffer.push_back(slab_query((round == 2) ? leaf : random_range(0, LEAVES - 1)));
                push_batch(0, 0);
            end
            if (round == 1) begin
                repeat (4000) @(negedge clk);
                out_mode = OUT_RANDOM;
                out_ready_percent = 50;
            end
            wait_idle(IDLE_TIMEOUT, "parity");
        end
        check_counters("parity");
        reg_expect(REG_ROUNDS, 32'd0, "ROUNDS");
        check_idle_status("parity");
    endtask

    // With the output held, batches 2 and 3 wait for the result halves of
    // batches 0 and 1, so the first beats of batch 4 wait inside the engine
    // for a batch table. The counters must show every beat taken at the
    // port, and a CLEAR must clear them all.
    task automatic run_counters_held();
        longint taken;
        logic [31:0] status;
        int waited;
        start_run();
        make_slab_map(16'd0, 0);
        push_map(0, 0, 0);
        wait_idle(IDLE_TIMEOUT, "map");
        out_mode = OUT_HOLD;
        for (int b = 0; b < 5; b++) begin
            batch_buffer.delete();
            for (int i = 0; i < 40; i++) begin
                batch_buffer.push_back(slab_query(random_range(0, LEAVES - 1)));
            end
            push_batch(0, 0);
        end

        // until the input stands still and nothing is binned or searched
        waited = 0;
        do begin
            taken = beats_taken;
            repeat (300) @(negedge clk);
            waited += 300;
            reg_read(REG_STATUS, status);
        end while ((beats_taken != taken || status[4:3] != 2'b00) && waited < IDLE_TIMEOUT);
        if (model.batches_in != 5 || input_queue.size() == 0) begin
            fail($sformatf("%0d batches begun and %0d beats left with the output held, expected 5 and some",
                           model.batches_in, input_queue.size()));
        end
        reg_expect(REG_BATCHES_IN, model.batches_in, "BATCHES_IN with beats held");
        reg_expect(REG_QUERIES_IN, model.queries_in, "QUERIES_IN with beats held");
        reg_expect(REG_DROPPED, model.dropped, "DROPPED with beats held");

        // JOBS and ROUNDS of batches searched across the CLEAR are not modelled
        clear_counters();
        out_mode = OUT_READY;
        wait_idle(IDLE_TIMEOUT, "held batches");
        reg_expect(REG_BATCHES_IN, model.batches_in, "BATCHES_IN after a CLEAR with beats held");
        reg_expect(REG_BATCHES_OUT, model.batches_out, "BATCHES_OUT after a CLEAR with beats held");
        reg_expect(REG_QUERIES_IN, model.queries_in, "QUERIES_IN after a CLEAR with beats held");
        reg_expect(REG_DROPPED, model.dropped, "DROPPED after a CLEAR with beats held");
        check_idle_status("CLEAR with beats held");
    endtask

    // The output is let go one beat at a time, with STATUS read between, so
    // no beat moves during a read. Bit 5 stays set while a result is unsent.
    task automatic run_status_drain();
        logic [31:0] status;
        int waited;
        start_run();
        make_slab_map(16'd0, 0);
        push_map(0, 0, 0);
        wait_idle(IDLE_TIMEOUT, "map");
        out_mode = OUT_HOLD;
        batch_buffer.delete();
        for (int i = 0; i < 40; i++) begin
            batch_buffer.push_back(slab_query(random_range(0, LEAVES - 1)));
        end
        push_batch(0, 0);
        waited = 0;
        while (m_axis_tvalid !== 1'b1 && waited < IDLE_TIMEOUT) begin
            @(negedge clk);
            waited++;
        end
        repeat (200) @(negedge clk);

        // one beat a step
        while (model.expected_lengths.size() > 0) begin
            reg_read(REG_STATUS, status);
            if (status[5] !== 1'b1) begin
                fail($sformatf("STATUS %h shows no batch draining with %0d results unsent", status,
                               model.expected_lengths[0] - out_beat));
            end
            out_mode = OUT_READY;
            @(posedge clk);
            @(negedge clk);
            out_mode = OUT_HOLD;
            repeat (50) @(negedge clk);
        end
        out_mode = OUT_READY;
        wait_idle(IDLE_TIMEOUT, "status drain");
        check_counters("status drain");
        check_idle_status("status drain");
    endtask

    // The copied case's floor: the derived 444 pairs a kcycle, less the start
    // and the end of the search, when fewer than four tiles deliver.
    localparam real COPY_RATE_MIN = 420.0;

    // index parity follows the leaf, so the tiles feed one result macro at a time
    task automatic run_merge_single();
        int first;
        int batches;
        int margin;
        real copy_rate;
        batches = 3;
        margin = 400;
        start_run();
        make_slab_map(16'(margin), 0);
        push_map(0, 0, 0);
        first = out_first_cycles.size();
        for (int b = 0; b < batches; b++) begin
            batch_buffer.delete();
            for (int i = 0; i < BATCH_QUERIES; i++) begin
                batch_buffer.push_back(slab_query_split((i % 2 == 0) ? (i / 2) % 16 : 16 + (i / 2) % 32, margin, 1'b0));
            end
            push_batch(0, 0);
        end
        wait_idle(IDLE_TIMEOUT, "merge");
        $display("FIGURE merge_pairs_per_kcycle %0.1f", pair_rate(first, batches));

        // every query copied: read-modify-writes load the macros to the limit
        first = out_first_cycles.size();
        for (int b = 0; b < 2; b++) begin
            batch_buffer.delete();
            for (int i = 0; i < BATCH_QUERIES; i++) begin
                batch_buffer.push_back(slab_query_split((i % 2 == 0) ? (i / 2) % 16 : 16 + (i / 2) % 32, margin, 1'b1));
            end
            push_batch(0, 0);
        end
        wait_idle(IDLE_TIMEOUT, "merge with copies");
        copy_rate = pair_rate(first, 2);
        $display("FIGURE copy_pairs_per_kcycle %0.1f", copy_rate);
        if (copy_rate < COPY_RATE_MIN) begin
            fail($sformatf("copied case at %0.1f pairs a kcycle, below %0.1f", copy_rate, COPY_RATE_MIN));
        end
        check_counters("merge");
        check_idle_status("merge");
    endtask

    // ======================================================================
    // Main
    // ======================================================================

    initial begin
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
        s_axis_tdest = '0;
        m_axis_tready = 1'b0;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 0.7407;
        end
        core_reset_cycles = 64;
        while (core_reset_cycles * clk_period_ns < 5.0 * REG_PERIOD_NS) begin
            core_reset_cycles++;
        end
        reg_reset_cycles = 5;
        while (reg_reset_cycles * REG_PERIOD_NS < 4.0 * clk_period_ns) begin
            reg_reset_cycles++;
        end
        $display("run %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period_ns);

        case (test_name)
            "workload":         run_workload();
            "random":           run_random();
            "hot_leaf":         run_hot_leaf();
            "map_behind_batch": run_map_behind_batch();
            "core_reset":       run_core_reset();
            "reg_port":         run_reg_port();
            "backpressure":     run_backpressure();
            "full_store":       run_full_store();
            "parity_n2":        run_parity_n2();
            "merge_single":     run_merge_single();
            "counters_held":    run_counters_held();
            "status_drain":     run_status_drain();
            default:            fail({"unknown run ", test_name});
        endcase

        // nothing more may come out
        repeat (200) @(negedge clk);
        if (model.expected_lengths.size() != 0 || out_beat != 0) begin
            fail("results outstanding at the end of the run");
        end
        $display("FIGURE cycles %0d", cycle);
        if (failures == 0) begin
            $display("BENCH PASS");
        end
        $finish;
    end

    // ======================================================================
    // Watchdog
    // ======================================================================

    initial begin
        #(400us);
        fail("watchdog: the run did not finish in 400 us");
    end

endmodule

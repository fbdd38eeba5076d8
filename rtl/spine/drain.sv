// ==========================================================================
// drain.sv : result memory, batch read-out and output stream
// ==========================================================================

module drain (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,

    // merge side of the result macros
    input  logic [1:0]          merge_en,
    input  logic [1:0]          merge_write,
    input  logic [1:0][10:0]    merge_addr,
    input  logic [1:0][38:0]    merge_wdata,
    output logic [1:0][38:0]    mem_rdata,
    output logic [1:0]          drain_hold,
    input  logic [1:0][12:0]    merged_count,

    // batch descriptors and result halves
    input  logic                batch_valid,
    output logic                batch_ready,
    input  logic                batch_parity,
    input  logic [11:0]         batch_queries,
    input  logic [12:0]         batch_results,
    input  logic                batch_found_enable,
    output logic [1:0]          half_free,
    input  logic [1:0]          half_claim,
    output logic                batch_searched,
    output logic                init_done,

    // output stream
    output logic                m_axis_tvalid,
    input  logic                m_axis_tready,
    output logic [63:0]         m_axis_tdata,
    output logic                m_axis_tuser,
    output logic                m_axis_tlast,

    output logic                draining,
    output logic                ev_batch_out
);

    localparam logic [38:0] EMPTY = '1;
    localparam int          BUFFER_DEPTH = 4;

    // ----------------------------------------------------------------------
    // initial clear
    // ----------------------------------------------------------------------

    logic        clearing;
    logic [10:0] clear_addr;

    always_ff @(posedge clk) begin
        if (rst) begin
            clearing <= 1'b1;
            clear_addr <= '0;
            init_done <= 1'b0;
        end else if (clearing) begin
            clear_addr <= clear_addr + 11'd1;
            if (clear_addr == 11'h7ff) begin
                clearing <= 1'b0;
                init_done <= 1'b1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // descriptor queue
    // ----------------------------------------------------------------------

    // Two entries suffice, because a parity holds one batch at most between claim and drain.
    logic [1:0]       entry_valid;
    logic [1:0]       entry_parity;
    logic [1:0][11:0] entry_queries;
    logic [1:0][12:0] entry_results;
    logic [1:0]       entry_found_enable;
    logic [1:0]       entry_searched;

    logic             push;
    logic             pop;
    logic [1:0]       complete;
    logic [1:0]       mark;

    assign batch_ready = !entry_valid[1];
    assign push = batch_valid && batch_ready;

    // searched batches, oldest first
    always_comb begin
        for (int entry = 0; entry < 2; entry++) begin
            complete[entry] = entry_valid[entry] && !entry_searched[entry]
                              && merged_count[entry_parity[entry]] == entry_results[entry];
        end
        mark[0] = complete[0];
        mark[1] = complete[1] && !complete[0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid <= '0;
            entry_searched <= '0;
            batch_searched <= 1'b0;
        end else begin
            batch_searched <= |mark;
            if (pop) begin
                entry_valid[0] <= entry_valid[1] || push;
                entry_valid[1] <= entry_valid[1] && push;
                entry_searched[0] <= entry_valid[1] ? (entry_searched[1] || mark[1]) : 1'b0;
                entry_searched[1] <= 1'b0;
            end else begin
                if (push) begin
                    entry_valid[entry_valid[0]] <= 1'b1;
                end
                entry_searched <= entry_searched | mark;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            entry_parity[0] <= entry_valid[1] ? entry_parity[1] : batch_parity;
            entry_queries[0] <= entry_valid[1] ? entry_queries[1] : batch_queries;
            entry_results[0] <= entry_valid[1] ? entry_results[1] : batch_results;
            entry_found_enable[0] <= entry_valid[1] ? entry_found_enable[1] : batch_found_enable;
            entry_parity[1] <= batch_parity;
            entry_queries[1] <= batch_queries;
            entry_results[1] <= batch_results;
            entry_found_enable[1] <= batch_found_enable;
        end else if (push) begin
            entry_parity[entry_valid[0]] <= batch_parity;
            entry_queries[entry_valid[0]] <= batch_queries;
            entry_results[entry_valid[0]] <= batch_results;
            entry_found_enable[entry_valid[0]] <= batch_found_enable;
        end
    end

    // ----------------------------------------------------------------------
    // read-out of the head batch
    // ----------------------------------------------------------------------

    // The merge owns a macro whenever it asks for it, and a read goes ahead of a clear. The
    // drain reads in query order and writes the empty value back later, in address order on
    // each macro, in cycles that neither the merge nor a read takes. The half is freed once
    // both macros have caught up.
    logic        running;
    logic [11:0] read_index;
    logic        reads_issued;
    logic [1:0][9:0]  clear_addr_next;
    logic [1:0][10:0] backlog;
    logic [1:0]  backlog_any;
    logic [1:0]  back_do;
    logic [1:0]  read_do;
    logic        read_macro;
    logic        room;
    logic [2:0]  buffer_count;
    logic        stage1_valid;
    logic        stage2_valid;
    logic        read_any;

    assign read_macro = read_index[0];
    assign room = 3'(buffer_count + 3'(stage1_valid) + 3'(stage2_valid)) < 3'(BUFFER_DEPTH);
    assign read_any = running && !reads_issued && room && !merge_en[read_macro];
    assign pop = running && reads_issued && backlog_any == 2'b00;

    always_comb begin
        for (int macro = 0; macro < 2; macro++) begin
            read_do[macro] = read_any && read_macro == macro[0];
            back_do[macro] = backlog_any[macro] && !merge_en[macro] && !read_do[macro];
        end
    end

    // The last-index compare and the backlog test are registered, to keep them off the
    // macro enable.
    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            read_index <= '0;
            reads_issued <= 1'b0;
            backlog <= '0;
            backlog_any <= '0;
            clear_addr_next <= '0;
            drain_hold <= '0;
        end else begin
            if (!running && !clearing && entry_valid[0] && entry_searched[0]) begin
                running <= 1'b1;
                read_index <= '0;
                reads_issued <= 1'b0;
                clear_addr_next <= '0;
            end else if (pop) begin
                running <= 1'b0;
            end else if (read_any) begin
                read_index <= read_index + 12'd1;
                reads_issued <= read_index + 12'd1 == entry_queries[0];
            end

            for (int macro = 0; macro < 2; macro++) begin
                drain_hold[macro] <= running && !reads_issued && room && read_macro == macro[0] && merge_en[macro];
                if (back_do[macro]) begin
                    clear_addr_next[macro] <= clear_addr_next[macro] + 10'd1;
                end
                backlog[macro] <= backlog[macro] + 11'(read_do[macro]) - 11'(back_do[macro]);
                backlog_any[macro] <= backlog[macro] + 11'(read_do[macro]) - 11'(back_do[macro]) != 11'd0;
            end
        end
    end

    // ----------------------------------------------------------------------
    // half state
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            half_free <= 2'b00;
        end else begin
            for (int parity = 0; parity < 2; parity++) begin
                if (clearing && clear_addr == 11'h7ff) begin
                    half_free[parity] <= 1'b1;
                end else if (half_claim[parity]) begin
                    half_free[parity] <= 1'b0;
                end else if (pop && entry_parity[0] == parity[0]) begin
                    half_free[parity] <= 1'b1;
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // result macros
    // ----------------------------------------------------------------------

    for (genvar macro = 0; macro < 2; macro++) begin : g_macro
        logic        en;
        logic        write;
        logic [10:0] addr;
        logic [38:0] wdata;

        always_comb begin
            if (clearing) begin
                en = 1'b1;
                write = 1'b1;
                addr = clear_addr;
                wdata = EMPTY;
            end else if (merge_en[macro]) begin
                en = 1'b1;
                write = merge_write[macro];
                addr = merge_addr[macro];
                wdata = merge_wdata[macro];
            end else begin
                en = back_do[macro] || read_do[macro];
                write = back_do[macro];
                addr = {entry_parity[0], back_do[macro] ? clear_addr_next[macro] : read_index[10:1]};
                wdata = EMPTY;
            end
        end

        sram_result u_result (
            .clk     (clk),
            .rst     (rst),
            .scan_en (scan_en),
            .en      (en),
            .write   (write),
            .addr    (addr),
            .wdata   (wdata),
            .rdata   (mem_rdata[macro])
        );
    end

    // ----------------------------------------------------------------------
    // read data to the output buffer
    // ----------------------------------------------------------------------

    logic        stage1_macro;
    logic [10:0] stage1_index;
    logic        stage1_first;
    logic        stage1_last;
    logic        stage1_enable;
    logic        stage2_macro;
    logic [10:0] stage2_index;
    logic        stage2_first;
    logic        stage2_last;
    logic        stage2_enable;
    logic [38:0] read_entry;
    logic        found;
    logic [65:0] beat;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= read_any;
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage1_macro <= read_macro;
        stage1_index <= read_index[10:0];
        stage1_first <= read_index == 12'd0;
        stage1_last <= read_index == entry_queries[0] - 12'd1;
        stage1_enable <= entry_found_enable[0];
        stage2_macro <= stage1_macro;
        stage2_index <= stage1_index;
        stage2_first <= stage1_first;
        stage2_last <= stage1_last;
        stage2_enable <= stage1_enable;
    end

    assign read_entry = mem_rdata[stage2_macro];
    assign found = stage2_enable && read_entry != EMPTY;
    assign beat = {stage2_last, stage2_first, found, 13'd0, stage2_index, found ? read_entry : EMPTY};

    // output buffer
    logic [BUFFER_DEPTH-1:0][65:0] buffer;
    logic        buffer_valid;
    logic        buffer_take;
    logic [65:0] out_beat;

    assign buffer_valid = buffer_count != 3'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            buffer_count <= '0;
        end else begin
            buffer_count <= buffer_count + 3'(stage2_valid) - 3'(buffer_take);
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
            if (buffer_take) begin
                if (slot < BUFFER_DEPTH - 1) begin
                    buffer[slot] <= buffer[slot + 1];
                end
                if (stage2_valid && 3'(slot) == buffer_count - 3'd1) begin
                    buffer[slot] <= beat;
                end
            end else if (stage2_valid && 3'(slot) == buffer_count) begin
                buffer[slot] <= beat;
            end
        end
    end

    // ----------------------------------------------------------------------
    // output stream, from flops
    // ----------------------------------------------------------------------

    logic out_ready;

    // TUSER and TLAST are known from reset, for the four-state check of the outputs
    reg_slice #(.WIDTH(66), .CLEAR_DATA(1'b1)) u_out (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (buffer_valid),
        .in_ready  (out_ready),
        .in_data   (buffer[0]),
        .out_valid (m_axis_tvalid),
        .out_ready (m_axis_tready),
        .out_data  (out_beat)
    );

    assign buffer_take = buffer_valid && out_ready;

    // A batch drains from the start of its read-out until its last beat is
    // taken: every beat in the read stages, the buffer and the output slice
    // belongs to a batch whose read-out has begun.
    assign draining = running || stage1_valid || stage2_valid || buffer_valid || m_axis_tvalid;
    assign m_axis_tlast = out_beat[65];
    assign m_axis_tuser = out_beat[64];
    assign m_axis_tdata = out_beat[63:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            ev_batch_out <= 1'b0;
        end else begin
            ev_batch_out <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
        end
    end

    claim_free_half : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (half_claim & ~half_free) == 2'b00);
    descriptor_claimed : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        push |-> !half_free[batch_parity]);
    buffer_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        buffer_count <= 3'(BUFFER_DEPTH));
    no_merge_while_clearing : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        clearing |-> merge_en == 2'b00);
    clear_behind_read : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(back_do[0] && backlog[0] == 11'd0) && !(back_do[1] && backlog[1] == 11'd0));
    merge_not_on_drained_half : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (running && merge_write[0]) |-> merge_addr[0][10] != entry_parity[0]);

endmodule

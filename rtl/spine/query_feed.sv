// ==========================================================================
// query_feed.sv : job link and query entries of one tile
// ==========================================================================

module query_feed (
    input  logic         clk,
    input  logic         rst,

    // job from the scheduler
    input  logic         assign_valid,
    input  logic         assign_parity,
    input  logic [5:0]   assign_leaf,
    input  logic [8:0]   assign_count,
    input  logic [7:0]   assign_chunk,
    output logic         idle,

    // job link
    output logic         job_valid,
    input  logic         job_ready,
    output logic [5:0]   job_leaf,
    output logic [8:0]   job_count,

    // query link
    output logic         query_valid,
    input  logic         query_ready,
    output logic [63:0]  query_data,

    // bin bank reads, with what the word holds and whether it frees the chunk
    output logic         read_request,
    output logic [2:0]   read_bank,
    output logic [7:0]   read_addr,
    output logic         read_pair,
    output logic         read_link,
    output logic         read_release,
    input  logic         read_grant,
    input  logic         word_valid,
    input  logic [127:0] word_data,
    input  logic         word_pair,
    input  logic         word_link
);

    // ----------------------------------------------------------------------
    // Job link
    // ----------------------------------------------------------------------

    logic active;
    logic job_taken;
    logic parity;

    always_ff @(posedge clk) begin
        if (rst) begin
            job_valid <= 1'b0;
            job_taken <= 1'b0;
        end else if (assign_valid) begin
            job_valid <= 1'b1;
            job_taken <= 1'b0;
        end else if (job_valid & job_ready) begin
            job_valid <= 1'b0;
            job_taken <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (assign_valid) begin
            job_leaf <= assign_leaf;
            job_count <= assign_count;
            parity <= assign_parity;
        end
    end

    // ----------------------------------------------------------------------
    // Chunk reads
    // ----------------------------------------------------------------------

    // The job starts at the bin's tail chunk, which holds count mod 16
    // entries (16 when that is zero), and follows the back links.
    logic [8:0] fetch_left;
    logic [4:0] chunk_left;
    logic [7:0] chunk;
    logic [2:0] word;
    logic [2:0] bank;
    logic [7:0] next_chunk;
    logic       next_known;
    logic [1:0] in_flight;
    logic [1:0] held;

    logic       chunk_done;
    logic       fetch;
    logic       pop_word;
    logic       pair;
    logic       more_chunks;

    assign chunk_done  = (chunk_left == 5'd0);
    assign pair        = (chunk_left != 5'd1);
    assign more_chunks = (fetch_left > {4'd0, chunk_left});

    assign read_addr = chunk;
    assign read_bank = bank;
    assign read_pair = pair;
    assign read_link = (word == 3'd0) & more_chunks;
    assign read_release = (chunk_left <= 5'd2);

    // The grant comes a cycle after the request that it answers, and the
    // bin store passes the feed over in that cycle.
    assign fetch = read_grant;

    logic       next_step;
    logic [4:0] chunk_left_next;
    logic [1:0] in_flight_next;
    logic [1:0] held_next;

    assign next_step = chunk_done & (fetch_left != 9'd0) & next_known;

    always_comb begin
        if (assign_valid) begin
            chunk_left_next = (assign_count[3:0] == 4'd0) ? 5'd16 : {1'b0, assign_count[3:0]};
        end else if (fetch) begin
            chunk_left_next = chunk_left - (pair ? 5'd2 : 5'd1);
        end else if (next_step) begin
            chunk_left_next = (fetch_left > 9'd16) ? 5'd16 : fetch_left[4:0];
        end else begin
            chunk_left_next = chunk_left;
        end
    end

    assign in_flight_next = in_flight + {1'b0, fetch} - {1'b0, word_valid};
    assign held_next = held + {1'b0, word_valid} - {1'b0, pop_word};

    // Words in flight and words held never exceed the two-word buffer. The
    // request is a register, set from the next state.
    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_left <= 9'd0;
            chunk_left <= 5'd0;
            in_flight <= 2'd0;
            next_known <= 1'b0;
            read_request <= 1'b0;
        end else begin
            chunk_left <= chunk_left_next;
            in_flight <= in_flight_next;
            read_request <= (chunk_left_next != 5'd0) & ({1'b0, in_flight_next} + {1'b0, held_next} < 3'd2);
            if (assign_valid) begin
                fetch_left <= assign_count;
                next_known <= 1'b0;
            end else if (fetch) begin
                fetch_left <= fetch_left - (pair ? 9'd2 : 9'd1);
            end else if (next_step) begin
                next_known <= 1'b0;
            end
            if (word_valid & word_link) begin
                next_known <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (assign_valid) begin
            chunk <= assign_chunk;
            word <= 3'd0;
            bank <= assign_chunk[2:0];
        end else if (fetch) begin
            word <= word + 3'd1;
            bank <= bank + 3'd1;
        end else if (next_step) begin
            chunk <= next_chunk;
            word <= 3'd0;
            bank <= next_chunk[2:0];
        end
        if (word_valid & word_link) begin
            next_chunk <= {word_data[123], word_data[127:125], word_data[59], word_data[63:61]};
        end
    end

    // ----------------------------------------------------------------------
    // Word buffer
    // ----------------------------------------------------------------------

    logic [1:0][127:0] buffer;
    logic [1:0]        buffer_pair;
    logic              write_slot;
    logic              read_slot;
    logic              half;
    logic [8:0]        send_left;
    logic              send;
    logic [59:0]       entry;

    always_ff @(posedge clk) begin
        if (word_valid) begin
            buffer[write_slot] <= word_data;
            buffer_pair[write_slot] <= word_pair;
        end
    end

    assign send = job_taken & (held != 2'd0) & (~query_valid | query_ready);
    assign pop_word = send & (half | ~buffer_pair[read_slot]);

    always_ff @(posedge clk) begin
        if (rst) begin
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            held <= 2'd0;
            half <= 1'b0;
            send_left <= 9'd0;
            query_valid <= 1'b0;
            active <= 1'b0;
        end else begin
            held <= held + {1'b0, word_valid} - {1'b0, pop_word};
            if (word_valid) begin
                write_slot <= ~write_slot;
            end
            if (pop_word) begin
                read_slot <= ~read_slot;
            end
            if (assign_valid) begin
                send_left <= assign_count;
                half <= 1'b0;
                active <= 1'b1;
            end else if (send) begin
                send_left <= send_left - 9'd1;
                half <= ~pop_word;
                if (send_left == 9'd1) begin
                    active <= 1'b0;
                end
            end
            if (send) begin
                query_valid <= 1'b1;
            end else if (query_ready) begin
                query_valid <= 1'b0;
            end
        end
    end

    // Spare bits carry the chunk links, so the entry is rebuilt with the parity.
    assign entry = half ? {buffer[read_slot][124], buffer[read_slot][122:64]}
                        : {buffer[read_slot][60], buffer[read_slot][58:0]};

    always_ff @(posedge clk) begin
        if (send) begin
            query_data <= {3'b000, entry[59], parity, entry[58:0]};
        end
    end

    assign idle = ~active & ~job_valid & ~query_valid;

    // ----------------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------------

    assign_when_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        assign_valid |-> (idle & (assign_count != 9'd0) & (held == 2'd0) & (in_flight == 2'd0)));

    word_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        word_valid |-> (in_flight != 2'd0));

    buffer_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        word_valid |-> (held != 2'd2));

    entries_after_job: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        query_valid |-> job_taken);

    fetched_before_sent: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        send |-> (send_left > fetch_left));

    chunk_within_job: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        ~chunk_done |-> ({4'd0, chunk_left} <= fetch_left));

endmodule

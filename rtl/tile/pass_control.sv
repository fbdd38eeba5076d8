// ==========================================================================
// pass_control.sv : shadow query loads and leaf streaming per pass
// ==========================================================================

module pass_control #(
    parameter int QUERY_SLOTS = ann_pkg::QUERY_SLOTS
) (
    input  logic            clk,
    input  logic            rst,

    // jobs
    input  logic [1:0]      job_waiting,
    input  logic [1:0][8:0] buffer_count,
    output logic            job_open,
    output logic            job_open_buffer,

    // query queue
    input  logic            entry_ready,
    output logic            entry_read,

    // shadow chain
    output logic            shadow_shift,
    output logic            shadow_real,

    // leaf buffers
    input  logic [1:0]      loaded,
    output logic            read,
    output logic            read_buffer,
    output logic [6:0]      read_address,
    output logic            release_valid,
    output logic            release_buffer,

    // flags of the point entering the chain
    output logic            point_present,
    output logic            point_first,
    output logic            point_last,

    // result drain
    input  logic            drain_done
);

    localparam logic [4:0] SLOTS = 5'(QUERY_SLOTS);

    // loader state
    logic       job_live;
    logic       loader_buffer;
    logic [8:0] queries_left;
    logic       chain_free;
    logic [4:0] swap_timer;
    logic       loading;
    logic [4:0] step_count;
    logic [4:0] real_left;
    logic       pass_final;
    logic       pass_buffer;
    logic       pass_begin;
    logic [4:0] pass_queries;
    logic       step_real;
    logic       step_go;
    logic       step_end;
    logic [1:0] shift_stage;
    logic [1:0] real_stage;
    logic [1:0] end_stage;
    logic       ticket_valid;
    logic       ticket_buffer;
    logic       ticket_final;

    // reader state
    logic       reading;
    logic [6:0] address;
    logic       stream_buffer;
    logic       stream_final;
    logic       pending;
    logic       start;
    logic       issue;
    logic       issue_last;
    logic [1:0] present_stage;
    logic [1:0] first_stage;
    logic [1:0] last_stage;

    // ----------------------------------------------------------------------
    // Shadow loader
    // ----------------------------------------------------------------------

    assign job_open = ~job_live & job_waiting[loader_buffer];
    assign job_open_buffer = loader_buffer;

    assign pass_begin = job_live & chain_free & ~loading;
    assign pass_queries = (queries_left > 9'(QUERY_SLOTS)) ? SLOTS : queries_left[4:0];

    // real entries first, then empty ones up to the slot count
    assign step_real = real_left != 5'd0;
    assign step_go = loading & (~step_real | entry_ready);
    assign step_end = step_go & (step_count == SLOTS - 5'd1);
    assign entry_read = loading & step_real & entry_ready;

    always_ff @(posedge clk) begin
        if (pass_begin) begin
            pass_buffer <= loader_buffer;
            pass_final <= queries_left <= 9'(QUERY_SLOTS);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            job_live <= 1'b0;
            loader_buffer <= 1'b0;
            queries_left <= 9'd0;
            chain_free <= 1'b1;
            swap_timer <= 5'd0;
            loading <= 1'b0;
            step_count <= 5'd0;
            real_left <= 5'd0;
            shift_stage <= 2'b00;
            real_stage <= 2'b00;
            end_stage <= 2'b00;
        end else begin
            if (job_open) begin
                job_live <= 1'b1;
                queries_left <= buffer_count[loader_buffer];
            end else if (pass_begin) begin
                queries_left <= queries_left - 9'(pass_queries);
                if (queries_left <= 9'(QUERY_SLOTS)) begin
                    job_live <= 1'b0;
                    loader_buffer <= ~loader_buffer;
                end
            end

            // Shadows reload only QUERY_SLOTS cycles after a pass starts,
            // once its first point has swapped the last slot's query.
            if (start) begin
                swap_timer <= SLOTS;
            end else if (swap_timer != 5'd0) begin
                swap_timer <= swap_timer - 5'd1;
            end
            if (pass_begin) begin
                chain_free <= 1'b0;
            end else if (swap_timer == 5'd1) begin
                chain_free <= 1'b1;
            end

            if (pass_begin) begin
                loading <= 1'b1;
                step_count <= 5'd0;
                real_left <= pass_queries;
            end else if (step_go) begin
                loading <= ~step_end;
                step_count <= step_count + 5'd1;
                real_left <= real_left - 5'(entry_read);
            end

            shift_stage <= {shift_stage[0], step_go};
            real_stage <= {real_stage[0], entry_read};
            end_stage <= {end_stage[0], step_end};
        end
    end

    // queue read data arrives two cycles after the read
    assign shadow_shift = shift_stage[1];
    assign shadow_real = real_stage[1];

    // ----------------------------------------------------------------------
    // Pass ticket
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (end_stage[1]) begin
            ticket_buffer <= pass_buffer;
            ticket_final <= pass_final;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ticket_valid <= 1'b0;
        end else if (end_stage[1]) begin
            ticket_valid <= 1'b1;
        end else if (start) begin
            ticket_valid <= 1'b0;
        end
    end

    // ----------------------------------------------------------------------
    // Leaf reader
    // ----------------------------------------------------------------------

    // The last point of a pass is held back until the previous pass has
    // drained, because its arrival makes every slot capture its result.
    assign start = ~reading & ticket_valid & loaded[ticket_buffer];
    assign issue_last = reading & (address == 7'd127) & ~pending;
    assign issue = start | (reading & (address != 7'd127)) | issue_last;

    assign read = issue;
    assign read_buffer = start ? ticket_buffer : stream_buffer;
    assign read_address = start ? 7'd0 : address;
    assign release_valid = issue_last & stream_final;
    assign release_buffer = stream_buffer;

    always_ff @(posedge clk) begin
        if (start) begin
            stream_buffer <= ticket_buffer;
            stream_final <= ticket_final;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            reading <= 1'b0;
            address <= 7'd0;
            pending <= 1'b0;
            present_stage <= 2'b00;
            first_stage <= 2'b00;
            last_stage <= 2'b00;
        end else begin
            if (start) begin
                reading <= 1'b1;
                address <= 7'd1;
            end else if (issue) begin
                reading <= ~issue_last;
                address <= address + 7'd1;
            end
            if (issue_last) begin
                pending <= 1'b1;
            end else if (drain_done) begin
                pending <= 1'b0;
            end
            present_stage <= {present_stage[0], issue};
            first_stage <= {first_stage[0], start};
            last_stage <= {last_stage[0], issue_last};
        end
    end

    assign point_present = present_stage[1];
    assign point_first = first_stage[1];
    assign point_last = last_stage[1];

    // checks
    logic checks_armed;

    check_arm u_check_arm (
        .clk   (clk),
        .rst   (rst),
        .armed (checks_armed)
    );

    assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) pass_begin |-> ~ticket_valid);
    assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) end_stage[1] |-> ~ticket_valid);
    assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) drain_done |-> pending);

endmodule

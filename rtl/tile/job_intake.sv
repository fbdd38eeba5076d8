// ==========================================================================
// job_intake.sv : job link, leaf buffer allocation and fetch link
// ==========================================================================

module job_intake (
    input  logic            clk,
    input  logic            rst,

    // job link
    input  logic            job_valid,
    output logic            job_ready,
    input  logic [5:0]      job_leaf,
    input  logic [8:0]      job_count,

    // fetch link
    output logic            fetch_valid,
    input  logic            fetch_ready,
    output logic [5:0]      fetch_leaf,

    // query queue reservation
    input  logic [8:0]      queue_room,
    output logic            reserve,
    output logic [8:0]      reserve_count,

    // leaf loads
    input  logic            load_busy,
    output logic            load_start,
    output logic            load_buffer,

    // jobs handed to the pass control
    output logic [1:0]      job_waiting,
    output logic [1:0][8:0] buffer_count,
    input  logic            job_open,
    input  logic            job_open_buffer,
    input  logic            release_valid,
    input  logic            release_buffer
);

    logic            held;
    logic [5:0]      held_leaf;
    logic [8:0]      held_count;
    logic            take;
    logic            held_next;
    logic            allocate;
    logic            allocate_next;
    logic [1:0]      busy;
    logic [1:0]      busy_next;
    logic [1:0][5:0] buffer_leaf;
    logic [1:0]      fetch_needed;
    logic            fetch_pointer;
    logic            fetch_start;

    // job admission
    // Ready asks for a free buffer and an empty queue, so that any count
    // fits and a job taken never waits inside the tile.
    always_comb begin
        take = held & ~busy[allocate] & (held_count <= queue_room);
        held_next = (held & ~take) | (job_valid & job_ready);
        allocate_next = allocate ^ take;
        busy_next = busy;
        if (take) begin
            busy_next[allocate] = 1'b1;
        end
        if (release_valid) begin
            busy_next[release_buffer] = 1'b0;
        end
    end

    assign reserve = take;
    assign reserve_count = held_count;

    always_ff @(posedge clk) begin
        if (job_ready) begin
            held_leaf <= job_leaf;
            held_count <= job_count;
        end
        if (take) begin
            buffer_leaf[allocate] <= held_leaf;
            buffer_count[allocate] <= held_count;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            held <= 1'b0;
            job_ready <= 1'b0;
            allocate <= 1'b0;
            busy <= 2'b00;
            job_waiting <= 2'b00;
        end else begin
            held <= held_next;
            job_ready <= ~held_next & ~busy_next[allocate_next] & ~take & (queue_room == 9'd256);
            allocate <= allocate_next;
            busy <= busy_next;
            if (take) begin
                job_waiting[allocate] <= 1'b1;
            end
            if (job_open) begin
                job_waiting[job_open_buffer] <= 1'b0;
            end
        end
    end

    // leaf fetch, one outstanding at a time
    assign fetch_start = ~fetch_valid & ~load_busy & fetch_needed[fetch_pointer];
    assign load_start = fetch_valid & fetch_ready;
    assign load_buffer = fetch_pointer;

    always_ff @(posedge clk) begin
        if (fetch_start) begin
            fetch_leaf <= buffer_leaf[fetch_pointer];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
            fetch_needed <= 2'b00;
            fetch_pointer <= 1'b0;
        end else begin
            fetch_valid <= fetch_start | (fetch_valid & ~fetch_ready);
            if (take) begin
                fetch_needed[allocate] <= 1'b1;
            end
            if (load_start) begin
                fetch_needed[fetch_pointer] <= 1'b0;
                fetch_pointer <= ~fetch_pointer;
            end
        end
    end

    // checks
    logic checks_armed;

    check_arm u_check_arm (
        .clk   (clk),
        .rst   (rst),
        .armed (checks_armed)
    );

    assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) take |-> held_count != 9'd0);
    assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) held |-> take);
    assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) fetch_valid & ~fetch_ready |=> fetch_valid & $stable(fetch_leaf));

endmodule

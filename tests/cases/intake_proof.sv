// ==========================================================================
// intake_proof.sv : job intake and query queue under formal inputs
// ==========================================================================

module intake_proof (
    input  logic        clk,
    input  logic        rst,
    input  logic        job_valid,
    input  logic [5:0]  job_leaf,
    input  logic [8:0]  job_count,
    input  logic        fetch_ready,
    input  logic        load_busy,
    input  logic        job_open,
    input  logic        job_open_buffer,
    input  logic        release_valid,
    input  logic        release_buffer,
    input  logic        query_valid,
    input  logic [63:0] query_data,
    input  logic        entry_read
);

    logic            job_ready;
    logic            fetch_valid;
    logic [5:0]      fetch_leaf;
    logic [8:0]      queue_room;
    logic            reserve;
    logic [8:0]      reserve_count;
    logic            load_start;
    logic            load_buffer;
    logic [1:0]      job_waiting;
    logic [1:0][8:0] buffer_count;
    logic            query_ready;
    logic            entry_ready;
    logic [63:0]     entry_data;

    job_intake u_intake (
        .clk             (clk),
        .rst             (rst),
        .job_valid       (job_valid),
        .job_ready       (job_ready),
        .job_leaf        (job_leaf),
        .job_count       (job_count),
        .fetch_valid     (fetch_valid),
        .fetch_ready     (fetch_ready),
        .fetch_leaf      (fetch_leaf),
        .queue_room      (queue_room),
        .reserve         (reserve),
        .reserve_count   (reserve_count),
        .load_busy       (load_busy),
        .load_start      (load_start),
        .load_buffer     (load_buffer),
        .job_waiting     (job_waiting),
        .buffer_count    (buffer_count),
        .job_open        (job_open),
        .job_open_buffer (job_open_buffer),
        .release_valid   (release_valid),
        .release_buffer  (release_buffer)
    );

    query_queue u_queue (
        .clk           (clk),
        .rst           (rst),
        .query_valid   (query_valid),
        .query_ready   (query_ready),
        .query_data    (query_data),
        .reserve       (reserve),
        .reserve_count (reserve_count),
        .room          (queue_room),
        .entry_read    (entry_read),
        .entry_ready   (entry_ready),
        .entry_data    (entry_data)
    );

    intake_checks u_checks (
        .clk            (clk),
        .rst            (rst),
        .job_valid      (job_valid),
        .job_count      (job_count),
        .entry_read     (entry_read),
        .entry_ready    (entry_ready),
        .job_ready      (job_ready),
        .held           (u_intake.held),
        .take           (u_intake.take),
        .busy_allocated (u_intake.busy[u_intake.allocate]),
        .queue_room     (queue_room),
        .used           (u_queue.used),
        .filled         (u_queue.filled),
        .expected       (u_queue.expected)
    );

endmodule

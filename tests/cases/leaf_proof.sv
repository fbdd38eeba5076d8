// ==========================================================================
// leaf_proof.sv : leaf buffers and pass control under formal inputs
// ==========================================================================

module leaf_proof (
    input  logic            clk,
    input  logic            rst,
    input  logic            leaf_valid,
    input  logic [63:0]     leaf_data,
    input  logic            load_start,
    input  logic            load_buffer,
    input  logic [1:0]      job_waiting,
    input  logic [1:0][8:0] buffer_count,
    input  logic            entry_ready,
    input  logic            drain_done
);

    logic        leaf_ready;
    logic        load_busy;
    logic [1:0]  loaded;
    logic        release_valid;
    logic        release_buffer;
    logic        read;
    logic        read_buffer;
    logic [6:0]  read_address;
    logic [63:0] point_data;
    logic        job_open;
    logic        job_open_buffer;
    logic        entry_read;
    logic        shadow_shift;
    logic        shadow_real;
    logic        point_present;
    logic        point_first;
    logic        point_last;

    leaf_buffers u_leaf (
        .clk            (clk),
        .rst            (rst),
        .leaf_valid     (leaf_valid),
        .leaf_ready     (leaf_ready),
        .leaf_data      (leaf_data),
        .load_start     (load_start),
        .load_buffer    (load_buffer),
        .load_busy      (load_busy),
        .loaded         (loaded),
        .release_valid  (release_valid),
        .release_buffer (release_buffer),
        .read           (read),
        .read_buffer    (read_buffer),
        .read_address   (read_address),
        .point_data     (point_data)
    );

    pass_control u_pass (
        .clk             (clk),
        .rst             (rst),
        .job_waiting     (job_waiting),
        .buffer_count    (buffer_count),
        .job_open        (job_open),
        .job_open_buffer (job_open_buffer),
        .entry_ready     (entry_ready),
        .entry_read      (entry_read),
        .shadow_shift    (shadow_shift),
        .shadow_real     (shadow_real),
        .loaded          (loaded),
        .read            (read),
        .read_buffer     (read_buffer),
        .read_address    (read_address),
        .release_valid   (release_valid),
        .release_buffer  (release_buffer),
        .point_present   (point_present),
        .point_first     (point_first),
        .point_last      (point_last),
        .drain_done      (drain_done)
    );

    leaf_checks u_checks (
        .clk           (clk),
        .rst           (rst),
        .point_present (point_present),
        .point_buffer  (u_leaf.select_stage[1]),
        .enable        (u_leaf.u_buffer0.en),
        .write         (u_leaf.u_buffer0.write)
    );

endmodule

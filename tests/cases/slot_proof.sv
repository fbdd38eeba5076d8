// ==========================================================================
// slot_proof.sv : pass control and slot chain under formal inputs
// ==========================================================================

module slot_proof (
    input  logic            clk,
    input  logic            rst,
    input  logic [1:0]      job_waiting,
    input  logic [1:0][8:0] buffer_count,
    input  logic            entry_ready,
    input  logic [60:0]     entry_data,
    input  logic [1:0]      loaded,
    input  logic [61:0]     point,
    input  logic            hold_shift,
    input  logic            drain_done
);

    logic        job_open;
    logic        job_open_buffer;
    logic        entry_read;
    logic        shadow_shift;
    logic        shadow_real;
    logic        read;
    logic        read_buffer;
    logic [6:0]  read_address;
    logic        release_valid;
    logic        release_buffer;
    logic        point_present;
    logic        point_first;
    logic        point_last;
    logic [52:0] hold_last;
    logic        capture_last;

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

    slot_array u_slots (
        .clk           (clk),
        .rst           (rst),
        .point         (point),
        .point_present (point_present),
        .point_first   (point_first),
        .point_last    (point_last),
        .shadow_shift  (shadow_shift),
        .shadow_real   (shadow_real),
        .shadow_entry  (entry_data),
        .hold_shift    (hold_shift),
        .hold_last     (hold_last),
        .capture_last  (capture_last)
    );

    slot_checks u_checks (
        .clk            (clk),
        .rst            (rst),
        .job_waiting    (job_waiting),
        .buffer_count   (buffer_count),
        .distance_first (u_slots.g_slot[15].u_slot.distance_first),
        .query_active   (u_slots.g_slot[15].u_slot.query_active)
    );

endmodule

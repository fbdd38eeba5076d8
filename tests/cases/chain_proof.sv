// ==========================================================================
// chain_proof.sv : two slot chains under formal inputs
// ==========================================================================

// Each slot's state holds every flop outside the distance pipeline but the
// point word, which must agree only while its point is valid.
`define SLOT_STATE(slot) { \
    slot.point_valid, slot.first_out, slot.last_out, slot.shadow_word, slot.shadow_active, \
    slot.query, slot.query_tag, slot.query_active, slot.best, slot.result_tag, \
    slot.result_active, slot.capture, slot.hold_word, slot.hold_valid, \
    slot.u_distance.valid_stage, slot.u_distance.first_stage, slot.u_distance.last_stage}

module chain_proof (
    input  logic        clk,
    input  logic        rst,
    input  logic [61:0] point_a,
    input  logic [61:0] point_b,
    input  logic        point_present,
    input  logic        point_first,
    input  logic        point_last,
    input  logic        shadow_shift,
    input  logic        shadow_real,
    input  logic [60:0] shadow_entry,
    input  logic        hold_shift
);

    logic [52:0]        hold_last_a;
    logic [52:0]        hold_last_b;
    logic               capture_last_a;
    logic               capture_last_b;
    logic [15:0][245:0] state_a;
    logic [15:0][245:0] state_b;
    logic [15:0]        valid_a;
    logic [15:0][60:0]  word_a;
    logic [15:0][60:0]  word_b;
    logic [15:0]        distance_valid_a;
    logic [15:0][38:0]  candidate_a;
    logic [15:0][38:0]  candidate_b;

    slot_array u_a (
        .clk           (clk),
        .rst           (rst),
        .point         (point_a),
        .point_present (point_present),
        .point_first   (point_first),
        .point_last    (point_last),
        .shadow_shift  (shadow_shift),
        .shadow_real   (shadow_real),
        .shadow_entry  (shadow_entry),
        .hold_shift    (hold_shift),
        .hold_last     (hold_last_a),
        .capture_last  (capture_last_a)
    );

    slot_array u_b (
        .clk           (clk),
        .rst           (rst),
        .point         (point_b),
        .point_present (point_present),
        .point_first   (point_first),
        .point_last    (point_last),
        .shadow_shift  (shadow_shift),
        .shadow_real   (shadow_real),
        .shadow_entry  (shadow_entry),
        .hold_shift    (hold_shift),
        .hold_last     (hold_last_b),
        .capture_last  (capture_last_b)
    );

    for (genvar k = 0; k < 16; k++) begin : g_slot
        assign state_a[k] = `SLOT_STATE(u_a.g_slot[k].u_slot);
        assign state_b[k] = `SLOT_STATE(u_b.g_slot[k].u_slot);
        assign valid_a[k] = u_a.g_slot[k].u_slot.point_valid;
        assign word_a[k] = u_a.g_slot[k].u_slot.point_word;
        assign word_b[k] = u_b.g_slot[k].u_slot.point_word;
        assign distance_valid_a[k] = u_a.g_slot[k].u_slot.distance_valid;
        assign candidate_a[k] = u_a.g_slot[k].u_slot.candidate;
        assign candidate_b[k] = u_b.g_slot[k].u_slot.candidate;
    end

    chain_checks u_checks (
        .clk              (clk),
        .rst              (rst),
        .point_present    (point_present),
        .point_a          (point_a),
        .point_b          (point_b),
        .state_a          (state_a),
        .state_b          (state_b),
        .valid_a          (valid_a),
        .word_a           (word_a),
        .word_b           (word_b),
        .distance_valid_a (distance_valid_a),
        .candidate_a      (candidate_a),
        .candidate_b      (candidate_b)
    );

endmodule

// ==========================================================================
// scan_shift_tb.sv : shift run through every scan chain of a netlist
// ==========================================================================

`timescale 1ns/1ps

// ================================================================ checker
// Drives every scan_in with its own pseudo-random sequence, so a chain that
// comes out at another chain's port does not match, and finds the delay at
// which each scan_out repeats its sequence.
module scan_shift_check #(
    parameter int CHAINS = 4
) (
    output logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    localparam int MAX_CYCLES = 16384;
    localparam int WINDOW     = 256;

    bit   sent     [CHAINS][MAX_CYCLES];
    logic received [CHAINS][MAX_CYCLES];
    int   cycles;
    int   failures = 0;

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    initial begin
        bit [31:0] state [CHAINS];

        scan_in = '0;
        if (!$value$plusargs("cycles=%d", cycles) || cycles <= 2 * WINDOW || cycles > MAX_CYCLES) begin
            $fatal(1, "scan_shift: +cycles must lie in %0d to %0d", 2 * WINDOW + 1, MAX_CYCLES);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h9E37_79B9 * (chain + 1);
        end

        // shift
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                received[chain][cycle] = scan_out[chain];
                state[chain] ^= state[chain] << 13;
                state[chain] ^= state[chain] >> 17;
                state[chain] ^= state[chain] << 5;
                sent[chain][cycle] = state[chain][0];
                scan_in[chain] = state[chain][0];
            end
        end

        // A chain of L flops shows the bit sent at cycle k at cycle k + L,
        // inverted when L is odd because the scan flops have QN only.
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            int inverted;
            length = 0;
            inverted = 0;
            for (int delay = 1; delay <= cycles - WINDOW && length == 0; delay++) begin
                for (int polarity = 0; polarity < 2 && length == 0; polarity++) begin
                    bit match;
                    match = 1'b1;
                    for (int cycle = delay; cycle < cycles && match; cycle++) begin
                        match = received[chain][cycle] === (sent[chain][cycle - delay] ^ polarity[0]);
                    end
                    if (match) begin
                        length = delay;
                        inverted = polarity;
                    end
                end
            end

            if (length == 0) begin
                $display("CHAIN %0d NONE", chain);
                failures++;
            end else if (inverted != length % 2) begin
                $display("CHAIN %0d LENGTH %0d INVERTED %0d PARITY", chain, length, inverted);
                failures++;
            end else begin
                $display("CHAIN %0d LENGTH %0d INVERTED %0d", chain, length, inverted);
            end
        end

        if (failures != 0) begin
            $error("scan_shift: %0d of %0d chains failed", failures, CHAINS);
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule

// =================================================================== tile
module scan_shift_tile_tb;

    logic       clk;
    logic [3:0] scan_in;
    wire  [3:0] scan_out;

    scan_shift_check #(.CHAINS(4)) check (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    ann_tile dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .job_valid    (1'b0),
        .job_ready    (),
        .job_leaf     ('0),
        .job_count    ('0),
        .query_valid  (1'b0),
        .query_ready  (),
        .query_data   ('0),
        .fetch_valid  (),
        .fetch_ready  (1'b0),
        .fetch_leaf   (),
        .leaf_valid   (1'b0),
        .leaf_ready   (),
        .leaf_data    ('0),
        .result_valid (),
        .result_ready (1'b0),
        .result_data  ()
    );

endmodule

// ================================================================= engine
// Both clocks run together, as in the shift mode. Chains never mix clocks.
module scan_shift_engine_tb;

    logic        clk;
    logic [19:0] scan_in;
    wire  [19:0] scan_out;

    scan_shift_check #(.CHAINS(20)) check (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    ann_engine dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .reg_clk       (clk),
        .reg_rst_n     (1'b1),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (),
        .s_axis_tdata  ('0),
        .s_axis_tuser  (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tdest  (2'd0),
        .m_axis_tvalid (),
        .m_axis_tready (1'b0),
        .m_axis_tdata  (),
        .m_axis_tuser  (),
        .m_axis_tlast  (),
        .reg_req       (1'b0),
        .reg_write     (1'b0),
        .reg_addr      ('0),
        .reg_wdata     ('0),
        .reg_ack       (),
        .reg_rdata     (),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

endmodule

// ==========================================================================
// reset_xcheck_tb.sv : control outputs known after minimum-length resets
// ==========================================================================

`timescale 1ns/100fs

// ================================================================ checker
// Counts the edges of one clock from reset assertion and, once the reset
// has had the edges it needs to act, flags every sample in which one of the
// watched outputs is X or Z.
module reset_xcheck_watch #(
    parameter int    WIDTH  = 1,
    parameter int    EDGES  = 7,
    parameter string CLOCK  = "clk",
    parameter string NAMES  = ""
) (
    input logic             clk,
    input logic [WIDTH-1:0] watched
);

    int edges  = 0;
    int misses = 0;

    always @(posedge clk) begin
        edges <= edges + 1;
    end

    always @(negedge clk) begin
        if (edges >= EDGES && $isunknown(watched)) begin
            misses++;
            if (misses <= 10) begin
                $display("XCHECK MISS %s edge %0d: %s = %b", CLOCK, edges, NAMES, watched);
            end
        end
    end

endmodule

// =================================================================== tile
// The tile's rst_n follows the core reset through one spine register, so it
// gets the core reset's minimum length.
module reset_xcheck_tile_tb;

    localparam realtime CLK_HALF   = 0.3704;
    localparam realtime RST_LENGTH = 64 * 2 * CLK_HALF;
    localparam int      RUN_CYCLES = 3000;

    // arrival, two synchronizer flops, reset register, port flop
    localparam int      ACT_EDGES  = 5;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    logic        job_ready;
    logic        query_ready;
    logic        fetch_valid;
    logic [5:0]  fetch_leaf;
    logic        leaf_ready;
    logic        result_valid;
    logic [51:0] result_data;
    logic [3:0]  scan_out;

    always #(CLK_HALF) clk = ~clk;

    ann_tile dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (4'd0),
        .scan_out     (scan_out),
        .job_valid    (1'b0),
        .job_ready    (job_ready),
        .job_leaf     (6'd0),
        .job_count    (9'd0),
        .query_valid  (1'b0),
        .query_ready  (query_ready),
        .query_data   (64'd0),
        .fetch_valid  (fetch_valid),
        .fetch_ready  (1'b1),
        .fetch_leaf   (fetch_leaf),
        .leaf_valid   (1'b0),
        .leaf_ready   (leaf_ready),
        .leaf_data    (64'd0),
        .result_valid (result_valid),
        .result_ready (1'b1),
        .result_data  (result_data)
    );

    reset_xcheck_watch #(
        .WIDTH (5),
        .EDGES (ACT_EDGES),
        .CLOCK ("clk"),
        .NAMES ("{job_ready, query_ready, fetch_valid, leaf_ready, result_valid}")
    ) watch (
        .clk     (clk),
        .watched ({job_ready, query_ready, fetch_valid, leaf_ready, result_valid})
    );

    // The design's assertions are held off until the reset has acted. Their
    // disable iff (rst) does not disable them while rst is still X.
    initial begin
        $assertoff(0, dut);
        wait (watch.edges >= ACT_EDGES);
        $asserton(0, dut);
    end

    initial begin
        #0.1;
        if (!$isunknown({job_ready, query_ready, fetch_valid, leaf_ready, result_valid})) begin
            $fatal(1, "reset_xcheck: control outputs known before reset, so the run does not start from X");
        end
        #(RST_LENGTH - 0.1);
        rst_n = 1'b1;
        repeat (RUN_CYCLES) @(posedge clk);
        #0.1;

        $display("XCHECK NOTE result_data unknown bits after reset: %0d", $countbits(result_data, 1'bx, 1'bz));
        if (watch.misses != 0) begin
            $error("reset_xcheck: %0d samples with unknown control outputs", watch.misses);
        end else begin
            $display("XCHECK PASS ann_tile, rst_n %.2f ns, %0d clk edges checked", RST_LENGTH, watch.edges - ACT_EDGES);
        end
        $finish;
    end

endmodule

// ================================================================= engine
// Both resets are asserted together from the start and each is released at
// its minimum length, with both clocks running.
module reset_xcheck_engine_tb;

    localparam realtime CLK_HALF       = 0.3704;
    localparam realtime REG_CLK_HALF   = 2.5;
    localparam realtime RST_LENGTH     = 64 * 2 * CLK_HALF > 5 * 2 * REG_CLK_HALF
                                       ? 64 * 2 * CLK_HALF : 5 * 2 * REG_CLK_HALF;
    localparam realtime REG_RST_LENGTH = 5 * 2 * REG_CLK_HALF > 4 * 2 * CLK_HALF
                                       ? 5 * 2 * REG_CLK_HALF : 4 * 2 * CLK_HALF;
    localparam int      RUN_CYCLES     = 3000;

    // edges for each reset to act, from the reset lengths of the specification
    localparam int      ACT_EDGES      = 7;
    localparam int      REG_ACT_EDGES  = 5;

    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b0;
    logic reg_rst_n = 1'b0;

    logic        s_axis_tready;
    logic        m_axis_tvalid;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tuser;
    logic        m_axis_tlast;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [19:0] scan_out;

    always #(CLK_HALF) clk = ~clk;

    // The register clock starts 1.3 ns late, off the core clock's edges.
    initial begin
        #1.3;
        forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
    end

    ann_engine dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (128'd0),
        .s_axis_tuser  (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tdest  (2'd0),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .reg_req       (1'b0),
        .reg_write     (1'b0),
        .reg_addr      (10'd0),
        .reg_wdata     (32'd0),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (20'd0),
        .scan_out      (scan_out)
    );

    reset_xcheck_watch #(
        .WIDTH (4),
        .EDGES (ACT_EDGES),
        .CLOCK ("clk"),
        .NAMES ("{s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast}")
    ) watch_core (
        .clk     (clk),
        .watched ({s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast})
    );

    reset_xcheck_watch #(
        .WIDTH (1),
        .EDGES (REG_ACT_EDGES),
        .CLOCK ("reg_clk"),
        .NAMES ("reg_ack")
    ) watch_register (
        .clk     (reg_clk),
        .watched (reg_ack)
    );

    // The design's assertions are held off until both resets have acted.
    // Their disable iff (rst) does not disable them while rst is still X.
    initial begin
        $assertoff(0, dut);
        wait (watch_core.edges >= ACT_EDGES && watch_register.edges >= REG_ACT_EDGES);
        $asserton(0, dut);
    end

    initial begin
        #0.1;
        if (!$isunknown({s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, reg_ack})) begin
            $fatal(1, "reset_xcheck: control outputs known before reset, so the run does not start from X");
        end
        #(REG_RST_LENGTH - 0.1);
        reg_rst_n = 1'b1;
        #(RST_LENGTH - REG_RST_LENGTH);
        rst_n = 1'b1;
        repeat (RUN_CYCLES) @(posedge clk);
        #0.1;

        $display("XCHECK NOTE m_axis_tdata unknown bits after reset: %0d", $countbits(m_axis_tdata, 1'bx, 1'bz));
        $display("XCHECK NOTE reg_rdata unknown bits after reset: %0d", $countbits(reg_rdata, 1'bx, 1'bz));
        $display("XCHECK NOTE s_axis_tready after the run: %b", s_axis_tready);
        if (watch_core.misses + watch_register.misses != 0) begin
            $error("reset_xcheck: %0d samples with unknown control outputs", watch_core.misses + watch_register.misses);
        end else begin
            $display("XCHECK PASS ann_engine, rst_n %.2f ns, reg_rst_n %.2f ns, %0d clk and %0d reg_clk edges checked",
                RST_LENGTH, REG_RST_LENGTH, watch_core.edges - ACT_EDGES, watch_register.edges - REG_ACT_EDGES);
        end
        $finish;
    end

endmodule

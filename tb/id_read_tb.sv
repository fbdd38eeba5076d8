// ==========================================================================
// id_read_tb.sv : ID register read on the top's gate netlist
// ==========================================================================

`timescale 1ns/100fs

module id_read_engine_tb;

    // ======================================================================
    // Constants
    // ======================================================================

    // The two halves differ by 0.7 ps, so that the period is exactly
    // 740.7 ps at this time precision.
    localparam real CLK_HIGH_NS   = 0.3700;
    localparam real CLK_LOW_NS    = 0.3707;
    localparam real CLK_PERIOD_NS = CLK_HIGH_NS + CLK_LOW_NS;
    localparam real REG_PERIOD_NS = 5.0;

    // The first reg_clk edge sits at an odd offset, so that no reg_clk edge
    // meets a clk edge.
    localparam real REG_PHASE_NS = 1.3173;

    // 64 clk cycles (47.4 ns) also cover the 5 reg_clk cycles (25 ns) that
    // the core reset needs. The register port reset waits one edge more
    // because its first edge comes early.
    localparam int CORE_RESET_CYCLES = 64;
    localparam int REG_RESET_CYCLES  = 5;

    localparam int REG_TIMEOUT = 400;

    localparam logic [9:0] ADDR_ID      = 10'h000;
    localparam logic [9:0] ADDR_SCRATCH = 10'h003;

    // ======================================================================
    // Ports
    // ======================================================================

    logic         clk;
    logic         rst_n;
    logic         reg_clk;
    logic         reg_rst_n;
    logic         reg_req;
    logic         reg_write;
    logic [9:0]   reg_addr;
    logic [31:0]  reg_wdata;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;

    ann_engine dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (),
        .s_axis_tdata  ('0),
        .s_axis_tuser  (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tdest  (2'd0),
        .m_axis_tvalid (),
        .m_axis_tready (1'b1),
        .m_axis_tdata  (),
        .m_axis_tuser  (),
        .m_axis_tlast  (),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       ('0),
        .scan_out      ()
    );

    // ======================================================================
    // Clocks
    // ======================================================================

    initial begin
        clk = 1'b0;
        forever begin
            #(CLK_LOW_NS * 1ns);
            clk = 1'b1;
            #(CLK_HIGH_NS * 1ns);
            clk = 1'b0;
        end
    end

    initial begin
        reg_clk = 1'b0;
        #(REG_PHASE_NS * 1ns);
        forever begin
            reg_clk = 1'b1;
            #(REG_PERIOD_NS * 0.5 * 1ns);
            reg_clk = 1'b0;
            #(REG_PERIOD_NS * 0.5 * 1ns);
        end
    end

    // ======================================================================
    // Register access
    // ======================================================================

    string misses [$];

    // Inputs change at the falling edge of reg_clk. The access is complete
    // at the rising edge after the falling edge that finds reg_ack high.
    task automatic access(input logic write, input logic [9:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit acknowledged);
        int waited;
        bit unknown;

        reg_req   = 1'b1;
        reg_write = write;
        reg_addr  = addr;
        reg_wdata = wdata;
        acknowledged = 1'b0;
        unknown = 1'b0;
        rdata = 'x;
        waited = 0;
        while (!acknowledged && !unknown && waited < REG_TIMEOUT) begin
            @(negedge reg_clk);
            waited++;
            if (reg_ack === 1'b1) begin
                acknowledged = 1'b1;
                rdata = reg_rdata;
            end else if (reg_ack !== 1'b0) begin
                unknown = 1'b1;
            end
        end

        @(negedge reg_clk);
        reg_req   = 1'b0;
        reg_write = 1'b0;
        reg_addr  = '0;
        reg_wdata = '0;
        if (unknown) begin
            misses.push_back($sformatf("reg_ack unknown in the access to 0x%03x", addr));
        end else if (!acknowledged) begin
            misses.push_back($sformatf("no reg_ack in %0d reg_clk cycles for the access to 0x%03x",
                                       REG_TIMEOUT, addr));
        end else if (reg_ack !== 1'b0) begin
            misses.push_back($sformatf("reg_ack high for more than one cycle in the access to 0x%03x", addr));
        end
    endtask

    // ======================================================================
    // Main
    // ======================================================================

    initial begin
        logic [31:0] expected;
        logic [31:0] id_first;
        logic [31:0] id_second;
        logic [31:0] scratch;
        logic [31:0] unused;
        bit          acknowledged;

        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        reg_req   = 1'b0;
        reg_write = 1'b0;
        reg_addr  = '0;
        reg_wdata = '0;

        if (!$value$plusargs("expect=%h", expected)) begin
            $display("IDREAD MISS ann_engine, no +expect value");
            $error("id_read: no +expect value");
            $finish;
        end

        // Both resets run from time zero and end a quarter period after an
        // edge, so that the first synchronizer flop sees them at the next one.
        fork
            begin
                repeat (CORE_RESET_CYCLES) @(posedge clk);
                #(CLK_PERIOD_NS * 0.25 * 1ns);
                rst_n = 1'b1;
            end
            begin
                repeat (REG_RESET_CYCLES + 1) @(posedge reg_clk);
                #(REG_PERIOD_NS * 0.25 * 1ns);
                reg_rst_n = 1'b1;
            end
        join

        // The first read is presented in the first reg_clk cycle after the
        // later release, and must wait until the reg_clk side has seen it.
        @(negedge reg_clk);
        if (reg_ack !== 1'b0) begin
            misses.push_back("reg_ack not low after the resets");
        end
        access(1'b0, ADDR_ID, '0, id_first, acknowledged);
        if (!acknowledged) begin
            foreach (misses[i]) begin
                $display("IDREAD MISS ann_engine, %s", misses[i]);
            end
            $error("id_read: the ID read was not acknowledged");
            $finish;
        end
        $display("IDREAD value 0x%08x", id_first);

        // Every read data bit must change from the ID to SCRATCH and back,
        // so SCRATCH is written with the complement of the expected ID.
        access(1'b1, ADDR_SCRATCH, ~expected, unused, acknowledged);
        if (reg_rdata !== id_first) begin
            misses.push_back($sformatf("reg_rdata 0x%08x after a write, 0x%08x before it", reg_rdata, id_first));
        end
        access(1'b0, ADDR_SCRATCH, '0, scratch, acknowledged);
        access(1'b0, ADDR_ID, '0, id_second, acknowledged);
        if (scratch !== ~expected) begin
            misses.push_back($sformatf("SCRATCH read 0x%08x, written 0x%08x", scratch, ~expected));
        end
        if (id_second !== id_first) begin
            misses.push_back($sformatf("second ID read 0x%08x, first 0x%08x", id_second, id_first));
        end

        // verdict
        if (id_first !== expected) begin
            misses.push_front($sformatf("ID 0x%08x, expected 0x%08x", id_first, expected));
        end
        foreach (misses[i]) begin
            $display("IDREAD MISS ann_engine, %s", misses[i]);
        end
        if (misses.size() == 0) begin
            $display("IDREAD PASS ann_engine, ID 0x%08x", id_first);
        end else begin
            $error("id_read: %0d misses", misses.size());
        end
        $finish;
    end

    // ======================================================================
    // Watchdog
    // ======================================================================

    // Four accesses at their time-out take 8 us.
    initial begin
        #(10us);
        $display("IDREAD MISS ann_engine, watchdog at 10 us");
        $error("id_read: watchdog");
        $finish;
    end

endmodule

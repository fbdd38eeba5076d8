// ==========================================================================
// reg_port_host.sv : reg_clk side of the register port
// ==========================================================================

module reg_port_host (
    input  logic        reg_clk,
    input  logic        reg_rst_n,

    // register port
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [9:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // to the clk side
    output logic        request_toggle,
    output logic        host_in_reset,
    output logic        hold_write,
    output logic [9:0]  hold_addr,
    output logic [31:0] hold_wdata,

    // from the clk side
    input  logic        done_toggle,
    input  logic [31:0] read_held,
    input  logic        core_in_reset
);

    typedef enum logic [2:0] {
        IDLE,
        BUSY,
        CHECK,
        STALL,
        ACK,
        GAP
    } state_t;

    state_t      state;
    logic        reg_rst;
    logic [2:0]  reset_tail;
    logic        hold_off;
    logic        done_sync;
    logic        core_reset_seen;
    logic        in_req;
    logic        in_write;
    logic [9:0]  in_addr;
    logic [31:0] in_wdata;
    logic [31:0] read_capture;
    logic [1:0]  check_count;

    reset_sync u_reset (
        .clk      (reg_clk),
        .rst_n_in (reg_rst_n),
        .rst      (reg_rst)
    );

    sync_2ff #(.WIDTH(2)) u_sync (
        .clk      (reg_clk),
        .async_in ({core_in_reset, done_toggle}),
        .sync_out ({core_reset_seen, done_sync})
    );

    // ----------------------------------------------------------------------
    // reset sequence
    // ----------------------------------------------------------------------

    // The toggle is cleared two cycles into the reset, after the clk side has seen
    // host_in_reset, and the state machine starts one cycle after host_in_reset falls.
    // In any other order the clk side could take the toggle change for an access.
    always_ff @(posedge reg_clk) begin
        reset_tail <= {reset_tail[1:0], reg_rst};
        host_in_reset <= reg_rst || reset_tail[0] || reset_tail[1];
    end

    assign hold_off = reg_rst || (|reset_tail);

    // ----------------------------------------------------------------------
    // port inputs, registered at once
    // ----------------------------------------------------------------------

    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            in_req <= 1'b0;
        end else begin
            in_req <= reg_req;
        end
    end

    always_ff @(posedge reg_clk) begin
        in_write <= reg_write;
        in_addr <= reg_addr;
        in_wdata <= reg_wdata;
    end

    // ----------------------------------------------------------------------
    // access state
    // ----------------------------------------------------------------------

    // After done_sync matches, the read data is held for three cycles before the acknowledge,
    // long enough for a core reset that began before the data was taken to reach
    // core_reset_seen. Such an access is sent again after the reset instead.
    always_ff @(posedge reg_clk) begin
        if (hold_off) begin
            state <= IDLE;
            reg_ack <= 1'b0;
            check_count <= '0;
        end else begin
            reg_ack <= 1'b0;
            case (state)
                IDLE: begin
                    if (in_req && !core_reset_seen) begin
                        state <= BUSY;
                    end
                end
                BUSY: begin
                    if (core_reset_seen) begin
                        state <= STALL;
                    end else if (done_sync == request_toggle) begin
                        state <= CHECK;
                        check_count <= '0;
                    end
                end
                CHECK: begin
                    if (core_reset_seen) begin
                        state <= STALL;
                    end else if (check_count == 2'd2) begin
                        state <= ACK;
                        reg_ack <= 1'b1;
                    end else begin
                        check_count <= check_count + 2'd1;
                    end
                end
                STALL: begin
                    if (!core_reset_seen) begin
                        state <= BUSY;
                    end
                end
                ACK: begin
                    state <= GAP;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // request toggle, driven to zero while the clk side is in reset
    always_ff @(posedge reg_clk) begin
        if (reset_tail[1]) begin
            request_toggle <= 1'b0;
        end else if (!hold_off) begin
            if (core_reset_seen) begin
                request_toggle <= 1'b0;
            end else if ((state == IDLE && in_req) || state == STALL) begin
                request_toggle <= !request_toggle;
            end
        end
    end

    // access fields, stable until the next access starts
    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            hold_write <= 1'b0;
            hold_addr <= '0;
            hold_wdata <= '0;
        end else if (!hold_off && state == IDLE && in_req && !core_reset_seen) begin
            hold_write <= in_write;
            hold_addr <= in_addr;
            hold_wdata <= in_wdata;
        end
    end

    // read data
    always_ff @(posedge reg_clk) begin
        if (state == BUSY && done_sync == request_toggle) begin
            read_capture <= read_held;
        end
    end

    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            reg_rdata <= '0;
        end else if (!hold_off && state == CHECK && !core_reset_seen && check_count == 2'd2 && !hold_write) begin
            reg_rdata <= read_capture;
        end
    end

endmodule

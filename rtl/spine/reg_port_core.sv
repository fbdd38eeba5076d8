// ==========================================================================
// reg_port_core.sv : clk side of the register port
// ==========================================================================

module reg_port_core (
    input  logic        clk,
    input  logic        rst,

    // from the reg_clk side, held stable while the toggle crosses
    input  logic        request_toggle,
    input  logic        host_in_reset,
    input  logic        hold_write,
    input  logic [9:0]  hold_addr,
    input  logic [31:0] hold_wdata,

    // to the reg_clk side
    output logic        done_toggle,
    output logic [31:0] read_held,
    output logic        core_in_reset,

    // register access
    output logic        csr_write_en,
    output logic [9:0]  csr_addr,
    output logic [31:0] csr_wdata,
    input  logic [31:0] csr_rdata
);

    logic       request_sync;
    logic       host_reset_sync;
    logic       served;
    logic [1:0] phase;
    logic       access_write;

    sync_2ff #(.WIDTH(2)) u_sync (
        .clk      (clk),
        .async_in ({host_in_reset, request_toggle}),
        .sync_out ({host_reset_sync, request_sync})
    );

    // core reset level for the reg_clk side
    always_ff @(posedge clk) begin
        if (rst) begin
            core_in_reset <= 1'b1;
        end else begin
            core_in_reset <= 1'b0;
        end
    end

    // Both resets clear the handshake to zero. The reg_clk side drives its toggle to zero
    // while it sees either reset, so the two sides agree when the resets end.
    always_ff @(posedge clk) begin
        if (rst || host_reset_sync) begin
            served <= 1'b0;
            done_toggle <= 1'b0;
            phase <= 2'd0;
        end else begin
            case (phase)
                2'd0: begin
                    if (request_sync != served) begin
                        served <= request_sync;
                        phase <= 2'd1;
                    end
                end
                2'd1: begin
                    phase <= 2'd2;
                end
                default: begin
                    done_toggle <= served;
                    phase <= 2'd0;
                end
            endcase
        end
    end

    // access fields, taken once the toggle has crossed
    always_ff @(posedge clk) begin
        if (rst) begin
            access_write <= 1'b0;
            csr_addr <= '0;
            csr_wdata <= '0;
        end else if (phase == 2'd0 && request_sync != served) begin
            access_write <= hold_write;
            csr_addr <= hold_addr;
            csr_wdata <= hold_wdata;
        end
    end

    assign csr_write_en = phase == 2'd1 && access_write && !host_reset_sync;

    // read data, stable until the next access
    always_ff @(posedge clk) begin
        if (rst) begin
            read_held <= '0;
        end else if (phase == 2'd2 && !host_reset_sync) begin
            read_held <= csr_rdata;
        end
    end

endmodule

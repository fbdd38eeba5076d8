// ==========================================================================
// scheduler.sv : fullest-bin job issue and batch descriptors
// ==========================================================================

module scheduler (
    input  logic              clk,
    input  logic              rst,

    // batches entering the walker
    input  logic              batch_start,
    input  logic              batch_start_parity,
    output logic [1:0]        table_free,

    // batches whose entries are all in the banks
    input  logic              binned_valid,
    input  logic              binned_parity,
    input  logic [11:0]       binned_queries,
    input  logic              binned_enable,

    // round on a full store
    input  logic              round_request,
    input  logic              round_parity,
    output logic              round_active,

    // bins
    output logic              sched_parity,
    output logic [15:0]       scan_select,
    input  logic [3:0][11:0]  scan_count,
    output logic [5:0]        next_leaf,
    output logic              take_valid,
    output logic [5:0]        take_leaf,
    output logic [8:0]        take_count,
    output logic [11:0]       take_left,
    input  logic              take_busy,
    input  logic [7:0]        take_chunk,

    // jobs to the query feeds
    input  logic [3:0]        job_ready,
    input  logic [3:0]        feed_idle,
    output logic [3:0]        assign_valid,
    output logic              assign_parity,
    output logic [5:0]        assign_leaf,
    output logic [8:0]        assign_count,
    output logic [7:0]        assign_chunk,

    // batch descriptors and result halves
    output logic              batch_valid,
    input  logic              batch_ready,
    output logic              batch_parity,
    output logic [11:0]       batch_queries,
    output logic [12:0]       batch_results,
    output logic              batch_found_enable,
    input  logic [1:0]        half_free,
    output logic [1:0]        half_claim,
    input  logic              batch_searched,

    // status and events
    output logic              binning,
    output logic              searching,
    output logic              ev_job,
    output logic              ev_round
);

    localparam logic [11:0] JOB_LIMIT = 12'd256;

    // ----------------------------------------------------------------------
    // Fullest bin
    // ----------------------------------------------------------------------

    // {count, leaf}; the first argument has the lower leaf and wins a tie
    function automatic logic [17:0] fuller(input logic [17:0] low, input logic [17:0] high);
        return (low[17:6] >= high[17:6]) ? low : high;
    endfunction

    // The bins are scanned four leaves a cycle, in leaf order, so a later
    // group replaces the best only when it is strictly fuller.
    logic              scan_start;
    logic              scan_run;
    logic [3:0]        scan_group;
    logic              candidate_valid;
    logic              candidate_last;
    logic [3:0]        candidate_group;
    logic [3:0][11:0]  candidate_count;
    logic              pair_valid;
    logic              pair_last;
    logic [1:0][17:0]  pair_best;
    logic              group_valid;
    logic              group_last;
    logic [17:0]       group_best;
    logic [17:0]       best;
    logic              scan_done;

    always_ff @(posedge clk) begin
        if (rst) begin
            scan_run <= 1'b0;
            scan_group <= 4'd0;
            scan_select <= 16'd0;
            candidate_valid <= 1'b0;
            candidate_last <= 1'b0;
            pair_valid <= 1'b0;
            pair_last <= 1'b0;
            group_valid <= 1'b0;
            group_last <= 1'b0;
            scan_done <= 1'b0;
        end else begin
            if (scan_start) begin
                scan_run <= 1'b1;
                scan_group <= 4'd0;
                scan_select <= 16'd1;
                scan_done <= 1'b0;
            end else if (scan_run) begin
                scan_group <= scan_group + 4'd1;
                scan_select <= {scan_select[14:0], 1'b0};
                if (scan_group == 4'd15) begin
                    scan_run <= 1'b0;
                end
            end
            candidate_valid <= scan_run;
            candidate_last <= scan_run & (scan_group == 4'd15);
            pair_valid <= candidate_valid;
            pair_last <= candidate_last;
            group_valid <= pair_valid;
            group_last <= pair_last;
            if (group_valid & group_last) begin
                scan_done <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        candidate_group <= scan_group;
        candidate_count <= scan_count;
        pair_best[0] <= fuller({candidate_count[0], candidate_group, 2'd0}, {candidate_count[1], candidate_group, 2'd1});
        pair_best[1] <= fuller({candidate_count[2], candidate_group, 2'd2}, {candidate_count[3], candidate_group, 2'd3});
        group_best <= fuller(pair_best[0], pair_best[1]);
        if (scan_start) begin
            best <= '0;
        end else if (group_valid & (group_best[17:6] > best[17:6])) begin
            best <= group_best;
        end
    end

    logic [11:0] best_count;
    logic [5:0]  best_leaf;
    logic [4:0]  best_tail_entries;
    logic [11:0] best_job;

    assign best_count = best[17:6];
    assign best_leaf  = best[5:0];
    assign next_leaf  = best_leaf;

    // A job takes the tail chunk and up to 15 full chunks before it.
    assign best_tail_entries = (best_count[3:0] == 4'd0) ? 5'd16 : {1'b0, best_count[3:0]};
    assign best_job = (best_count > JOB_LIMIT) ? 12'd240 + {7'd0, best_tail_entries} : best_count;

    // ----------------------------------------------------------------------
    // Free tile
    // ----------------------------------------------------------------------

    logic [3:0] tile_free;
    logic [1:0] free_tile;

    assign tile_free = job_ready & feed_idle;

    always_comb begin
        free_tile = 2'd0;
        for (int tile = 3; tile >= 0; tile--) begin
            if (tile_free[tile]) begin
                free_tile = 2'(tile);
            end
        end
    end

    // ----------------------------------------------------------------------
    // Batch tables
    // ----------------------------------------------------------------------

    logic [1:0]       binned;
    logic [1:0]       in_binning;
    logic [1:0][11:0] batch_query_count;
    logic [1:0]       batch_enable;
    logic             describe_done;

    assign describe_done = batch_valid & batch_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            table_free <= 2'b11;
            binned <= 2'b00;
            in_binning <= 2'b00;
        end else begin
            for (int parity = 0; parity < 2; parity++) begin
                if (batch_start & (batch_start_parity == parity[0])) begin
                    table_free[parity] <= 1'b0;
                    in_binning[parity] <= 1'b1;
                end
                if (binned_valid & (binned_parity == parity[0])) begin
                    binned[parity] <= 1'b1;
                    in_binning[parity] <= 1'b0;
                end
                if (describe_done & (sched_parity == parity[0])) begin
                    table_free[parity] <= 1'b1;
                    binned[parity] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (binned_valid) begin
            batch_query_count[binned_parity] <= binned_queries;
            batch_enable[binned_parity] <= binned_enable;
        end
    end

    // ----------------------------------------------------------------------
    // Job issue
    // ----------------------------------------------------------------------

    typedef enum logic [2:0] {
        S_WAIT,
        S_CLAIM,
        S_SCAN,
        S_DECIDE,
        S_TAKE,
        S_HOLD,
        S_DESCRIBE
    } state_t;

    state_t      state;
    logic        claimed;
    logic [1:0]  take_tile;
    logic [12:0] results;
    logic [2:0]  outstanding;
    logic        round_start;

    assign round_start = round_request & (round_parity == sched_parity) & ~binned[sched_parity];

    assign scan_start = ((state == S_WAIT) & (binned[sched_parity] | round_start) & claimed)
                      | ((state == S_CLAIM) & half_free[sched_parity])
                      | ((state == S_HOLD) & ~take_busy);

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= S_WAIT;
            sched_parity <= 1'b0;
            claimed <= 1'b0;
            round_active <= 1'b0;
            take_valid <= 1'b0;
            results <= 13'd0;
            batch_valid <= 1'b0;
            half_claim <= 2'b00;
            ev_job <= 1'b0;
            ev_round <= 1'b0;
        end else begin
            half_claim <= 2'b00;
            ev_job <= 1'b0;
            ev_round <= 1'b0;
            case (state)
                S_WAIT: begin
                    if (binned[sched_parity] | round_start) begin
                        state <= claimed ? S_SCAN : S_CLAIM;
                        if (~binned[sched_parity]) begin
                            round_active <= 1'b1;
                            ev_round <= 1'b1;
                        end
                    end
                end
                S_CLAIM: begin
                    if (half_free[sched_parity]) begin
                        half_claim[sched_parity] <= 1'b1;
                        claimed <= 1'b1;
                        state <= S_SCAN;
                    end
                end
                S_SCAN: begin
                    if (scan_done) begin
                        state <= S_DECIDE;
                    end
                end
                S_DECIDE: begin
                    if (best_count == 12'd0) begin
                        if (round_active) begin
                            round_active <= 1'b0;
                            state <= S_WAIT;
                        end else begin
                            batch_valid <= 1'b1;
                            state <= S_DESCRIBE;
                        end
                    end else if (tile_free != 4'd0) begin
                        take_valid <= 1'b1;
                        results <= results + {1'b0, best_job};
                        ev_job <= 1'b1;
                        state <= S_TAKE;
                    end
                end
                S_TAKE: begin
                    take_valid <= 1'b0;
                    state <= S_HOLD;
                end
                S_HOLD: begin
                    if (~take_busy) begin
                        state <= S_SCAN;
                    end
                end
                S_DESCRIBE: begin
                    if (batch_ready) begin
                        batch_valid <= 1'b0;
                        claimed <= 1'b0;
                        results <= 13'd0;
                        sched_parity <= ~sched_parity;
                        state <= S_WAIT;
                    end
                end
                default: begin
                    state <= S_WAIT;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == S_DECIDE) begin
            take_tile <= free_tile;
            take_leaf <= best_leaf;
            take_count <= best_job[8:0];
            take_left <= best_count - best_job;
            batch_parity <= sched_parity;
            batch_queries <= batch_query_count[sched_parity];
            batch_results <= results;
            batch_found_enable <= batch_enable[sched_parity];
        end
    end

    assign assign_valid = {4{take_valid}} & (4'd1 << take_tile);
    assign assign_parity = sched_parity;
    assign assign_leaf  = take_leaf;
    assign assign_count = take_count;
    assign assign_chunk = take_chunk;

    // ----------------------------------------------------------------------
    // Status
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            outstanding <= 3'd0;
        end else begin
            outstanding <= outstanding + {2'd0, describe_done} - {2'd0, batch_searched};
        end
    end

    assign binning = |in_binning;
    assign searching = claimed | (outstanding != 3'd0);

    // ----------------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------------

    batch_on_free_table: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        batch_start |-> (table_free[batch_start_parity] & ~in_binning[batch_start_parity]));

    claim_only_free_half: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (half_claim != 2'b00) |-> ((half_claim & ~half_free) == 2'b00));

    job_after_claim: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        take_valid |-> (claimed & (take_count != 9'd0)));

    job_to_free_tile: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        take_valid |-> feed_idle[take_tile]);

    descriptors_answered_in_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        batch_searched |-> ((outstanding != 3'd0) | describe_done));

endmodule

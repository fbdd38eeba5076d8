// ==========================================================================
// stream_in.sv : input stream registers and packet split
// ==========================================================================

module stream_in (
    input  logic         clk,
    input  logic         rst,

    // input stream
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tuser,
    input  logic         s_axis_tlast,
    input  logic [1:0]   s_axis_tdest,

    // query beats
    output logic         walk_valid,
    input  logic         walk_ready,
    output logic [1:0][48:0] walk_query,
    output logic         walk_first,
    output logic         walk_close,
    output logic [1:0]   walk_lanes,

    // map beats, always taken
    output logic         load_valid,
    output logic [127:0] load_data,
    output logic [12:0]  load_index,
    output logic         load_close,
    output logic         load_marker,

    // engine state
    input  logic         init_done,
    input  logic         map_loading,
    input  logic         batch_searched,

    // events
    output logic         ev_batch_in,
    output logic [1:0]   ev_queries_in,
    output logic         ev_drop
);

    localparam logic [1:0] KIND_QUERY = 2'd0;
    localparam logic [1:0] KIND_MAP   = 2'd1;
    localparam logic [1:0] KIND_DROP  = 2'd2;

    localparam logic [12:0] BATCH_BEATS = 13'd1024;
    localparam logic [12:0] MAP_BEATS   = 13'd4112;

    // ----------------------------------------------------------------------
    // Skid buffer
    // ----------------------------------------------------------------------

    logic         head_valid;
    logic [127:0] head_data;
    logic         head_user;
    logic         head_last;
    logic [1:0]   head_dest;

    logic         spare_valid;
    logic [127:0] spare_data;
    logic         spare_user;
    logic         spare_last;
    logic [1:0]   spare_dest;

    logic         started;
    logic         take;
    logic         pop;
    logic         head_from_spare;
    logic         head_from_port;
    logic         spare_from_port;
    logic         spare_valid_next;

    assign take = s_axis_tvalid & s_axis_tready;

    assign head_from_spare = pop & spare_valid;
    assign head_from_port  = take & (~head_valid | (pop & ~spare_valid));
    assign spare_from_port = take & head_valid & ~(pop & ~spare_valid);

    assign spare_valid_next = spare_from_port | (spare_valid & ~pop);

    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            started <= 1'b0;
            s_axis_tready <= 1'b0;
        end else begin
            head_valid <= head_from_spare | head_from_port | (head_valid & ~pop);
            spare_valid <= spare_valid_next;
            started <= started | init_done;
            s_axis_tready <= (started | init_done) & ~spare_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (head_from_spare) begin
            head_data <= spare_data;
            head_user <= spare_user;
            head_last <= spare_last;
            head_dest <= spare_dest;
        end else if (head_from_port) begin
            head_data <= s_axis_tdata;
            head_user <= s_axis_tuser;
            head_last <= s_axis_tlast;
            head_dest <= s_axis_tdest;
        end
        if (spare_from_port) begin
            spare_data <= s_axis_tdata;
            spare_user <= s_axis_tuser;
            spare_last <= s_axis_tlast;
            spare_dest <= s_axis_tdest;
        end
    end

    // ----------------------------------------------------------------------
    // Packet state
    // ----------------------------------------------------------------------

    logic        in_packet;
    logic        body_open;
    logic [1:0]  kind;
    logic [12:0] beat_count;
    logic [2:0]  batches_open;

    logic cut_walk;
    logic cut_load;
    logic start;
    logic start_walk;
    logic start_load;
    logic start_drop;
    logic body_walk;
    logic body_load;
    logic body_drop;
    logic walk_fire;
    logic load_fire;

    // head beat decode
    assign cut_walk = head_valid & head_user & in_packet & body_open & (kind == KIND_QUERY);
    assign cut_load = head_valid & head_user & in_packet & body_open & (kind == KIND_MAP);
    assign start    = head_valid & head_user & ~cut_walk & ~cut_load;

    assign start_walk = start & (head_dest == 2'd0);
    assign start_load = start & (head_dest == 2'd1);
    assign start_drop = start & head_dest[1];

    assign body_walk = head_valid & ~head_user & in_packet & body_open & (kind == KIND_QUERY);
    assign body_load = head_valid & ~head_user & in_packet & body_open & (kind == KIND_MAP);
    assign body_drop = head_valid & ~head_user & ~body_walk & ~body_load;

    // The map writer registers its beats, so a batch also waits out the
    // cycle after a map beat.
    logic map_beat_sent;

    always_ff @(posedge clk) begin
        if (rst) begin
            map_beat_sent <= 1'b0;
        end else begin
            map_beat_sent <= load_valid;
        end
    end

    // query beats
    assign walk_valid  = cut_walk | (start_walk & ~map_loading & ~map_beat_sent) | body_walk;
    assign walk_query  = {head_data[127], head_data[111:64], head_data[63], head_data[47:0]};
    assign walk_first  = start_walk;
    assign walk_close  = cut_walk | head_last | (body_walk & (beat_count == BATCH_BEATS - 13'd1));

    // The upper lane of a beat with TLAST is no query when its bit 63 is clear.
    assign walk_lanes = cut_walk ? 2'b00 : {~(head_last & ~head_data[127]), 1'b1};

    // Map packets wait until every batch ahead of them has been searched.
    assign load_valid  = cut_load | (start_load & ~map_loading & ~map_beat_sent & (batches_open == 3'd0)) | body_load;
    assign load_data   = head_data;
    assign load_marker = cut_load;
    assign load_index  = start_load ? 13'd0 : beat_count;
    assign load_close  = cut_load | head_last | (body_load & (beat_count == MAP_BEATS - 13'd1));

    assign walk_fire = walk_valid & walk_ready;
    assign load_fire = load_valid;

    assign pop = (walk_fire & ~cut_walk) | (load_fire & ~cut_load) | start_drop | body_drop;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_packet <= 1'b0;
            body_open <= 1'b0;
            kind <= KIND_DROP;
            beat_count <= 13'd0;
        end else if (cut_walk & walk_fire) begin
            body_open <= 1'b0;
        end else if (cut_load) begin
            body_open <= 1'b0;
        end else if (pop & start) begin
            in_packet <= ~head_last;
            body_open <= ~head_last & ~head_dest[1];
            kind <= head_dest[1] ? KIND_DROP : {1'b0, head_dest[0]};
            beat_count <= 13'd1;
        end else if (pop) begin
            if (head_last) begin
                in_packet <= 1'b0;
            end
            if ((body_walk & walk_close) | (body_load & load_close)) begin
                body_open <= 1'b0;
            end
            if (body_walk | body_load) begin
                beat_count <= beat_count + 13'd1;
            end
        end
    end

    // batches taken and not yet searched
    always_ff @(posedge clk) begin
        if (rst) begin
            batches_open <= 3'd0;
        end else begin
            batches_open <= batches_open + {2'd0, walk_fire & walk_first} - {2'd0, batch_searched};
        end
    end

    // ----------------------------------------------------------------------
    // Events
    // ----------------------------------------------------------------------

    // The counters count a beat at the edge at which the port takes it. A beat
    // can then wait in the buffer for as long as the walker is held, so the
    // port keeps a packet state of its own, in the order in which beats are
    // taken: whether a packet is open, its kind, and how many of its beats
    // have been taken, held once it reaches the map packet's length.
    logic        port_open;
    logic [1:0]  port_kind;
    logic [12:0] port_beats;
    logic [1:0]  beat_kind;
    logic [12:0] beat_index;
    logic        beat_query;
    logic        beat_map;

    assign beat_kind  = s_axis_tuser ? (s_axis_tdest[1] ? KIND_DROP : {1'b0, s_axis_tdest[0]})
                                     : (port_open ? port_kind : KIND_DROP);
    assign beat_index = s_axis_tuser ? 13'd0 : port_beats;
    assign beat_query = (beat_kind == KIND_QUERY) & (beat_index < BATCH_BEATS);
    assign beat_map   = (beat_kind == KIND_MAP) & (beat_index < MAP_BEATS);

    always_ff @(posedge clk) begin
        if (rst) begin
            port_open <= 1'b0;
            port_kind <= KIND_DROP;
            port_beats <= 13'd0;
        end else if (take) begin
            port_open <= (s_axis_tuser | port_open) & ~s_axis_tlast;
            port_kind <= beat_kind;
            port_beats <= beat_index + {12'd0, beat_index < MAP_BEATS};
        end
    end

    // Of a query beat with TLAST, the upper lane counts only with bit 63 set.
    always_ff @(posedge clk) begin
        if (rst) begin
            ev_batch_in <= 1'b0;
            ev_queries_in <= 2'd0;
            ev_drop <= 1'b0;
        end else begin
            ev_batch_in <= take & s_axis_tuser & (s_axis_tdest == 2'd0);
            ev_queries_in <= (take & beat_query) ? {~(s_axis_tlast & ~s_axis_tdata[127]),
                                                      s_axis_tlast & ~s_axis_tdata[127]} : 2'd0;
            ev_drop <= take & ~beat_query & ~beat_map;
        end
    end

    // ----------------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------------

    skid_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        take |-> ~(head_valid & spare_valid));

    batch_count_no_wrap: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (walk_fire & walk_first) |-> (batches_open != 3'd7));

    searched_after_batch: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        batch_searched |-> (batches_open != 3'd0));

endmodule

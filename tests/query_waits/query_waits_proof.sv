// ==========================================================================
// query_waits_proof.sv : command port and query tracker under free traffic
// ==========================================================================

module query_waits_proof #(
    parameter int BOUND   = 9,
    parameter int ENTRIES = 12
) (
    input  wire         clk,
    input  wire         cmd_valid,
    input  wire [127:0] cmd_data,
    input  wire [3:0]   queue_free,
    input  wire         dec_valid,
    input  wire         dec_config,
    input  wire [1:0]   parent_valid,
    input  wire [67:0]  parent_data,
    input  wire [7:0]   pop_valid,
    input  wire [319:0] pop_data,
    input  wire [1:0]   alloc_valid,
    input  wire [13:0]  alloc_id,
    input  wire [5:0]   alloc_size,
    input  wire [3:0]   alloc_chan,
    input  wire [1:0]   map_wr_valid,
    input  wire [13:0]  map_wr_id,
    input  wire [1:0]   map_wr_pair,
    input  wire [63:0]  map_wr_data,
    input  wire [1:0]   update_ready,
    input  wire [7:0]   fill_latency_worst
);

    // Reset in the first cycle only
    reg started = 1'b0;
    reg running = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
        running <= started;
    end

    wire core_rst_sync_n = started;

    // Held off: scan, the clear sweep, channel resets and host back-pressure
    wire scan_en         = 1'b0;
    wire sweep_busy      = 1'b0;
    wire [7:0] sweep_addr = 8'd0;
    wire fifo_rst_core_n = 1'b1;
    wire cpl_ready       = 1'b1;
    wire drain_busy      = 1'b0;

    // ----------------------------------------------------------------------
    // Command ingress
    // ----------------------------------------------------------------------
    wire         cmd_ready;
    wire         op_valid;
    wire [127:0] op_data;
    wire         query_valid;
    wire         query_ready;
    wire [11:0]  query_data;
    wire         err_valid;
    wire         err_ready;
    wire [26:0]  err_data;

    cmd_ingress u_cmd_ingress (
        .clk         (clk),
        .rst_n       (core_rst_sync_n),
        .scan_en     (scan_en),
        .cmd_valid   (cmd_valid),
        .cmd_ready   (cmd_ready),
        .cmd_data    (cmd_data),
        .sweep_busy  (sweep_busy),
        .queue_free  (queue_free),
        .dec_valid   (dec_valid),
        .dec_config  (dec_config),
        .drain_busy  (drain_busy),
        .op_valid    (op_valid),
        .op_data     (op_data),
        .query_valid (query_valid),
        .query_ready (query_ready),
        .query_data  (query_data),
        .err_valid   (err_valid),
        .err_ready   (err_ready),
        .err_data    (err_data)
    );

    // ----------------------------------------------------------------------
    // Completion units, wired to each other as in the block
    // ----------------------------------------------------------------------
    wire         north_cross_valid;
    wire         north_cross_ready;
    wire [40:0]  north_cross_data;
    wire         south_cross_valid;
    wire         south_cross_ready;
    wire [40:0]  south_cross_data;
    wire         north_cross_read_valid;
    wire         north_cross_read_ready;
    wire [39:0]  north_cross_read_data;
    wire         south_cross_read_valid;
    wire         south_cross_read_ready;
    wire [39:0]  south_cross_read_data;
    wire [1:0]   lookup_valid;
    wire [1:0]   lookup_ready;
    wire [8:0]   lookup_entry;
    wire [1:0]   lookup_tag;
    wire [1:0]   map_answer_valid;
    wire [3:0]   map_answer_tag;
    wire [31:0]  map_answer_data;
    wire [1:0]   status_answer_valid;
    wire [3:0]   status_answer_tag;
    wire [61:0]  status_answer_data;
    wire [15:0]  drop_count_north;
    wire [15:0]  drop_count_south;
    wire [7:0]   pop_ready;
    wire [1:0]   cred_ret_valid;
    wire [3:0]   cred_ret_chan;
    wire [1:0]   id_free_valid;
    wire [13:0]  id_free_id;
    wire [1:0]   hold;
    wire [1:0]   update_valid;
    wire [67:0]  update_data;

    cpl_unit #(
        .HALF (0)
    ) u_cpl_north (
        .core_clk            (clk),
        .scan_en             (scan_en),
        .core_rst_sync_n     (core_rst_sync_n),
        .fifo_rst_core_n     (fifo_rst_core_n),
        .sweep_busy          (sweep_busy),
        .sweep_addr          (sweep_addr),
        .pop_valid           (pop_valid[3:0]),
        .pop_ready           (pop_ready[3:0]),
        .pop_data            (pop_data[159:0]),
        .alloc_valid         (alloc_valid[0]),
        .alloc_id            (alloc_id[6:0]),
        .alloc_size          (alloc_size[2:0]),
        .alloc_chan          (alloc_chan[1:0]),
        .map_wr_valid        (map_wr_valid[0]),
        .map_wr_id           (map_wr_id[6:0]),
        .map_wr_pair         (map_wr_pair[0]),
        .map_wr_data         (map_wr_data[31:0]),
        .cred_ret_valid      (cred_ret_valid[0]),
        .cred_ret_chan       (cred_ret_chan[1:0]),
        .id_free_valid       (id_free_valid[0]),
        .id_free_id          (id_free_id[6:0]),
        .hold                (hold[0]),
        .update_valid        (update_valid[0]),
        .update_ready        (update_ready[0]),
        .update_data         (update_data[33:0]),
        .cross_valid         (north_cross_valid),
        .cross_ready         (north_cross_ready),
        .cross_data          (north_cross_data),
        .peer_valid          (south_cross_valid),
        .peer_ready          (south_cross_ready),
        .peer_data           (south_cross_data),
        .cross_read_valid    (north_cross_read_valid),
        .cross_read_ready    (north_cross_read_ready),
        .cross_read_data     (north_cross_read_data),
        .peer_read_valid     (south_cross_read_valid),
        .peer_read_ready     (south_cross_read_ready),
        .peer_read_data      (south_cross_read_data),
        .lookup_valid        (lookup_valid[0]),
        .lookup_ready        (lookup_ready[0]),
        .lookup_entry        (lookup_entry),
        .lookup_tag          (lookup_tag),
        .map_answer_valid    (map_answer_valid[0]),
        .map_answer_tag      (map_answer_tag[1:0]),
        .map_answer_data     (map_answer_data[15:0]),
        .status_answer_valid (status_answer_valid[0]),
        .status_answer_tag   (status_answer_tag[1:0]),
        .status_answer_data  (status_answer_data[30:0]),
        .drop_count          (drop_count_north)
    );

    cpl_unit #(
        .HALF (1)
    ) u_cpl_south (
        .core_clk            (clk),
        .scan_en             (scan_en),
        .core_rst_sync_n     (core_rst_sync_n),
        .fifo_rst_core_n     (fifo_rst_core_n),
        .sweep_busy          (sweep_busy),
        .sweep_addr          (sweep_addr),
        .pop_valid           (pop_valid[7:4]),
        .pop_ready           (pop_ready[7:4]),
        .pop_data            (pop_data[319:160]),
        .alloc_valid         (alloc_valid[1]),
        .alloc_id            (alloc_id[13:7]),
        .alloc_size          (alloc_size[5:3]),
        .alloc_chan          (alloc_chan[3:2]),
        .map_wr_valid        (map_wr_valid[1]),
        .map_wr_id           (map_wr_id[13:7]),
        .map_wr_pair         (map_wr_pair[1]),
        .map_wr_data         (map_wr_data[63:32]),
        .cred_ret_valid      (cred_ret_valid[1]),
        .cred_ret_chan       (cred_ret_chan[3:2]),
        .id_free_valid       (id_free_valid[1]),
        .id_free_id          (id_free_id[13:7]),
        .hold                (hold[1]),
        .update_valid        (update_valid[1]),
        .update_ready        (update_ready[1]),
        .update_data         (update_data[67:34]),
        .cross_valid         (south_cross_valid),
        .cross_ready         (south_cross_ready),
        .cross_data          (south_cross_data),
        .peer_valid          (north_cross_valid),
        .peer_ready          (north_cross_ready),
        .peer_data           (north_cross_data),
        .cross_read_valid    (south_cross_read_valid),
        .cross_read_ready    (south_cross_read_ready),
        .cross_read_data     (south_cross_read_data),
        .peer_read_valid     (north_cross_read_valid),
        .peer_read_ready     (north_cross_read_ready),
        .peer_read_data      (north_cross_read_data),
        .lookup_valid        (lookup_valid[1]),
        .lookup_ready        (lookup_ready[1]),
        .lookup_entry        (lookup_entry),
        .lookup_tag          (lookup_tag),
        .map_answer_valid    (map_answer_valid[1]),
        .map_answer_tag      (map_answer_tag[3:2]),
        .map_answer_data     (map_answer_data[31:16]),
        .status_answer_valid (status_answer_valid[1]),
        .status_answer_tag   (status_answer_tag[3:2]),
        .status_answer_data  (status_answer_data[61:31]),
        .drop_count          (drop_count_south)
    );

    // ----------------------------------------------------------------------
    // Completion egress
    // ----------------------------------------------------------------------
    wire [1:0]  parent_stop;
    wire        fill_latency_clear;
    wire        cpl_valid;
    wire [63:0] cpl_data;

    cpl_egress u_cpl_egress (
        .core_clk            (clk),
        .scan_en             (scan_en),
        .core_rst_sync_n     (core_rst_sync_n),
        .parent_valid        (parent_valid),
        .parent_data         (parent_data),
        .parent_stop         (parent_stop),
        .query_valid         (query_valid),
        .query_ready         (query_ready),
        .query_data          (query_data),
        .lookup_valid        (lookup_valid),
        .lookup_ready        (lookup_ready),
        .lookup_entry        (lookup_entry),
        .lookup_tag          (lookup_tag),
        .map_answer_valid    (map_answer_valid),
        .map_answer_tag      (map_answer_tag),
        .map_answer_data     (map_answer_data),
        .status_answer_valid (status_answer_valid),
        .status_answer_tag   (status_answer_tag),
        .status_answer_data  (status_answer_data),
        .err_valid           (err_valid),
        .err_ready           (err_ready),
        .err_data            (err_data),
        .drop_count_north    (drop_count_north),
        .drop_count_south    (drop_count_south),
        .fill_latency_worst  (fill_latency_worst),
        .fill_latency_clear  (fill_latency_clear),
        .cpl_valid           (cpl_valid),
        .cpl_ready           (cpl_ready),
        .cpl_data            (cpl_data)
    );

    // ----------------------------------------------------------------------
    // Tracker occupancy seen at the ports
    // ----------------------------------------------------------------------

    // With cpl_ready high the output register loads in every cycle, so an
    // answer granted in cycle t is on the port in cycle t+1. The egress
    // count in cycle t is every take before t less every grant before t.
    reg  [4:0] taken_less_shown = 5'd0;
    wire       query_take       = query_valid && query_ready;
    wire       answer_shown     = cpl_valid && (cpl_data[63:62] == 2'b01);
    wire [4:0] occupancy        = taken_less_shown - {4'd0, answer_shown};

    always @(posedge clk) begin
        if (!core_rst_sync_n) begin
            taken_less_shown <= 5'd0;
        end else begin
            taken_less_shown <= occupancy + {4'd0, query_take};
        end
    end

    // ----------------------------------------------------------------------
    // Age of each tracker entry
    // ----------------------------------------------------------------------

    // Cycles since the entry was allocated: 1 in cycle 1 after the take,
    // held at 15. The proof needs the ages only as a strengthening: a part
    // that is late is caught at the entry, long before the count grows.
    reg  [3:0] age [ENTRIES];
    wire [3:0] track_alloc = u_cpl_egress.track_alloc;
    wire [4*ENTRIES-1:0] age_flat;

    genvar member;
    generate
        for (member = 0; member < ENTRIES; member = member + 1) begin : entry_age
            always @(posedge clk) begin
                if (query_take && (track_alloc == member)) begin
                    age[member] <= 4'd1;
                end else if (age[member] != 4'd15) begin
                    age[member] <= age[member] + 4'd1;
                end
            end

            assign age_flat[member*4 +: 4] = age[member];

            always @(*) begin
                if (running) begin
                    assert (!u_cpl_egress.track_entry[member].map_wait    || (age[member] <= 4'd4));
                    assert (!u_cpl_egress.track_entry[member].status_wait || (age[member] <= 4'd8));
                end
            end
        end
    endgenerate

    // The count seen at the ports against the tracker's own count and
    // pointers, each unit's lookup queue, which holds at most the lookup
    // taken in the cycle before, and the channel reset machine of each
    // unit at rest. These hold from reset, and the induction needs them
    // stated, because a state that breaks them can last without breaking
    // a property above.
    wire [4:0] track_span = ({1'b0, u_cpl_egress.track_alloc} + 5'(ENTRIES) - {1'b0, u_cpl_egress.track_head});

    always @(*) begin
        if (running) begin
            assert (u_cpl_egress.track_alloc < 4'(ENTRIES));
            assert (u_cpl_egress.track_head < 4'(ENTRIES));
            assert (u_cpl_egress.track_count <= 4'(ENTRIES));
            assert (occupancy == {1'b0, u_cpl_egress.track_count});
            assert ((track_span == {1'b0, u_cpl_egress.track_count}) ||
                    (track_span == {1'b0, u_cpl_egress.track_count} + 5'(ENTRIES)));
            assert (u_cpl_north.hold_state == 2'd0);
            assert (u_cpl_south.hold_state == 2'd0);
            assert (u_cpl_north.lookup_count <= 3'd1);
            assert (u_cpl_south.lookup_count <= 3'd1);
            assert (u_cpl_north.lookup_write == u_cpl_north.lookup_read + u_cpl_north.lookup_count[1:0]);
            assert (u_cpl_south.lookup_write == u_cpl_south.lookup_read + u_cpl_south.lookup_count[1:0]);
        end
    end

    // Each stream {bank, half} has one waiting part for each lookup of it
    // in flight: a map part for each lookup before its map answer, and a
    // status part for each lookup before its status answer.
    wire [1:0] lookup_head_tag  [2];
    wire [1:0] lookup_head_bank [2];
    wire [1:0] stage1_tag       [2];
    wire [1:0] stage2_tag       [2];
    wire [1:0] stage1_lookup;
    wire [1:0] stage2_lookup;
    wire [1:0] lookup_held;
    wire [5:0] read_counts      [2];
    wire [1:0] bank_answer_pending;
    wire [1:0] bank_held_peer;
    wire [3:0] map_tags         = u_cpl_egress.map_answer_tag;
    wire [3:0] status_tags      = u_cpl_egress.status_answer_tag;

    assign lookup_held[0]        = (u_cpl_north.lookup_count != 3'd0);
    assign lookup_held[1]        = (u_cpl_south.lookup_count != 3'd0);
    assign lookup_head_tag[0]    = u_cpl_north.lookup_held_tag;
    assign lookup_head_tag[1]    = u_cpl_south.lookup_held_tag;
    assign lookup_head_bank[0]   = {u_cpl_north.lookup_held_entry[2], 1'b0};
    assign lookup_head_bank[1]   = {u_cpl_south.lookup_held_entry[2], 1'b1};
    assign stage1_lookup         = {u_cpl_south.s1_valid && u_cpl_south.s1_lookup, u_cpl_north.s1_valid && u_cpl_north.s1_lookup};
    assign stage2_lookup         = {u_cpl_south.s2_valid && u_cpl_south.s2_lookup, u_cpl_north.s2_valid && u_cpl_north.s2_lookup};
    assign stage1_tag[0]         = u_cpl_north.s1_data[1:0];
    assign stage1_tag[1]         = u_cpl_south.s1_data[1:0];
    assign stage2_tag[0]         = u_cpl_north.s2_data[1:0];
    assign stage2_tag[1]         = u_cpl_south.s2_data[1:0];
    assign read_counts[0]        = u_cpl_north.read_count;
    assign read_counts[1]        = u_cpl_south.read_count;
    assign bank_answer_pending   = {u_cpl_south.answer_pending, u_cpl_north.answer_pending};
    assign bank_held_peer        = {u_cpl_south.held_peer, u_cpl_north.held_peer};

    function automatic [3:0] aged_of(input [ENTRIES-1:0] waiting, input [2*ENTRIES-1:0] tags, input [1:0] stream,
                                     input [4*ENTRIES-1:0] ages, input [3:0] wanted);
        aged_of = 4'd0;
        for (int index = 0; index < ENTRIES; index++) begin
            if (waiting[index] && (tags[index*2 +: 2] == stream) && (ages[index*4 +: 4] == wanted)) begin
                aged_of = aged_of + 4'd1;
            end
        end
    endfunction

    function automatic [3:0] waiting_of(input [ENTRIES-1:0] waiting, input [2*ENTRIES-1:0] tags, input [1:0] stream);
        waiting_of = 4'd0;
        for (int index = 0; index < ENTRIES; index++) begin
            if (waiting[index] && (tags[index*2 +: 2] == stream)) begin
                waiting_of = waiting_of + 4'd1;
            end
        end
    endfunction

    always @(*) begin
        if (running) begin
            for (int half = 0; half < 2; half++) begin
                if (lookup_held[half]) begin
                    assert (lookup_head_tag[half] == lookup_head_bank[half]);
                end
                if (stage1_lookup[half]) begin
                    assert (stage1_tag[half] == {(half ? u_cpl_south.s1_data[33] : u_cpl_north.s1_data[33]), half[0]});
                end
                if (stage2_lookup[half]) begin
                    assert (stage2_tag[half] == {(half ? u_cpl_south.s2_data[33] : u_cpl_north.s2_data[33]), half[0]});
                end
            end
            // One lookup per cycle, at most two reads waiting at a bank,
            // and at most one in the second cycle of a merge
            assert (!(lookup_held[0] && lookup_held[1]));
            assert (!(stage1_lookup[0] && stage1_lookup[1]));
            assert (!(stage2_lookup[0] && stage2_lookup[1]));
            for (int bank = 0; bank < 2; bank++) begin
                automatic int waiting_reads = read_counts[0][bank*3 +: 3] + read_counts[1][bank*3 +: 3];
                assert (waiting_reads <= 2);
                if (bank ? u_cpl_south.merge_pending : u_cpl_north.merge_pending) begin
                    assert (waiting_reads <= 1);
                end
            end
            for (int stream = 0; stream < 4; stream++) begin
                automatic int half = stream & 1;
                automatic int bank = stream >> 1;
                automatic int before_map = (lookup_held[half] && (lookup_head_tag[half] == stream)) +
                                           (stage1_lookup[half] && (stage1_tag[half] == stream)) +
                                           (stage2_lookup[half] && (stage2_tag[half] == stream));
                automatic int map_sent   = u_cpl_egress.map_answer_valid[half] && (map_tags[half*2 +: 2] == stream);
                automatic int queued     = read_counts[half][bank*3 +: 3];
                automatic int reading    = bank_answer_pending[bank] && ((bank_held_peer[bank] ? 1 - bank : bank) == half);
                automatic int status_sent = u_cpl_egress.status_answer_valid[bank] && (status_tags[bank*2 +: 2] == stream);
                assert (waiting_of(u_cpl_egress.map_waiting, u_cpl_egress.entry_tag, stream[1:0]) == before_map + map_sent);
                assert (aged_of(u_cpl_egress.map_waiting, u_cpl_egress.entry_tag, stream[1:0], age_flat, 4'd1) ==
                        (lookup_held[half] && (lookup_head_tag[half] == stream)));
                assert (aged_of(u_cpl_egress.map_waiting, u_cpl_egress.entry_tag, stream[1:0], age_flat, 4'd2) ==
                        (stage1_lookup[half] && (stage1_tag[half] == stream)));
                assert (aged_of(u_cpl_egress.map_waiting, u_cpl_egress.entry_tag, stream[1:0], age_flat, 4'd3) ==
                        (stage2_lookup[half] && (stage2_tag[half] == stream)));
                assert (aged_of(u_cpl_egress.map_waiting, u_cpl_egress.entry_tag, stream[1:0], age_flat, 4'd4) == map_sent);
                assert (waiting_of(u_cpl_egress.status_waiting, u_cpl_egress.entry_tag, stream[1:0]) ==
                        before_map + queued + reading + status_sent);
            end
        end
    end

    // ----------------------------------------------------------------------
    // Assumptions
    // ----------------------------------------------------------------------
    wire [1:0]  kind   = cmd_data[127:126];
    wire [2:0]  select = cmd_data[125:123];
    wire [5:0]  index  = cmd_data[122:117];
    wire [15:0] value  = cmd_data[15:0];
    wire        closes_all = (kind == 2'b01) &&
                             (((select == 3'd0) && (index < 6'd4) && (value < 16'd256)) ||
                              ((select == 3'd1) && (value >= 16'd1) && (value <= 16'd4)));

    always @(*) begin
        // Slot write queue room lasts, as the port rule requires
        assume (queue_free >= 4'd4);
        // A legal window or plane count packet holds the port by design
        assume (!closes_all);
    end

    // ----------------------------------------------------------------------
    // Properties
    // ----------------------------------------------------------------------
    always @(*) begin
        if (running) begin
            assert (cmd_ready);
            assert (!query_valid || query_ready);
            assert (!err_valid || err_ready);
            assert (lookup_ready == 2'b11);
            assert (occupancy <= BOUND);
        end
    end

    always @(posedge clk) begin
        if (running) begin
            cover (occupancy == BOUND);
        end
    end

endmodule

// ==========================================================================
// gate_shadow.sv : reference units compared beside the block
// ==========================================================================

`timescale 1ns/1ps

`define DESIGN smolyan_mps_tb.dut

// Each output of a reference against the same output of the block's unit
`define WINDOW_OUTPUT(NAME, IDLE) \
    compare(WINDOW, `"NAME`", $bits(reference_window_engine.NAME), reference_window_engine.NAME, \
            `DESIGN.u_window_engine.NAME, IDLE, edge_name)
`define SLOT_OUTPUT(NAME, IDLE) \
    compare(SLOT, `"NAME`", $bits(reference_slot_store.NAME), reference_slot_store.NAME, \
            `DESIGN.u_slot_store.NAME, IDLE, edge_name)
`define DISPATCH_OUTPUT(NAME, IDLE) \
    compare(DISPATCH, `"NAME`", $bits(reference_dispatcher.NAME), reference_dispatcher.NAME, \
            `DESIGN.u_dispatcher.NAME, IDLE, edge_name)
`define NORTH_OUTPUT(NAME, IDLE) \
    compare(NORTH, `"NAME`", $bits(reference_cpl_north.NAME), reference_cpl_north.NAME, \
            `DESIGN.u_cpl_north.NAME, IDLE, edge_name)
`define SOUTH_OUTPUT(NAME, IDLE) \
    compare(SOUTH, `"NAME`", $bits(reference_cpl_south.NAME), reference_cpl_south.NAME, \
            `DESIGN.u_cpl_south.NAME, IDLE, edge_name)
`define PARENT_OUTPUT(NAME, IDLE) \
    compare(PARENT, `"NAME`", $bits(reference_parent_counter.NAME), reference_parent_counter.NAME, \
            `DESIGN.u_parent_counter.NAME, IDLE, edge_name)
`define EGRESS_OUTPUT(NAME, IDLE) \
    compare(EGRESS, `"NAME`", $bits(reference_cpl_egress.NAME), reference_cpl_egress.NAME, \
            `DESIGN.u_cpl_egress.NAME, IDLE, edge_name)

module gate_shadow;

    // ======================================================================
    // Units and counts
    // ======================================================================

    localparam int WINDOW   = 0;
    localparam int SLOT     = 1;
    localparam int DISPATCH = 2;
    localparam int NORTH    = 3;
    localparam int SOUTH    = 4;
    localparam int PARENT   = 5;
    localparam int EGRESS   = 6;
    localparam int UNITS    = 7;

    localparam int WIDEST   = 1024;
    localparam int SHOWN    = 5;
    localparam int NONE     = 0;

    typedef logic [WIDEST-1:0] wide_t;

    string unit_name [UNITS] = '{"window_engine", "slot_store", "dispatcher", "cpl_north", "cpl_south",
                                 "parent_counter", "cpl_egress"};

    bit     reset_seen [UNITS];
    bit     comparing  [UNITS];
    longint edges      [UNITS];
    longint mismatches [UNITS];
    longint idle_only  [UNITS];
    longint unknown    [UNITS];
    int     signal_mismatches [string];
    int     signal_unknown    [string];
    int     signal_idle_only  [string];

    string run_name;
    string payload_rule;
    bit    qualified_payload;
    bit    expiry_payload;

    initial begin
        string test;
        int    seed;
        test         = "workload";
        payload_rule = "expiry";
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("shadow_payload=%s", payload_rule));
        run_name = test;
        if ($value$plusargs("seed=%d", seed)) begin
            run_name = $sformatf("%s-seed%0d", test, seed);
        end
        qualified_payload = (payload_rule == "qualified");
        expiry_payload    = (payload_rule == "expiry");
        foreach (reset_seen[u]) begin
            reset_seen[u] = 1'b0;
            comparing[u]  = 1'b0;
            edges[u]      = 0;
            mismatches[u] = 0;
            idle_only[u]  = 0;
            unknown[u]    = 0;
        end
    end

    // ======================================================================
    // Reference units
    // ======================================================================

    // Every reference takes the block's core clock, which release 1.1 gave
    // each of these units directly, and every other input from the port of
    // the block's own unit. A unit gate placed in the block is therefore
    // part of what is compared. The completion units' reference is the
    // unit with the two-entry input buffers, with its unit gate and table
    // entry gates held open. From release 1.9 each unit also sends status
    // reads to the other unit's bank over a read channel, whose inputs
    // come from the block's unit like the status queue channel's.
    wire core_clk = `DESIGN.core_clk;

    // Release 1.4 adds the chain enable to the window engine. Its reference
    // is the release 1.1 copy with the same change, made from the window
    // engine's part of the release's RTL patch.
    window_engine_r11 reference_window_engine (
        .clk               (core_clk),
        .rst_n             (`DESIGN.u_window_engine.rst_n),
        .scan_en           (`DESIGN.u_window_engine.scan_en),
        .dec_valid         (`DESIGN.u_window_engine.dec_valid),
        .dec_config        (`DESIGN.u_window_engine.dec_config),
        .dec_data          (`DESIGN.u_window_engine.dec_data),
        .dec_die_select    (`DESIGN.u_window_engine.dec_die_select),
        .dec_group_select  (`DESIGN.u_window_engine.dec_group_select),
        .dec_member_select (`DESIGN.u_window_engine.dec_member_select),
        .dec_plane_select  (`DESIGN.u_window_engine.dec_plane_select),
        .dec_page_previous (`DESIGN.u_window_engine.dec_page_previous),
        .dec_page_nonzero  (`DESIGN.u_window_engine.dec_page_nonzero),
        .dec_batchable     (`DESIGN.u_window_engine.dec_batchable),
        .dec_cache         (`DESIGN.u_window_engine.dec_cache),
        .dec_close_alone   (`DESIGN.u_window_engine.dec_close_alone),
        .dec_window_zero   (`DESIGN.u_window_engine.dec_window_zero),
        .dec_window_load   (`DESIGN.u_window_engine.dec_window_load),
        .dec_plane_last    (`DESIGN.u_window_engine.dec_plane_last),
        .chain_enable      (`DESIGN.u_window_engine.chain_enable),
        .fill_time         (`DESIGN.u_window_engine.fill_time),
        .config_write      (),
        .drain_busy        (),
        .sw_valid          (),
        .sw_die            (),
        .sw_slot           (),
        .sw_generation     (),
        .sw_data           (),
        .close_old_valid   (),
        .close_new_valid   (),
        .close_channel     (),
        .close_old_entry   (),
        .close_new_entry   (),
        .expire_valid      (),
        .expire_entry      ()
    );

    slot_store_r11 reference_slot_store (
        .clk             (core_clk),
        .rst_n           (`DESIGN.u_slot_store.rst_n),
        .scan_en         (`DESIGN.u_slot_store.scan_en),
        .sw_valid        (`DESIGN.u_slot_store.sw_valid),
        .sw_die          (`DESIGN.u_slot_store.sw_die),
        .sw_slot         (`DESIGN.u_slot_store.sw_slot),
        .sw_generation   (`DESIGN.u_slot_store.sw_generation),
        .sw_data         (`DESIGN.u_slot_store.sw_data),
        .queue_free      (),
        .read_valid      (`DESIGN.u_slot_store.read_valid),
        .read_die        (`DESIGN.u_slot_store.read_die),
        .read_generation (`DESIGN.u_slot_store.read_generation),
        .read_pair       (`DESIGN.u_slot_store.read_pair),
        .read_last       (`DESIGN.u_slot_store.read_last),
        .read_data_even  (),
        .read_data_odd   ()
    );

    dispatcher_r11 reference_dispatcher (
        .clk                (core_clk),
        .rst_n              (`DESIGN.u_dispatcher.rst_n),
        .scan_en            (`DESIGN.u_dispatcher.scan_en),
        .close_old_valid    (`DESIGN.u_dispatcher.close_old_valid),
        .close_new_valid    (`DESIGN.u_dispatcher.close_new_valid),
        .close_channel      (`DESIGN.u_dispatcher.close_channel),
        .close_old_entry    (`DESIGN.u_dispatcher.close_old_entry),
        .close_new_entry    (`DESIGN.u_dispatcher.close_new_entry),
        .expire_valid       (`DESIGN.u_dispatcher.expire_valid),
        .expire_entry       (`DESIGN.u_dispatcher.expire_entry),
        .credit_limits      (`DESIGN.u_dispatcher.credit_limits),
        .fill_time          (),
        .read_valid         (),
        .read_die           (),
        .read_generation    (),
        .read_pair          (),
        .read_last          (),
        .read_data_even     (`DESIGN.u_dispatcher.read_data_even),
        .read_data_odd      (`DESIGN.u_dispatcher.read_data_odd),
        .q_wr_valid         (),
        .q_wr_two           (),
        .q_wr_data0         (),
        .q_wr_data1         (),
        .q_room             (`DESIGN.u_dispatcher.q_room),
        .q_ready            (`DESIGN.u_dispatcher.q_ready),
        .alloc_valid        (),
        .alloc_id           (),
        .alloc_size         (),
        .alloc_chan         (),
        .map_wr_valid       (),
        .map_wr_id          (),
        .map_wr_pair        (),
        .map_wr_data        (),
        .cred_ret_valid     (`DESIGN.u_dispatcher.cred_ret_valid),
        .cred_ret_chan      (`DESIGN.u_dispatcher.cred_ret_chan),
        .id_free_valid      (`DESIGN.u_dispatcher.id_free_valid),
        .id_free_id         (`DESIGN.u_dispatcher.id_free_id),
        .hold               (`DESIGN.u_dispatcher.hold),
        .fill_latency_worst (),
        .fill_latency_clear (`DESIGN.u_dispatcher.fill_latency_clear)
    );

    cpl_unit_open #(
        .HALF (0)
    ) reference_cpl_north (
        .core_clk            (core_clk),
        .scan_en             (`DESIGN.u_cpl_north.scan_en),
        .core_rst_sync_n     (`DESIGN.u_cpl_north.core_rst_sync_n),
        .fifo_rst_core_n     (`DESIGN.u_cpl_north.fifo_rst_core_n),
        .sweep_busy          (`DESIGN.u_cpl_north.sweep_busy),
        .sweep_addr          (`DESIGN.u_cpl_north.sweep_addr),
        .pop_valid           (`DESIGN.u_cpl_north.pop_valid),
        .pop_ready           (),
        .pop_data            (`DESIGN.u_cpl_north.pop_data),
        .alloc_valid         (`DESIGN.u_cpl_north.alloc_valid),
        .alloc_id            (`DESIGN.u_cpl_north.alloc_id),
        .alloc_size          (`DESIGN.u_cpl_north.alloc_size),
        .alloc_chan          (`DESIGN.u_cpl_north.alloc_chan),
        .map_wr_valid        (`DESIGN.u_cpl_north.map_wr_valid),
        .map_wr_id           (`DESIGN.u_cpl_north.map_wr_id),
        .map_wr_pair         (`DESIGN.u_cpl_north.map_wr_pair),
        .map_wr_data         (`DESIGN.u_cpl_north.map_wr_data),
        .cred_ret_valid      (),
        .cred_ret_chan       (),
        .id_free_valid       (),
        .id_free_id          (),
        .hold                (),
        .update_valid        (),
        .update_ready        (`DESIGN.u_cpl_north.update_ready),
        .update_data         (),
        .cross_valid         (),
        .cross_ready         (`DESIGN.u_cpl_north.cross_ready),
        .cross_data          (),
        .peer_valid          (`DESIGN.u_cpl_north.peer_valid),
        .peer_ready          (),
        .peer_data           (`DESIGN.u_cpl_north.peer_data),
        .cross_read_valid    (),
        .cross_read_ready    (`DESIGN.u_cpl_north.cross_read_ready),
        .cross_read_data     (),
        .peer_read_valid     (`DESIGN.u_cpl_north.peer_read_valid),
        .peer_read_ready     (),
        .peer_read_data      (`DESIGN.u_cpl_north.peer_read_data),
        .lookup_valid        (`DESIGN.u_cpl_north.lookup_valid),
        .lookup_ready        (),
        .lookup_entry        (`DESIGN.u_cpl_north.lookup_entry),
        .lookup_tag          (`DESIGN.u_cpl_north.lookup_tag),
        .map_answer_valid    (),
        .map_answer_tag      (),
        .map_answer_data     (),
        .status_answer_valid (),
        .status_answer_tag   (),
        .status_answer_data  (),
        .drop_count          ()
    );

    cpl_unit_open #(
        .HALF (1)
    ) reference_cpl_south (
        .core_clk            (core_clk),
        .scan_en             (`DESIGN.u_cpl_south.scan_en),
        .core_rst_sync_n     (`DESIGN.u_cpl_south.core_rst_sync_n),
        .fifo_rst_core_n     (`DESIGN.u_cpl_south.fifo_rst_core_n),
        .sweep_busy          (`DESIGN.u_cpl_south.sweep_busy),
        .sweep_addr          (`DESIGN.u_cpl_south.sweep_addr),
        .pop_valid           (`DESIGN.u_cpl_south.pop_valid),
        .pop_ready           (),
        .pop_data            (`DESIGN.u_cpl_south.pop_data),
        .alloc_valid         (`DESIGN.u_cpl_south.alloc_valid),
        .alloc_id            (`DESIGN.u_cpl_south.alloc_id),
        .alloc_size          (`DESIGN.u_cpl_south.alloc_size),
        .alloc_chan          (`DESIGN.u_cpl_south.alloc_chan),
        .map_wr_valid        (`DESIGN.u_cpl_south.map_wr_valid),
        .map_wr_id           (`DESIGN.u_cpl_south.map_wr_id),
        .map_wr_pair         (`DESIGN.u_cpl_south.map_wr_pair),
        .map_wr_data         (`DESIGN.u_cpl_south.map_wr_data),
        .cred_ret_valid      (),
        .cred_ret_chan       (),
        .id_free_valid       (),
        .id_free_id          (),
        .hold                (),
        .update_valid        (),
        .update_ready        (`DESIGN.u_cpl_south.update_ready),
        .update_data         (),
        .cross_valid         (),
        .cross_ready         (`DESIGN.u_cpl_south.cross_ready),
        .cross_data          (),
        .peer_valid          (`DESIGN.u_cpl_south.peer_valid),
        .peer_ready          (),
        .peer_data           (`DESIGN.u_cpl_south.peer_data),
        .cross_read_valid    (),
        .cross_read_ready    (`DESIGN.u_cpl_south.cross_read_ready),
        .cross_read_data     (),
        .peer_read_valid     (`DESIGN.u_cpl_south.peer_read_valid),
        .peer_read_ready     (),
        .peer_read_data      (`DESIGN.u_cpl_south.peer_read_data),
        .lookup_valid        (`DESIGN.u_cpl_south.lookup_valid),
        .lookup_ready        (),
        .lookup_entry        (`DESIGN.u_cpl_south.lookup_entry),
        .lookup_tag          (`DESIGN.u_cpl_south.lookup_tag),
        .map_answer_valid    (),
        .map_answer_tag      (),
        .map_answer_data     (),
        .status_answer_valid (),
        .status_answer_tag   (),
        .status_answer_data  (),
        .drop_count          ()
    );

    parent_counter_r11 reference_parent_counter (
        .core_clk        (core_clk),
        .scan_en         (`DESIGN.u_parent_counter.scan_en),
        .core_rst_sync_n (`DESIGN.u_parent_counter.core_rst_sync_n),
        .update_valid    (`DESIGN.u_parent_counter.update_valid),
        .update_ready    (),
        .update_data     (`DESIGN.u_parent_counter.update_data),
        .parent_valid    (),
        .parent_data     (),
        .parent_stop     (`DESIGN.u_parent_counter.parent_stop),
        .sweep_busy      (),
        .sweep_addr      ()
    );

    cpl_egress_r11 reference_cpl_egress (
        .core_clk            (core_clk),
        .scan_en             (`DESIGN.u_cpl_egress.scan_en),
        .core_rst_sync_n     (`DESIGN.u_cpl_egress.core_rst_sync_n),
        .parent_valid        (`DESIGN.u_cpl_egress.parent_valid),
        .parent_data         (`DESIGN.u_cpl_egress.parent_data),
        .parent_stop         (),
        .query_valid         (`DESIGN.u_cpl_egress.query_valid),
        .query_ready         (),
        .query_data          (`DESIGN.u_cpl_egress.query_data),
        .lookup_valid        (),
        .lookup_ready        (`DESIGN.u_cpl_egress.lookup_ready),
        .lookup_entry        (),
        .lookup_tag          (),
        .map_answer_valid    (`DESIGN.u_cpl_egress.map_answer_valid),
        .map_answer_tag      (`DESIGN.u_cpl_egress.map_answer_tag),
        .map_answer_data     (`DESIGN.u_cpl_egress.map_answer_data),
        .status_answer_valid (`DESIGN.u_cpl_egress.status_answer_valid),
        .status_answer_tag   (`DESIGN.u_cpl_egress.status_answer_tag),
        .status_answer_data  (`DESIGN.u_cpl_egress.status_answer_data),
        .err_valid           (`DESIGN.u_cpl_egress.err_valid),
        .err_ready           (),
        .err_data            (`DESIGN.u_cpl_egress.err_data),
        .drop_count_north    (`DESIGN.u_cpl_egress.drop_count_north),
        .drop_count_south    (`DESIGN.u_cpl_egress.drop_count_south),
        .fill_latency_worst  (`DESIGN.u_cpl_egress.fill_latency_worst),
        .fill_latency_clear  (),
        .cpl_valid           (),
        .cpl_ready           (`DESIGN.u_cpl_egress.cpl_ready),
        .cpl_data            ()
    );

    // ======================================================================
    // Comparison
    // ======================================================================

    // Payload bits of groups whose valid bit in the reference is 0. A valid
    // bit that is unknown leaves its group strict.
    function automatic wide_t idle_groups(logic [63:0] valid, int width, int groups);
        wide_t idle = '0;
        for (int g = 0; g < groups; g++) begin
            if (valid[g] === 1'b0) begin
                for (int b = 0; b < width; b++) begin
                    idle[g*width + b] = 1'b1;
                end
            end
        end
        return idle;
    endfunction

    // Payloads that release 1.2 lets change while their valid is 0: the
    // expiry entries, gated by channel, and the queue write data, held at
    // 0 toward the channels that a lane is not for
    function automatic bit changed_payload(int unit, string name);
        return (unit == WINDOW && name == "expire_entry") ||
               (unit == DISPATCH && (name == "q_wr_data0" || name == "q_wr_data1"));
    endfunction

    // A bit differs where the reference is known and the block's bit is
    // not the same, an unknown bit of the block included.
    function automatic void compare(int unit, string name, int width, wide_t reference_value, wide_t block_value,
                                    wide_t idle, string edge_name);
        wide_t  differ;
        int     first;
        int     count;
        int     word;
        bit     only_idle;
        if ($isunknown(reference_value)) begin
            unknown[unit]++;
            if (signal_unknown.exists({unit_name[unit], ".", name})) begin
                signal_unknown[{unit_name[unit], ".", name}]++;
            end else begin
                signal_unknown[{unit_name[unit], ".", name}] = 1;
            end
        end
        if (block_value === reference_value) begin
            return;
        end
        differ = '0;
        first  = -1;
        count  = 0;
        for (int b = 0; b < width; b++) begin
            if (!$isunknown(reference_value[b]) && block_value[b] !== reference_value[b]) begin
                differ[b] = 1'b1;
                count++;
                if (first < 0) begin
                    first = b;
                end
            end
        end
        if (count == 0) begin
            return;
        end
        only_idle = ((differ & ~idle) == '0);
        if (only_idle) begin
            idle_only[unit]++;
            if (signal_idle_only.exists({unit_name[unit], ".", name})) begin
                signal_idle_only[{unit_name[unit], ".", name}]++;
            end else begin
                signal_idle_only[{unit_name[unit], ".", name}] = 1;
            end
        end
        if (only_idle && (qualified_payload || (expiry_payload && changed_payload(unit, name)))) begin
            return;
        end
        mismatches[unit]++;
        if (signal_mismatches.exists({unit_name[unit], ".", name})) begin
            signal_mismatches[{unit_name[unit], ".", name}]++;
        end else begin
            signal_mismatches[{unit_name[unit], ".", name}] = 1;
        end
        if (mismatches[unit] <= SHOWN) begin
            word = first / 32;
            $display("MISMATCH %s %s at %0.3f ns, %s edge: %0d of %0d bits differ, first bit %0d; bits %0d:%0d reference %h, block %h%s",
                     unit_name[unit], name, $realtime, edge_name, count, width, first,
                     (word*32 + 31 < width) ? word*32 + 31 : width - 1, word*32,
                     reference_value[word*32 +: 32], block_value[word*32 +: 32],
                     only_idle ? " (payload while its valid is 0)" : "");
        end
    endfunction

    task automatic compare_window(string edge_name);
        `WINDOW_OUTPUT(config_write,    NONE);
        `WINDOW_OUTPUT(drain_busy,      NONE);
        `WINDOW_OUTPUT(sw_valid,        NONE);
        `WINDOW_OUTPUT(sw_die,          idle_groups(reference_window_engine.sw_valid, 6, 1));
        `WINDOW_OUTPUT(sw_slot,         idle_groups(reference_window_engine.sw_valid, 2, 1));
        `WINDOW_OUTPUT(sw_generation,   idle_groups(reference_window_engine.sw_valid, 4, 1));
        `WINDOW_OUTPUT(sw_data,         idle_groups(reference_window_engine.sw_valid, 128, 1));
        `WINDOW_OUTPUT(close_old_valid, NONE);
        `WINDOW_OUTPUT(close_new_valid, NONE);
        `WINDOW_OUTPUT(close_channel,   idle_groups(reference_window_engine.close_old_valid |
                                                    reference_window_engine.close_new_valid, 3, 1));
        `WINDOW_OUTPUT(close_old_entry, idle_groups(reference_window_engine.close_old_valid, 9, 1));
        `WINDOW_OUTPUT(close_new_entry, idle_groups(reference_window_engine.close_new_valid, 19, 1));
        `WINDOW_OUTPUT(expire_valid,    NONE);
        `WINDOW_OUTPUT(expire_entry,    idle_groups(reference_window_engine.expire_valid, 9, 32));
    endtask

    task automatic compare_slot(string edge_name);
        `SLOT_OUTPUT(queue_free,     NONE);
        `SLOT_OUTPUT(read_data_even, NONE);
        `SLOT_OUTPUT(read_data_odd,  NONE);
    endtask

    task automatic compare_dispatch(string edge_name);
        `DISPATCH_OUTPUT(fill_time,          NONE);
        `DISPATCH_OUTPUT(read_valid,         NONE);
        `DISPATCH_OUTPUT(read_die,           idle_groups(reference_dispatcher.read_valid, 6, 1));
        `DISPATCH_OUTPUT(read_generation,    idle_groups(reference_dispatcher.read_valid, 4, 1));
        `DISPATCH_OUTPUT(read_pair,          idle_groups(reference_dispatcher.read_valid, 1, 1));
        `DISPATCH_OUTPUT(read_last,          idle_groups(reference_dispatcher.read_valid, 1, 1));
        `DISPATCH_OUTPUT(q_wr_valid,         NONE);
        `DISPATCH_OUTPUT(q_wr_two,           idle_groups(reference_dispatcher.q_wr_valid, 1, 8));
        `DISPATCH_OUTPUT(q_wr_data0,         idle_groups(reference_dispatcher.q_wr_valid, 128, 8));
        `DISPATCH_OUTPUT(q_wr_data1,         idle_groups(reference_dispatcher.q_wr_valid &
                                                         reference_dispatcher.q_wr_two, 128, 8));
        `DISPATCH_OUTPUT(alloc_valid,        NONE);
        `DISPATCH_OUTPUT(alloc_id,           idle_groups(reference_dispatcher.alloc_valid, 7, 2));
        `DISPATCH_OUTPUT(alloc_size,         idle_groups(reference_dispatcher.alloc_valid, 3, 2));
        `DISPATCH_OUTPUT(alloc_chan,         idle_groups(reference_dispatcher.alloc_valid, 2, 2));
        `DISPATCH_OUTPUT(map_wr_valid,       NONE);
        `DISPATCH_OUTPUT(map_wr_id,          idle_groups(reference_dispatcher.map_wr_valid, 7, 2));
        `DISPATCH_OUTPUT(map_wr_pair,        idle_groups(reference_dispatcher.map_wr_valid, 1, 2));
        `DISPATCH_OUTPUT(map_wr_data,        idle_groups(reference_dispatcher.map_wr_valid, 32, 2));
        `DISPATCH_OUTPUT(fill_latency_worst, NONE);
    endtask

    task automatic compare_north(string edge_name);
        `NORTH_OUTPUT(pop_ready,           NONE);
        `NORTH_OUTPUT(cred_ret_valid,      NONE);
        `NORTH_OUTPUT(cred_ret_chan,       idle_groups(reference_cpl_north.cred_ret_valid, 2, 1));
        `NORTH_OUTPUT(id_free_valid,       NONE);
        `NORTH_OUTPUT(id_free_id,          idle_groups(reference_cpl_north.id_free_valid, 7, 1));
        `NORTH_OUTPUT(hold,                NONE);
        `NORTH_OUTPUT(update_valid,        NONE);
        `NORTH_OUTPUT(update_data,         idle_groups(reference_cpl_north.update_valid, 34, 1));
        `NORTH_OUTPUT(cross_valid,         NONE);
        `NORTH_OUTPUT(cross_data,          idle_groups(reference_cpl_north.cross_valid, 41, 1));
        `NORTH_OUTPUT(peer_ready,          NONE);
        `NORTH_OUTPUT(cross_read_valid,    NONE);
        `NORTH_OUTPUT(cross_read_data,     idle_groups(reference_cpl_north.cross_read_valid, 40, 1));
        `NORTH_OUTPUT(peer_read_ready,     NONE);
        `NORTH_OUTPUT(lookup_ready,        NONE);
        `NORTH_OUTPUT(map_answer_valid,    NONE);
        `NORTH_OUTPUT(map_answer_tag,      idle_groups(reference_cpl_north.map_answer_valid, 2, 1));
        `NORTH_OUTPUT(map_answer_data,     idle_groups(reference_cpl_north.map_answer_valid, 16, 1));
        `NORTH_OUTPUT(status_answer_valid, NONE);
        `NORTH_OUTPUT(status_answer_tag,   idle_groups(reference_cpl_north.status_answer_valid, 2, 1));
        `NORTH_OUTPUT(status_answer_data,  idle_groups(reference_cpl_north.status_answer_valid, 31, 1));
        `NORTH_OUTPUT(drop_count,          NONE);
    endtask

    task automatic compare_south(string edge_name);
        `SOUTH_OUTPUT(pop_ready,           NONE);
        `SOUTH_OUTPUT(cred_ret_valid,      NONE);
        `SOUTH_OUTPUT(cred_ret_chan,       idle_groups(reference_cpl_south.cred_ret_valid, 2, 1));
        `SOUTH_OUTPUT(id_free_valid,       NONE);
        `SOUTH_OUTPUT(id_free_id,          idle_groups(reference_cpl_south.id_free_valid, 7, 1));
        `SOUTH_OUTPUT(hold,                NONE);
        `SOUTH_OUTPUT(update_valid,        NONE);
        `SOUTH_OUTPUT(update_data,         idle_groups(reference_cpl_south.update_valid, 34, 1));
        `SOUTH_OUTPUT(cross_valid,         NONE);
        `SOUTH_OUTPUT(cross_data,          idle_groups(reference_cpl_south.cross_valid, 41, 1));
        `SOUTH_OUTPUT(peer_ready,          NONE);
        `SOUTH_OUTPUT(cross_read_valid,    NONE);
        `SOUTH_OUTPUT(cross_read_data,     idle_groups(reference_cpl_south.cross_read_valid, 40, 1));
        `SOUTH_OUTPUT(peer_read_ready,     NONE);
        `SOUTH_OUTPUT(lookup_ready,        NONE);
        `SOUTH_OUTPUT(map_answer_valid,    NONE);
        `SOUTH_OUTPUT(map_answer_tag,      idle_groups(reference_cpl_south.map_answer_valid, 2, 1));
        `SOUTH_OUTPUT(map_answer_data,     idle_groups(reference_cpl_south.map_answer_valid, 16, 1));
        `SOUTH_OUTPUT(status_answer_valid, NONE);
        `SOUTH_OUTPUT(status_answer_tag,   idle_groups(reference_cpl_south.status_answer_valid, 2, 1));
        `SOUTH_OUTPUT(status_answer_data,  idle_groups(reference_cpl_south.status_answer_valid, 31, 1));
        `SOUTH_OUTPUT(drop_count,          NONE);
    endtask

    // The sweep address is read only while the sweep runs.
    task automatic compare_parent(string edge_name);
        `PARENT_OUTPUT(update_ready, NONE);
        `PARENT_OUTPUT(parent_valid, NONE);
        `PARENT_OUTPUT(parent_data,  idle_groups(reference_parent_counter.parent_valid, 34, 2));
        `PARENT_OUTPUT(sweep_busy,   NONE);
        `PARENT_OUTPUT(sweep_addr,   idle_groups(reference_parent_counter.sweep_busy, 8, 1));
    endtask

    // Both completion units take the one lookup entry and tag, each under
    // its own valid bit. The completion port is read outside the block,
    // where no reader can be checked, so its data stays strict.
    task automatic compare_egress(string edge_name);
        `EGRESS_OUTPUT(parent_stop,        NONE);
        `EGRESS_OUTPUT(query_ready,        NONE);
        `EGRESS_OUTPUT(lookup_valid,       NONE);
        `EGRESS_OUTPUT(lookup_entry,       idle_groups(reference_cpl_egress.lookup_valid[0] |
                                                       reference_cpl_egress.lookup_valid[1], 9, 1));
        `EGRESS_OUTPUT(lookup_tag,         idle_groups(reference_cpl_egress.lookup_valid[0] |
                                                       reference_cpl_egress.lookup_valid[1], 2, 1));
        `EGRESS_OUTPUT(err_ready,          NONE);
        `EGRESS_OUTPUT(fill_latency_clear, NONE);
        `EGRESS_OUTPUT(cpl_valid,          NONE);
        `EGRESS_OUTPUT(cpl_data,           NONE);
    endtask

    task automatic compare_all(string edge_name);
        if (comparing[WINDOW]) begin
            compare_window(edge_name);
        end
        if (comparing[SLOT]) begin
            compare_slot(edge_name);
        end
        if (comparing[DISPATCH]) begin
            compare_dispatch(edge_name);
        end
        if (comparing[NORTH]) begin
            compare_north(edge_name);
        end
        if (comparing[SOUTH]) begin
            compare_south(edge_name);
        end
        if (comparing[PARENT]) begin
            compare_parent(edge_name);
        end
        if (comparing[EGRESS]) begin
            compare_egress(edge_name);
        end
    endtask

    // ======================================================================
    // Edges
    // ======================================================================

    // A unit is compared from the first edge after its reset input has
    // been low and is high again, and on every edge after that.
    task automatic track_reset(int unit, logic reset_n);
        if (reset_n === 1'b0) begin
            reset_seen[unit] = 1'b1;
        end else if (reset_n === 1'b1 && reset_seen[unit]) begin
            comparing[unit] = 1'b1;
        end
    endtask

    // Every register of the block is written with a nonblocking assignment,
    // so at the rising edge the outputs still hold what the edge takes in.
    // The falling edge also sees the macros' read data and the inputs that
    // change within the cycle.
    always @(posedge core_clk) begin
        track_reset(WINDOW,   `DESIGN.u_window_engine.rst_n);
        track_reset(SLOT,     `DESIGN.u_slot_store.rst_n);
        track_reset(DISPATCH, `DESIGN.u_dispatcher.rst_n);
        track_reset(NORTH,    `DESIGN.u_cpl_north.core_rst_sync_n);
        track_reset(SOUTH,    `DESIGN.u_cpl_south.core_rst_sync_n);
        track_reset(PARENT,   `DESIGN.u_parent_counter.core_rst_sync_n);
        track_reset(EGRESS,   `DESIGN.u_cpl_egress.core_rst_sync_n);
        foreach (comparing[u]) begin
            if (comparing[u]) begin
                edges[u]++;
            end
        end
        compare_all("rising");
    end

    always @(negedge core_clk) begin
        compare_all("falling");
    end

    // ======================================================================
    // Verdict
    // ======================================================================

    final begin
        int passed;
        int failed;
        passed = 0;
        failed = 0;
        $display("NOTE  gate shadow %s: payload rule %s, bench ended with %0d errors", run_name,
                 payload_rule, mps_bench_pkg::failures);
        if (payload_rule != "expiry" && payload_rule != "qualified" && payload_rule != "strict") begin
            $display("FAIL %s.payload_rule: %s is not expiry, qualified or strict", run_name, payload_rule);
            failed++;
        end
        foreach (signal_unknown[name]) begin
            $display("NOTE  gate shadow %s: %s has an unknown reference bit at %0d samples", run_name, name,
                     signal_unknown[name]);
        end
        foreach (signal_idle_only[name]) begin
            $display("NOTE  gate shadow %s: %s differs only in payload whose valid is 0 at %0d samples", run_name,
                     name, signal_idle_only[name]);
        end
        foreach (signal_mismatches[name]) begin
            $display("NOTE  gate shadow %s: %s differs at %0d samples", run_name, name, signal_mismatches[name]);
        end
        for (int u = 0; u < UNITS; u++) begin
            string detail;
            detail = $sformatf("%0d rising edges after reset, %0d mismatching samples, %0d samples %s payload whose valid is 0, %0d samples with an unknown reference bit",
                               edges[u], mismatches[u], idle_only[u],
                               (qualified_payload || (expiry_payload && (u == WINDOW || u == DISPATCH))) ?
                               "left out as" : "of them in",
                               unknown[u]);
            if (edges[u] == 0) begin
                $display("FAIL %s.%s: no edge compared, the unit's reset was never released", run_name, unit_name[u]);
                failed++;
            end else if (mismatches[u] != 0) begin
                $display("FAIL %s.%s: %s", run_name, unit_name[u], detail);
                failed++;
            end else begin
                $display("PASS %s.%s: %s", run_name, unit_name[u], detail);
                passed++;
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
    end

endmodule

bind smolyan_mps_tb gate_shadow u_gate_shadow ();

// ==========================================================================
// smolyan_mps.v : multi-plane and cache-operation command splitter
// ==========================================================================

// A channel queue refills over about six channel cycles through both
// crossings, so six entries let a channel with batches waiting send a
// descriptor on every channel cycle while its credits last.
module smolyan_mps #(
    parameter QUEUE_DEPTH = 6
) (
    input  wire         core_clk,
    input  wire         chan_clk,
    input  wire         core_rst_n,
    input  wire         chan_rst_n,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [127:0] cmd_data,

    output wire         cpl_valid,
    input  wire         cpl_ready,
    output wire [63:0]  cpl_data,

    output wire         ch0_sub_valid,
    input  wire         ch0_sub_ready,
    output wire [127:0] ch0_sub_data,
    input  wire         ch0_done_valid,
    output wire         ch0_done_ready,
    input  wire [39:0]  ch0_done_data,

    output wire         ch1_sub_valid,
    input  wire         ch1_sub_ready,
    output wire [127:0] ch1_sub_data,
    input  wire         ch1_done_valid,
    output wire         ch1_done_ready,
    input  wire [39:0]  ch1_done_data,

    output wire         ch2_sub_valid,
    input  wire         ch2_sub_ready,
    output wire [127:0] ch2_sub_data,
    input  wire         ch2_done_valid,
    output wire         ch2_done_ready,
    input  wire [39:0]  ch2_done_data,

    output wire         ch3_sub_valid,
    input  wire         ch3_sub_ready,
    output wire [127:0] ch3_sub_data,
    input  wire         ch3_done_valid,
    output wire         ch3_done_ready,
    input  wire [39:0]  ch3_done_data,

    output wire         ch4_sub_valid,
    input  wire         ch4_sub_ready,
    output wire [127:0] ch4_sub_data,
    input  wire         ch4_done_valid,
    output wire         ch4_done_ready,
    input  wire [39:0]  ch4_done_data,

    output wire         ch5_sub_valid,
    input  wire         ch5_sub_ready,
    output wire [127:0] ch5_sub_data,
    input  wire         ch5_done_valid,
    output wire         ch5_done_ready,
    input  wire [39:0]  ch5_done_data,

    output wire         ch6_sub_valid,
    input  wire         ch6_sub_ready,
    output wire [127:0] ch6_sub_data,
    input  wire         ch6_done_valid,
    output wire         ch6_done_ready,
    input  wire [39:0]  ch6_done_data,

    output wire         ch7_sub_valid,
    input  wire         ch7_sub_ready,
    output wire [127:0] ch7_sub_data,
    input  wire         ch7_done_valid,
    output wire         ch7_done_ready,
    input  wire [39:0]  ch7_done_data,

    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Reset synchronizers
    wire core_rst_sync_n;
    wire chan_rst_sync_n;
    wire chan_rst_core_n;
    wire core_rst_chan_n;
    wire fifo_rst_core_n;
    wire fifo_rst_chan_n;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (core_rst_sync_n)
    );

    reset_sync u_chan_reset (
        .clk       (chan_clk),
        .rst_n_in  (chan_rst_n),
        .rst_n_out (chan_rst_sync_n)
    );

    reset_sync u_chan_core_reset (
        .clk       (core_clk),
        .rst_n_in  (chan_rst_n),
        .rst_n_out (chan_rst_core_n)
    );

    reset_sync u_core_chan_reset (
        .clk       (chan_clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (core_rst_chan_n)
    );

    // FIFO resets
    // Each domain's FIFO reset is its own reset AND the other one, both
    // synchronized in that domain. A reset alone then releases the FIFO
    // reset on the same edge as the domain's own reset, so no unit takes
    // it for a reset of the other domain.
    assign fifo_rst_core_n = core_rst_sync_n & chan_rst_core_n;
    assign fifo_rst_chan_n = chan_rst_sync_n & core_rst_chan_n;

    // Channel ports as vectors
    wire [7:0]     sub_valid;
    wire [7:0]     sub_ready;
    wire [1023:0]  sub_data;
    wire [7:0]     done_valid;
    wire [7:0]     done_ready;
    wire [319:0]   done_data;

    assign ch0_sub_valid  = sub_valid[0];
    assign ch0_sub_data   = sub_data[127:0];
    assign sub_ready[0]   = ch0_sub_ready;
    assign done_valid[0]  = ch0_done_valid;
    assign done_data[39:0] = ch0_done_data;
    assign ch0_done_ready = done_ready[0];

    assign ch1_sub_valid  = sub_valid[1];
    assign ch1_sub_data   = sub_data[255:128];
    assign sub_ready[1]   = ch1_sub_ready;
    assign done_valid[1]  = ch1_done_valid;
    assign done_data[79:40] = ch1_done_data;
    assign ch1_done_ready = done_ready[1];

    assign ch2_sub_valid  = sub_valid[2];
    assign ch2_sub_data   = sub_data[383:256];
    assign sub_ready[2]   = ch2_sub_ready;
    assign done_valid[2]  = ch2_done_valid;
    assign done_data[119:80] = ch2_done_data;
    assign ch2_done_ready = done_ready[2];

    assign ch3_sub_valid  = sub_valid[3];
    assign ch3_sub_data   = sub_data[511:384];
    assign sub_ready[3]   = ch3_sub_ready;
    assign done_valid[3]  = ch3_done_valid;
    assign done_data[159:120] = ch3_done_data;
    assign ch3_done_ready = done_ready[3];

    assign ch4_sub_valid  = sub_valid[4];
    assign ch4_sub_data   = sub_data[639:512];
    assign sub_ready[4]   = ch4_sub_ready;
    assign done_valid[4]  = ch4_done_valid;
    assign done_data[199:160] = ch4_done_data;
    assign ch4_done_ready = done_ready[4];

    assign ch5_sub_valid  = sub_valid[5];
    assign ch5_sub_data   = sub_data[767:640];
    assign sub_ready[5]   = ch5_sub_ready;
    assign done_valid[5]  = ch5_done_valid;
    assign done_data[239:200] = ch5_done_data;
    assign ch5_done_ready = done_ready[5];

    assign ch6_sub_valid  = sub_valid[6];
    assign ch6_sub_data   = sub_data[895:768];
    assign sub_ready[6]   = ch6_sub_ready;
    assign done_valid[6]  = ch6_done_valid;
    assign done_data[279:240] = ch6_done_data;
    assign ch6_done_ready = done_ready[6];

    assign ch7_sub_valid  = sub_valid[7];
    assign ch7_sub_data   = sub_data[1023:896];
    assign sub_ready[7]   = ch7_sub_ready;
    assign done_valid[7]  = ch7_done_valid;
    assign done_data[319:280] = ch7_done_data;
    assign ch7_done_ready = done_ready[7];

    // Front-to-back signals
    wire           sweep_busy;
    wire [7:0]     sweep_addr;
    wire           query_valid;
    wire           query_ready;
    wire [11:0]    query_data;
    wire           err_valid;
    wire           err_ready;
    wire [26:0]    err_data;
    wire [7:0]     q_wr_valid;
    wire [7:0]     q_wr_two;
    wire [1023:0]  q_wr_data0;
    wire [1023:0]  q_wr_data1;
    wire [23:0]    q_room;
    wire [7:0]     q_ready;
    wire [1:0]     alloc_valid;
    wire [13:0]    alloc_id;
    wire [5:0]     alloc_size;
    wire [3:0]     alloc_chan;
    wire [1:0]     map_wr_valid;
    wire [13:0]    map_wr_id;
    wire [1:0]     map_wr_pair;
    wire [63:0]    map_wr_data;
    wire [1:0]     cred_ret_valid;
    wire [3:0]     cred_ret_chan;
    wire [1:0]     id_free_valid;
    wire [13:0]    id_free_id;
    wire [1:0]     hold;
    wire [7:0]     fill_latency_worst;
    wire           fill_latency_clear;

    // Front-end signals
    wire [8:0]     fill_time;
    wire           op_valid;
    wire [127:0]   op_data;
    wire [31:0]    window_lengths;
    wire [127:0]   plane_last_slot;
    wire [39:0]    credit_limits;
    wire           config_write;
    wire           drain_busy;
    wire           dec_valid;
    wire           dec_config;
    wire [127:0]   dec_data;
    wire [63:0]    dec_die_select;
    wire [7:0]     dec_group_select;
    wire [7:0]     dec_member_select;
    wire [3:0]     dec_plane_select;
    wire [9:0]     dec_page_previous;
    wire           dec_page_nonzero;
    wire           dec_batchable;
    wire           dec_cache;
    wire           chain_enable;
    wire           dec_close_alone;
    wire           dec_window_zero;
    wire [7:0]     dec_window_load;
    wire [1:0]     dec_plane_last;
    wire [3:0]     queue_free;
    wire           sw_valid;
    wire [5:0]     sw_die;
    wire [1:0]     sw_slot;
    wire [3:0]     sw_generation;
    wire [127:0]   sw_data;
    wire           close_old_valid;
    wire           close_new_valid;
    wire [2:0]     close_channel;
    wire [8:0]     close_old_entry;
    wire [18:0]    close_new_entry;
    wire [31:0]    expire_valid;
    wire [287:0]   expire_entry;
    wire           read_valid;
    wire           read_pair;
    wire           read_last;
    wire [5:0]     read_die;
    wire [3:0]     read_generation;
    wire [127:0]   read_data_even;
    wire [127:0]   read_data_odd;

    // Command ingress
    cmd_ingress u_cmd_ingress (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .scan_en      (scan_en),
        .cmd_valid    (cmd_valid),
        .cmd_ready    (cmd_ready),
        .cmd_data     (cmd_data),
        .sweep_busy   (sweep_busy),
        .queue_free   (queue_free),
        .dec_valid    (dec_valid),
        .dec_config   (dec_config),
        .drain_busy   (drain_busy),
        .op_valid     (op_valid),
        .op_data      (op_data),
        .query_valid  (query_valid),
        .query_ready  (query_ready),
        .query_data   (query_data),
        .err_valid    (err_valid),
        .err_ready    (err_ready),
        .err_data     (err_data)
    );

    // Configuration registers
    config_regs u_config_regs (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .write_valid     (config_write),
        .write_select    (dec_data[125:123]),
        .write_index     (dec_data[122:117]),
        .write_value     (dec_data[7:0]),
        .window_lengths  (window_lengths),
        .plane_last_slot (plane_last_slot),
        .credit_limits   (credit_limits),
        .chain_enable    (chain_enable)
    );

    // Die decoder
    die_decoder u_die_decoder (
        .clk               (core_clk),
        .rst_n             (core_rst_sync_n),
        .scan_en           (scan_en),
        .op_valid          (op_valid),
        .op_data           (op_data),
        .window_lengths    (window_lengths),
        .plane_last_slot   (plane_last_slot),
        .dec_valid         (dec_valid),
        .dec_config        (dec_config),
        .dec_data          (dec_data),
        .dec_die_select    (dec_die_select),
        .dec_group_select  (dec_group_select),
        .dec_member_select (dec_member_select),
        .dec_plane_select  (dec_plane_select),
        .dec_page_previous (dec_page_previous),
        .dec_page_nonzero  (dec_page_nonzero),
        .dec_batchable     (dec_batchable),
        .dec_cache         (dec_cache),
        .dec_close_alone   (dec_close_alone),
        .dec_window_zero   (dec_window_zero),
        .dec_window_load   (dec_window_load),
        .dec_plane_last    (dec_plane_last)
    );

    // Window engine
    window_engine u_window_engine (
        .clk               (core_clk),
        .rst_n             (core_rst_sync_n),
        .scan_en           (scan_en),
        .dec_valid         (dec_valid),
        .dec_config        (dec_config),
        .dec_data          (dec_data),
        .dec_die_select    (dec_die_select),
        .dec_group_select  (dec_group_select),
        .dec_member_select (dec_member_select),
        .dec_plane_select  (dec_plane_select),
        .dec_page_previous (dec_page_previous),
        .dec_page_nonzero  (dec_page_nonzero),
        .dec_batchable     (dec_batchable),
        .dec_cache         (dec_cache),
        .dec_close_alone   (dec_close_alone),
        .dec_window_zero   (dec_window_zero),
        .dec_window_load   (dec_window_load),
        .dec_plane_last    (dec_plane_last),
        .chain_enable      (chain_enable),
        .fill_time         (fill_time),
        .config_write      (config_write),
        .drain_busy        (drain_busy),
        .sw_valid          (sw_valid),
        .sw_die            (sw_die),
        .sw_slot           (sw_slot),
        .sw_generation     (sw_generation),
        .sw_data           (sw_data),
        .close_old_valid   (close_old_valid),
        .close_new_valid   (close_new_valid),
        .close_channel     (close_channel),
        .close_old_entry   (close_old_entry),
        .close_new_entry   (close_new_entry),
        .expire_valid      (expire_valid),
        .expire_entry      (expire_entry)
    );

    // Slot store
    slot_store u_slot_store (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .sw_valid        (sw_valid),
        .sw_die          (sw_die),
        .sw_slot         (sw_slot),
        .sw_generation   (sw_generation),
        .sw_data         (sw_data),
        .queue_free      (queue_free),
        .read_valid      (read_valid),
        .read_die        (read_die),
        .read_generation (read_generation),
        .read_pair       (read_pair),
        .read_last       (read_last),
        .read_data_even  (read_data_even),
        .read_data_odd   (read_data_odd)
    );

    // Dispatcher
    dispatcher u_dispatcher (
        .clk                (core_clk),
        .rst_n              (core_rst_sync_n),
        .scan_en            (scan_en),
        .close_old_valid    (close_old_valid),
        .close_new_valid    (close_new_valid),
        .close_channel      (close_channel),
        .close_old_entry    (close_old_entry),
        .close_new_entry    (close_new_entry),
        .expire_valid       (expire_valid),
        .expire_entry       (expire_entry),
        .credit_limits      (credit_limits),
        .fill_time          (fill_time),
        .read_valid         (read_valid),
        .read_die           (read_die),
        .read_generation    (read_generation),
        .read_pair          (read_pair),
        .read_last          (read_last),
        .read_data_even     (read_data_even),
        .read_data_odd      (read_data_odd),
        .q_wr_valid         (q_wr_valid),
        .q_wr_two           (q_wr_two),
        .q_wr_data0         (q_wr_data0),
        .q_wr_data1         (q_wr_data1),
        .q_room             (q_room),
        .q_ready            (q_ready),
        .alloc_valid        (alloc_valid),
        .alloc_id           (alloc_id),
        .alloc_size         (alloc_size),
        .alloc_chan         (alloc_chan),
        .map_wr_valid       (map_wr_valid),
        .map_wr_id          (map_wr_id),
        .map_wr_pair        (map_wr_pair),
        .map_wr_data        (map_wr_data),
        .cred_ret_valid     (cred_ret_valid),
        .cred_ret_chan      (cred_ret_chan),
        .id_free_valid      (id_free_valid),
        .id_free_id         (id_free_id),
        .hold               (hold),
        .fill_latency_worst (fill_latency_worst),
        .fill_latency_clear (fill_latency_clear)
    );

    // Channel queues and completion FIFOs
    wire [7:0]     drop_stale;
    wire [7:0]     done_taken;
    wire [7:0]     pop_valid;
    wire [7:0]     pop_ready;
    wire [319:0]   pop_data;

    genvar channel;

    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : g_channel
            chan_queue #(
                .QUEUE_DEPTH (QUEUE_DEPTH),
                .CHANNEL     (channel)
            ) u_chan_queue (
                .core_clk        (core_clk),
                .chan_clk        (chan_clk),
                .scan_en         (scan_en),
                .fifo_rst_core_n (fifo_rst_core_n),
                .fifo_rst_chan_n (fifo_rst_chan_n),
                .chan_rst_sync_n (chan_rst_sync_n),
                .sweep_busy      (sweep_busy),
                .q_wr_valid      (q_wr_valid[channel]),
                .q_wr_two        (q_wr_two[channel]),
                .q_wr_data0      (q_wr_data0[channel*128 +: 128]),
                .q_wr_data1      (q_wr_data1[channel*128 +: 128]),
                .q_room          (q_room[channel*3 +: 3]),
                .q_ready         (q_ready[channel]),
                .sub_valid       (sub_valid[channel]),
                .sub_ready       (sub_ready[channel]),
                .sub_data        (sub_data[channel*128 +: 128]),
                .done_taken      (done_taken[channel]),
                .drop_stale      (drop_stale[channel])
            );

            done_fifo u_done_fifo (
                .core_clk        (core_clk),
                .chan_clk        (chan_clk),
                .scan_en         (scan_en),
                .fifo_rst_core_n (fifo_rst_core_n),
                .fifo_rst_chan_n (fifo_rst_chan_n),
                .chan_rst_sync_n (chan_rst_sync_n),
                .sweep_busy      (sweep_busy),
                .done_valid      (done_valid[channel]),
                .done_ready      (done_ready[channel]),
                .done_data       (done_data[channel*40 +: 40]),
                .drop_stale      (drop_stale[channel]),
                .done_taken      (done_taken[channel]),
                .pop_valid       (pop_valid[channel]),
                .pop_ready       (pop_ready[channel]),
                .pop_data        (pop_data[channel*40 +: 40])
            );
        end
    endgenerate

    // Completion units
    wire [1:0]     update_valid;
    wire [1:0]     update_ready;
    wire [67:0]    update_data;
    wire [1:0]     parent_valid;
    wire [1:0]     parent_stop;
    wire [67:0]    parent_data;
    wire           north_cross_valid;
    wire           north_cross_ready;
    wire [40:0]    north_cross_data;
    wire           south_cross_valid;
    wire           south_cross_ready;
    wire [40:0]    south_cross_data;
    wire           north_cross_read_valid;
    wire           north_cross_read_ready;
    wire [39:0]    north_cross_read_data;
    wire           south_cross_read_valid;
    wire           south_cross_read_ready;
    wire [39:0]    south_cross_read_data;
    wire [1:0]     lookup_valid;
    wire [1:0]     lookup_ready;
    wire [8:0]     lookup_entry;
    wire [1:0]     lookup_tag;
    wire [1:0]     map_answer_valid;
    wire [3:0]     map_answer_tag;
    wire [31:0]    map_answer_data;
    wire [1:0]     status_answer_valid;
    wire [3:0]     status_answer_tag;
    wire [61:0]    status_answer_data;
    wire [15:0]    drop_count_north;
    wire [15:0]    drop_count_south;

    cpl_unit #(
        .HALF (0)
    ) u_cpl_north (
        .core_clk            (core_clk),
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
        .core_clk            (core_clk),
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

    // Parent counters
    parent_counter u_parent_counter (
        .core_clk        (core_clk),
        .scan_en         (scan_en),
        .core_rst_sync_n (core_rst_sync_n),
        .update_valid    (update_valid),
        .update_ready    (update_ready),
        .update_data     (update_data),
        .parent_valid    (parent_valid),
        .parent_data     (parent_data),
        .parent_stop     (parent_stop),
        .sweep_busy      (sweep_busy),
        .sweep_addr      (sweep_addr)
    );

    // Completion egress
    cpl_egress u_cpl_egress (
        .core_clk            (core_clk),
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

    // Scan outputs, stitched after placement
    assign scan_out = 16'b0;

endmodule

// ==========================================================================
// table_sweep_harness.v : completion unit beside the clear sweep
// ==========================================================================

module table_sweep_harness #(
    parameter HALF         = 1,
    parameter FRONT_END_OK = 1
) (
    input  wire         core_clk,
    input  wire         scan_en,
    input  wire         core_rst_n,
    input  wire         chan_rst_n,

    input  wire [3:0]   pop_valid,
    output wire [3:0]   pop_ready,
    input  wire [159:0] pop_data,

    input  wire         alloc_valid,
    input  wire [6:0]   alloc_id,
    input  wire [2:0]   alloc_size,
    input  wire [1:0]   alloc_chan,
    input  wire         map_wr_valid,
    input  wire [6:0]   map_wr_id,
    input  wire         map_wr_pair,
    input  wire [31:0]  map_wr_data,
    output wire         cred_ret_valid,
    output wire [1:0]   cred_ret_chan,
    output wire         id_free_valid,
    output wire [6:0]   id_free_id,
    output wire         hold,

    output wire         update_valid,
    input  wire         update_ready,
    output wire [33:0]  update_data,

    output wire         cross_valid,
    input  wire         cross_ready,
    output wire [40:0]  cross_data,
    input  wire         peer_valid,
    output wire         peer_ready,
    input  wire [40:0]  peer_data,
    output wire         cross_read_valid,
    input  wire         cross_read_ready,
    output wire [39:0]  cross_read_data,
    input  wire         peer_read_valid,
    output wire         peer_read_ready,
    input  wire [39:0]  peer_read_data,

    input  wire         lookup_valid,
    output wire         lookup_ready,
    input  wire [8:0]   lookup_entry,
    input  wire [1:0]   lookup_tag,
    output wire         map_answer_valid,
    output wire [1:0]   map_answer_tag,
    output wire [15:0]  map_answer_data,
    output wire         status_answer_valid,
    output wire [1:0]   status_answer_tag,
    output wire [30:0]  status_answer_data,

    output wire [15:0]  drop_count,
    output wire         sweep_busy,
    output wire [7:0]   sweep_addr
);

    // ======================================================================
    // Resets as the block makes them
    // ======================================================================

    wire core_rst_sync_n;
    wire fifo_rst_core_n;

    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (core_rst_sync_n)
    );

    reset_sync u_fifo_reset_core_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n & chan_rst_n),
        .rst_n_out (fifo_rst_core_n)
    );

    // ======================================================================
    // Clear sweep
    // ======================================================================

    // Only the counter unit's sweep is used here, and its counter banks
    // see no update.
    parent_counter u_parent_counter (
        .core_clk        (core_clk),
        .scan_en         (scan_en),
        .core_rst_sync_n (core_rst_sync_n),
        .update_valid    (2'b00),
        .update_ready    (),
        .update_data     (68'd0),
        .parent_valid    (),
        .parent_data     (),
        .parent_stop     (2'b00),
        .sweep_busy      (sweep_busy),
        .sweep_addr      (sweep_addr)
    );

    // ======================================================================
    // Front end
    // ======================================================================

    // The core reset empties the window engine, slot store and ready
    // lists, and the command port stays not ready until the sweep ends,
    // so the dispatcher starts no batch while the sweep runs. Every other
    // input of the unit is left free.
    wire batch_start = FRONT_END_OK ? (alloc_valid && !sweep_busy) : alloc_valid;

    // ======================================================================
    // Unit under proof
    // ======================================================================

    cpl_unit #(
        .HALF (HALF)
    ) u_unit (
        .core_clk            (core_clk),
        .scan_en             (scan_en),
        .core_rst_sync_n     (core_rst_sync_n),
        .fifo_rst_core_n     (fifo_rst_core_n),
        .sweep_busy          (sweep_busy),
        .sweep_addr          (sweep_addr),
        .pop_valid           (pop_valid),
        .pop_ready           (pop_ready),
        .pop_data            (pop_data),
        .alloc_valid         (batch_start),
        .alloc_id            (alloc_id),
        .alloc_size          (alloc_size),
        .alloc_chan          (alloc_chan),
        .map_wr_valid        (map_wr_valid),
        .map_wr_id           (map_wr_id),
        .map_wr_pair         (map_wr_pair),
        .map_wr_data         (map_wr_data),
        .cred_ret_valid      (cred_ret_valid),
        .cred_ret_chan       (cred_ret_chan),
        .id_free_valid       (id_free_valid),
        .id_free_id          (id_free_id),
        .hold                (hold),
        .update_valid        (update_valid),
        .update_ready        (update_ready),
        .update_data         (update_data),
        .cross_valid         (cross_valid),
        .cross_ready         (cross_ready),
        .cross_data          (cross_data),
        .peer_valid          (peer_valid),
        .peer_ready          (peer_ready),
        .peer_data           (peer_data),
        .cross_read_valid    (cross_read_valid),
        .cross_read_ready    (cross_read_ready),
        .cross_read_data     (cross_read_data),
        .peer_read_valid     (peer_read_valid),
        .peer_read_ready     (peer_read_ready),
        .peer_read_data      (peer_read_data),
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
        .drop_count          (drop_count)
    );

endmodule

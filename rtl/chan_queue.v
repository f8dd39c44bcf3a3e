// ==========================================================================
// chan_queue.v : dual-clock sub-op queue with stale drain
// ==========================================================================

module chan_queue #(
    parameter QUEUE_DEPTH = 4,
    parameter CHANNEL     = 0
) (
    input  wire         core_clk,
    input  wire         chan_clk,
    input  wire         scan_en,
    input  wire         fifo_rst_core_n,
    input  wire         fifo_rst_chan_n,
    input  wire         chan_rst_sync_n,
    input  wire         sweep_busy,

    input  wire         q_wr_valid,
    input  wire         q_wr_two,
    input  wire [127:0] q_wr_data0,
    input  wire [127:0] q_wr_data1,
    output wire [2:0]   q_room,
    output wire         q_ready,

    output wire         sub_valid,
    input  wire         sub_ready,
    output wire [127:0] sub_data,

    input  wire         done_taken,
    output wire         drop_stale
);

    // Pointer sizes
    // Positions run through 2 x QUEUE_DEPTH codes of a reflected Gray
    // sequence, started at OFFSET so that the last code and the first
    // differ in the top bit only.
    localparam INDEX_BITS   = (QUEUE_DEPTH > 4) ? 3 : (QUEUE_DEPTH > 2) ? 2 : 1;
    localparam POINTER_BITS = INDEX_BITS + 1;
    localparam OFFSET       = (1 << INDEX_BITS) - QUEUE_DEPTH;
    localparam LAP          = 2 * QUEUE_DEPTH;

    localparam integer            LAST_VALUE     = OFFSET + LAP - 1;
    localparam integer            INDEX_VALUE    = QUEUE_DEPTH - 1;
    localparam [POINTER_BITS-1:0] FIRST_POSITION = OFFSET[POINTER_BITS-1:0];
    localparam [POINTER_BITS-1:0] LAST_POSITION  = LAST_VALUE[POINTER_BITS-1:0];
    localparam [INDEX_BITS-1:0]   LAST_INDEX     = INDEX_VALUE[INDEX_BITS-1:0];
    localparam [POINTER_BITS:0]   LAP_COUNT      = LAP[POINTER_BITS:0];
    localparam [POINTER_BITS:0]   DEPTH_COUNT    = QUEUE_DEPTH[POINTER_BITS:0];
    localparam [2:0]              CHANNEL_BITS   = CHANNEL;

    function [POINTER_BITS-1:0] next_position;
        input [POINTER_BITS-1:0] position;
        begin
            if (position == LAST_POSITION) begin
                next_position = FIRST_POSITION;
            end else begin
                next_position = position + 1'b1;
            end
        end
    endfunction

    function [INDEX_BITS-1:0] next_index;
        input [INDEX_BITS-1:0] index;
        begin
            if (index == LAST_INDEX) begin
                next_index = {INDEX_BITS{1'b0}};
            end else begin
                next_index = index + 1'b1;
            end
        end
    endfunction

    function [POINTER_BITS-1:0] to_gray;
        input [POINTER_BITS-1:0] position;
        begin
            to_gray = position ^ (position >> 1);
        end
    endfunction

    function [POINTER_BITS-1:0] from_gray;
        input [POINTER_BITS-1:0] gray;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < POINTER_BITS; bit_index = bit_index + 1) begin
                from_gray[bit_index] = ^(gray >> bit_index);
            end
        end
    endfunction

    // Pointers and port state of both sides
    reg  [INDEX_BITS-1:0]   write_index;
    reg  [POINTER_BITS-1:0] write_position;
    reg  [POINTER_BITS-1:0] publish_position;
    reg  [POINTER_BITS-1:0] publish_gray;
    reg                     core_open;
    reg                     chan_open;
    wire [POINTER_BITS-1:0] read_gray_core;
    wire                    chan_open_core;
    reg  [INDEX_BITS-1:0]   read_index;
    reg  [POINTER_BITS-1:0] read_position;
    reg  [POINTER_BITS-1:0] read_gray;
    wire [POINTER_BITS-1:0] publish_gray_chan;
    wire                    core_open_chan;

    // ======================================================================
    // Core side
    // ======================================================================

    wire [INDEX_BITS-1:0]   second_index        = next_index(write_index);
    wire [POINTER_BITS-1:0] position_plus_one   = next_position(write_position);
    wire [POINTER_BITS-1:0] position_plus_two   = next_position(position_plus_one);
    wire [POINTER_BITS-1:0] write_position_next = !q_wr_valid ? write_position    :
                                                  q_wr_two    ? position_plus_two :
                                                                position_plus_one;
    wire [INDEX_BITS-1:0]   write_index_next    = !q_wr_valid ? write_index              :
                                                  q_wr_two    ? next_index(second_index) :
                                                                second_index;

    // Crossing pointer follows the write position one step per cycle
    wire                    publish_step          = q_wr_valid || (publish_position != write_position);
    wire [POINTER_BITS-1:0] publish_position_next = publish_step ? next_position(publish_position) :
                                                                   publish_position;
    wire [POINTER_BITS-1:0] publish_gray_next     = to_gray(publish_position_next);
    wire [POINTER_BITS-1:0] publish_change        = publish_gray ^ publish_gray_next;

    // The Gray pointer and its position move together under this gate, so
    // the crossing sees a held value, never a new one.
    wire core_pointer_clk;

    clock_gate u_core_pointer_gate (
        .clk         (core_clk),
        .enable      (!fifo_rst_core_n || publish_step),
        .test_enable (scan_en),
        .gated_clk   (core_pointer_clk)
    );

    always @(posedge core_pointer_clk) begin
        if (!fifo_rst_core_n) begin
            write_index      <= {INDEX_BITS{1'b0}};
            write_position   <= FIRST_POSITION;
            publish_position <= FIRST_POSITION;
            publish_gray     <= to_gray(FIRST_POSITION);
        end else begin
            write_index      <= write_index_next;
            write_position   <= write_position_next;
            publish_position <= publish_position_next;
            publish_gray     <= publish_gray_next;
        end
    end

    always @(posedge core_clk) begin
        if (fifo_rst_core_n) begin
            assert ((publish_change & (publish_change - 1'b1)) == {POINTER_BITS{1'b0}});
        end
    end

    // Free entries before this cycle's write
    // The room is formed straight from the synchronized read pointer, with
    // no register after it. A register there made the round trip of an
    // entry one cycle longer, and a channel four deep then fell behind its
    // port in a burst. The front end counts the pairs in its lanes itself.
    wire [POINTER_BITS-1:0] read_position_core = from_gray(read_gray_core);
    wire [POINTER_BITS:0]   used_raw           = {1'b0, write_position} - {1'b0, read_position_core};
    wire [POINTER_BITS:0]   used_count         = used_raw[POINTER_BITS] ? used_raw + LAP_COUNT : used_raw;

    assign q_room = QUEUE_DEPTH[2:0] - used_count[2:0];

    always @(posedge core_clk) begin
        if (fifo_rst_core_n) begin
            assert (used_count <= DEPTH_COUNT);
        end
    end

    // Port state toward the channel side
    // The flag is registered before it crosses because the sweep after a
    // core reset must also keep the channel port closed.
    always @(posedge core_clk) begin
        core_open <= fifo_rst_core_n && !sweep_busy;
    end

    assign q_ready = fifo_rst_core_n && chan_open_core;

    // Storage entries
    wire [QUEUE_DEPTH*128-1:0] storage;

    genvar entry;
    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : store
            wire        take_first  = q_wr_valid && (write_index == entry);
            wire        take_second = q_wr_valid && q_wr_two && (second_index == entry);
            wire        entry_clk;
            reg [117:0] word;

            clock_gate u_gate (
                .clk         (core_clk),
                .enable      (take_first || take_second),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            // Each entry sees the lane data only in the cycle it is written,
            // so the data pins of the other entries stay still. A queued
            // sub-op is a page operation of this channel, so its kind
            // [127:126] is 00 and its channel [122:120] is CHANNEL, and
            // bits [81:77] are always 0, since the cancelled flag is set
            // only in the output register. None of them is stored.
            wire [127:0] entry_data = ({128{take_first}}  & q_wr_data0) |
                                      ({128{take_second}} & q_wr_data1);

            always @(posedge entry_clk) begin
                word <= {entry_data[125:123], entry_data[119:82], entry_data[76:0]};
            end

            assign storage[entry*128 +: 128] = {2'b00, word[117:115], CHANNEL_BITS, word[114:77], 5'd0, word[76:0]};
        end
    endgenerate

    sync_2ff #(.WIDTH(POINTER_BITS)) u_read_sync (
        .clk   (core_clk),
        .rst_n (fifo_rst_core_n),
        .d     (read_gray),
        .q     (read_gray_core)
    );

    sync_2ff #(.WIDTH(1)) u_chan_open_sync (
        .clk   (core_clk),
        .rst_n (fifo_rst_core_n),
        .d     (chan_open),
        .q     (chan_open_core)
    );

    // ======================================================================
    // Channel side
    // ======================================================================

    // Port state toward the core side
    // The FIFO reset is the AND of two synchronized resets, so it is
    // registered before it crosses.
    always @(posedge chan_clk) begin
        chan_open <= fifo_rst_chan_n;
    end

    reg                     output_valid;
    reg  [4:0]              outstanding;
    reg                     draining;
    reg  [6:0]              sent_id;
    reg  [1:0]              sent_slot;
    reg  [1:0]              sent_last;

    wire                    queue_empty   = (publish_gray_chan == read_gray);
    wire                    accepted      = sub_valid && sub_ready;
    wire                    output_free   = !output_valid || sub_ready;
    wire                    batch_partial = (sent_slot != sent_last);
    wire                    load_queue    = core_open_chan && !draining && !queue_empty && output_free;
    wire                    load_cancel   = core_open_chan && draining && batch_partial && !output_valid;

    wire [POINTER_BITS-1:0] read_position_next = next_position(read_position);
    wire [POINTER_BITS-1:0] read_gray_next     = to_gray(read_position_next);
    wire [POINTER_BITS-1:0] read_change        = load_queue ? (read_gray ^ read_gray_next) : {POINTER_BITS{1'b0}};

    // Channel side state clock
    // The read pointer, the port flag and the controller counts change only
    // on a load, an accepted or completed sub-op, a drain or a reset.
    wire chan_state_clk;

    clock_gate u_chan_state_gate (
        .clk         (chan_clk),
        .enable      (!fifo_rst_chan_n || !chan_rst_sync_n || load_queue || output_valid ||
                      draining || done_taken),
        .test_enable (scan_en),
        .gated_clk   (chan_state_clk)
    );

    // Read pointer
    always @(posedge chan_state_clk) begin
        if (!fifo_rst_chan_n) begin
            read_index    <= {INDEX_BITS{1'b0}};
            read_position <= FIRST_POSITION;
            read_gray     <= to_gray(FIRST_POSITION);
        end else if (load_queue) begin
            read_index    <= next_index(read_index);
            read_position <= read_position_next;
            read_gray     <= read_gray_next;
        end
    end

    always @(posedge chan_clk) begin
        if (fifo_rst_chan_n) begin
            assert ((read_change & (read_change - 1'b1)) == {POINTER_BITS{1'b0}});
        end
    end

    // Channel output register
    wire [127:0] cancel_word = {35'b0, sent_id, sent_slot + 2'd1, sent_last, 1'b1, 4'b0, 77'b0};
    wire         output_clk;

    clock_gate u_output_gate (
        .clk         (chan_clk),
        .enable      (load_queue || load_cancel),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // The kind [127:126] and bits [80:77] of a sub-op are always 0, and
    // its channel [122:120] is CHANNEL unless it is cancelled, so the
    // register holds the other 119 bits.
    wire [127:0] output_next = load_cancel ? cancel_word : storage[read_index*128 +: 128];
    reg  [118:0] output_word;

    always @(posedge output_clk) begin
        output_word <= {output_next[125:123], output_next[119:81], output_next[76:0]};
    end

    wire       output_cancelled = output_word[77];
    wire [2:0] output_channel   = output_cancelled ? 3'd0 : CHANNEL_BITS;

    assign sub_data = {2'b00, output_word[118:116], output_channel, output_word[115:77], 4'd0, output_word[76:0]};

    always @(posedge chan_state_clk) begin
        if (!fifo_rst_chan_n) begin
            output_valid <= 1'b0;
        end else if (load_queue || load_cancel) begin
            output_valid <= 1'b1;
        end else if (sub_ready) begin
            output_valid <= 1'b0;
        end
    end

    // A channel reset closes the port at once. A core reset clears the
    // output register at the next edge, so that a sub-op taken at that
    // edge is counted here as the controller counts it.
    assign sub_valid = output_valid && chan_rst_sync_n;

    // Last descriptor the controller accepted
    wire tracking_clk;

    clock_gate u_tracking_gate (
        .clk         (chan_clk),
        .enable      (accepted || !chan_rst_sync_n),
        .test_enable (scan_en),
        .gated_clk   (tracking_clk)
    );

    always @(posedge tracking_clk) begin
        if (!chan_rst_sync_n) begin
            sent_id   <= 7'd0;
            sent_slot <= 2'd0;
            sent_last <= 2'd0;
        end else begin
            sent_id   <= sub_data[92:86];
            sent_slot <= sub_data[85:84];
            sent_last <= sub_data[83:82];
        end
    end

    // Sub-ops at the controller
    always @(posedge chan_state_clk) begin
        if (!chan_rst_sync_n) begin
            outstanding <= 5'd0;
        end else if (accepted && !done_taken) begin
            outstanding <= outstanding + 5'd1;
        end else if (!accepted && done_taken && (outstanding != 5'd0)) begin
            outstanding <= outstanding - 5'd1;
        end
    end

    // Stale drain after a core reset
    // Nothing new is sent while draining, so the stale count equals the
    // outstanding count and needs no register of its own.
    always @(posedge chan_state_clk) begin
        if (!chan_rst_sync_n) begin
            draining <= 1'b0;
        end else if (!fifo_rst_chan_n) begin
            draining <= 1'b1;
        end else if ((outstanding == 5'd0) && !batch_partial) begin
            draining <= 1'b0;
        end
    end

    assign drop_stale = draining;

    sync_2ff #(.WIDTH(POINTER_BITS)) u_publish_sync (
        .clk   (chan_clk),
        .rst_n (fifo_rst_chan_n),
        .d     (publish_gray),
        .q     (publish_gray_chan)
    );

    sync_2ff #(.WIDTH(1)) u_core_open_sync (
        .clk   (chan_clk),
        .rst_n (fifo_rst_chan_n),
        .d     (core_open),
        .q     (core_open_chan)
    );

endmodule

// ==========================================================================
// done_fifo.v : dual-clock completion FIFO with stale drop
// ==========================================================================

module done_fifo (
    input  wire        core_clk,
    input  wire        chan_clk,
    input  wire        scan_en,
    input  wire        fifo_rst_core_n,
    input  wire        fifo_rst_chan_n,
    input  wire        chan_rst_sync_n,
    input  wire        sweep_busy,

    input  wire        done_valid,
    output wire        done_ready,
    input  wire [39:0] done_data,
    input  wire        drop_stale,
    output wire        done_taken,

    output wire        pop_valid,
    input  wire        pop_ready,
    output wire [39:0] pop_data
);

    function [2:0] to_gray;
        input [2:0] position;
        begin
            to_gray = position ^ (position >> 1);
        end
    endfunction

    // Pointers and port state of both sides
    reg  [2:0] write_position;
    reg  [2:0] write_gray;
    wire [2:0] read_gray_chan;
    wire       core_open_chan;
    reg  [2:0] read_position;
    reg  [2:0] read_gray;
    reg        core_open;
    wire [2:0] write_gray_core;

    // ======================================================================
    // Channel side
    // ======================================================================

    // Full when the read pointer is one lap behind
    wire       fifo_full  = (write_gray == {~read_gray_chan[2:1], read_gray_chan[0]});
    wire       store      = done_valid && done_ready && !drop_stale;

    wire [2:0] write_position_next = write_position + 3'd1;
    wire [2:0] write_gray_next     = to_gray(write_position_next);
    wire [2:0] write_change        = store ? (write_gray ^ write_gray_next) : 3'b000;

    // A channel reset closes the port at once. A core reset closes it at
    // the next edge, through the open flag, so that a completion taken at
    // that edge is taken by the controller and by this side alike.
    assign done_ready = chan_rst_sync_n && core_open_chan && (drop_stale || !fifo_full);
    assign done_taken = done_valid && done_ready;

    // The Gray pointer and its position move together under one gate. It
    // opens only on a reset or a store, so the pointer needs no hold.
    wire write_pointer_clk;

    clock_gate u_write_pointer_gate (
        .clk         (chan_clk),
        .enable      (!fifo_rst_chan_n || store),
        .test_enable (scan_en),
        .gated_clk   (write_pointer_clk)
    );

    always @(posedge write_pointer_clk) begin
        if (!fifo_rst_chan_n) begin
            write_position <= 3'd0;
            write_gray     <= 3'd0;
        end else begin
            write_position <= write_position_next;
            write_gray     <= write_gray_next;
        end
    end

    always @(posedge chan_clk) begin
        if (fifo_rst_chan_n) begin
            assert ((write_change & (write_change - 3'd1)) == 3'b000);
        end
    end

    // Storage entries
    wire [4*40-1:0] storage;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : store_entry
            wire       entry_clk;
            reg [39:0] word;

            clock_gate u_gate (
                .clk         (chan_clk),
                .enable      (store && (write_position[1:0] == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= done_data;
            end

            assign storage[entry*40 +: 40] = word;
        end
    endgenerate

    sync_2ff #(.WIDTH(3)) u_read_sync (
        .clk   (chan_clk),
        .rst_n (fifo_rst_chan_n),
        .d     (read_gray),
        .q     (read_gray_chan)
    );

    sync_2ff #(.WIDTH(1)) u_core_open_sync (
        .clk   (chan_clk),
        .rst_n (fifo_rst_chan_n),
        .d     (core_open),
        .q     (core_open_chan)
    );

    // ======================================================================
    // Core side
    // ======================================================================

    wire       pop = pop_valid && pop_ready;

    assign pop_valid = fifo_rst_core_n && (read_gray != write_gray_core);
    assign pop_data  = storage[read_position[1:0]*40 +: 40];

    // Opened while the FIFO holds an entry, a superset of the pops that
    // keeps the completion unit's ready off the enable
    wire read_pointer_clk;

    clock_gate u_read_pointer_gate (
        .clk         (core_clk),
        .enable      (!fifo_rst_core_n || pop_valid),
        .test_enable (scan_en),
        .gated_clk   (read_pointer_clk)
    );

    always @(posedge read_pointer_clk) begin
        if (!fifo_rst_core_n) begin
            read_position <= 3'd0;
            read_gray     <= 3'd0;
        end else if (pop) begin
            read_position <= read_position + 3'd1;
            read_gray     <= to_gray(read_position + 3'd1);
        end
    end

    // Port state toward the channel side
    always @(posedge core_clk) begin
        core_open <= fifo_rst_core_n && !sweep_busy;
    end

    sync_2ff #(.WIDTH(3)) u_write_sync (
        .clk   (core_clk),
        .rst_n (fifo_rst_core_n),
        .d     (write_gray),
        .q     (write_gray_core)
    );

endmodule

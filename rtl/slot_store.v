// ==========================================================================
// slot_store.v : slot write queue, slot macros and read lanes
// ==========================================================================

module slot_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         sw_valid,
    input  wire [5:0]   sw_die,
    input  wire [1:0]   sw_slot,
    input  wire [3:0]   sw_generation,
    input  wire [127:0] sw_data,
    output reg  [3:0]   queue_free,

    input  wire         read_valid,
    input  wire [5:0]   read_die,
    input  wire [3:0]   read_generation,
    input  wire         read_pair,
    input  wire         read_last,
    output wire [127:0] read_data_even,
    output wire [127:0] read_data_odd
);

    // The command port keeps four entries free for the operations ahead of
    // the queue, and the rest hold writes to dies whose earlier batch still
    // waits for its channel. Thirteen entries, not twelve, keep the port at
    // one command per cycle through a burst of batches on one channel.
    localparam QUEUE_DEPTH = 13;

    integer i;
    genvar  g;
    genvar  e;

    // ----------------------------------------------------------------------
    // Owner generation per die
    // ----------------------------------------------------------------------
    // A die's slot words belong to its oldest batch that is not yet read.
    // Writes of a later generation wait in the queue until that batch's
    // last pair has been read.
    wire [64*4-1:0] owner_flat;
    wire            owner_advance = read_valid & read_last;

    generate
        for (g = 0; g < 8; g = g + 1) begin : owner_group
            wire owner_clock;

            clock_gate u_owner_gate (
                .clk         (clk),
                .enable      (~rst_n | (owner_advance & (read_die[5:3] == g))),
                .test_enable (scan_en),
                .gated_clk   (owner_clock)
            );

            for (e = 0; e < 8; e = e + 1) begin : member
                reg [3:0] owner;

                always @(posedge owner_clock) begin
                    if (!rst_n) begin
                        owner <= 4'd0;
                    end else if (read_die[2:0] == e) begin
                        owner <= owner + 4'd1;
                    end
                end

                assign owner_flat[(g*8 + e)*4 +: 4] = owner;
            end
        end
    endgenerate

    wire [3:0] sw_owner      = owner_flat[sw_die*4 +: 4];
    wire [3:0] sw_owner_next = sw_owner + {3'd0, owner_advance & (read_die == sw_die)};
    wire       sw_writable   = (sw_generation == sw_owner);

    // ----------------------------------------------------------------------
    // Write queue entries
    // ----------------------------------------------------------------------
    // Only page operations reach the queue, so the kind bits [127:126] of an
    // entry's word are 00, and its die bits [122:117] are the entry's die.
    // Neither is held in the word.
    wire [QUEUE_DEPTH-1:0]     entry_valid;
    wire [QUEUE_DEPTH-1:0]     entry_writable;
    wire [QUEUE_DEPTH*6-1:0]   entry_die;
    wire [QUEUE_DEPTH*2-1:0]   entry_slot;
    wire [QUEUE_DEPTH*4-1:0]   entry_generation;
    wire [QUEUE_DEPTH*128-1:0] entry_data;

    reg  [QUEUE_DEPTH-1:0]     hit_even_held;
    reg  [QUEUE_DEPTH-1:0]     hit_odd_held;
    wire [QUEUE_DEPTH-1:0]     consumed = hit_even_held | hit_odd_held;

    // forward match against the pair being read
    wire [QUEUE_DEPTH-1:0] hit;
    wire [QUEUE_DEPTH-1:0] drainable;
    wire [QUEUE_DEPTH-1:0] entry_slot_low;

    generate
        for (e = 0; e < QUEUE_DEPTH; e = e + 1) begin : match
            assign entry_slot_low[e] = entry_slot[e*2];
            assign hit[e] = read_valid & entry_valid[e] & ~consumed[e] &
                            (entry_die[e*6 +: 6] == read_die) &
                            (entry_generation[e*4 +: 4] == read_generation) &
                            (entry_slot[e*2 + 1] == read_pair);
            assign drainable[e] = entry_valid[e] & entry_writable[e] & ~consumed[e];
        end
    endgenerate

    // drain arbitration, one entry per macro pair
    reg [QUEUE_DEPTH-1:0] drain_even;
    reg [QUEUE_DEPTH-1:0] drain_odd;
    reg [QUEUE_DEPTH-1:0] push_select;

    always @* begin
        drain_even  = {QUEUE_DEPTH{1'b0}};
        drain_odd   = {QUEUE_DEPTH{1'b0}};
        push_select = {QUEUE_DEPTH{1'b0}};
        for (i = QUEUE_DEPTH - 1; i >= 0; i = i - 1) begin
            if (drainable[i] & ~entry_slot_low[i]) begin
                drain_even = {QUEUE_DEPTH{1'b0}};
                drain_even[i] = 1'b1;
            end
            if (drainable[i] & entry_slot_low[i]) begin
                drain_odd = {QUEUE_DEPTH{1'b0}};
                drain_odd[i] = 1'b1;
            end
            if (~entry_valid[i]) begin
                push_select = {QUEUE_DEPTH{1'b0}};
                push_select[i] = 1'b1;
            end
        end
    end

    wire drain_even_any = |drain_even;
    wire drain_odd_any  = |drain_odd;
    wire direct_even    = sw_valid & ~sw_slot[0] & sw_writable & ~drain_even_any;
    wire direct_odd     = sw_valid &  sw_slot[0] & sw_writable & ~drain_odd_any;
    wire push           = sw_valid & ~direct_even & ~direct_odd;

    wire [QUEUE_DEPTH-1:0] push_entry = push_select & {QUEUE_DEPTH{push}};
    wire [QUEUE_DEPTH-1:0] leave      = drain_even | drain_odd | consumed;

    // Entry flags and held matches change only on a slot write, a read, or
    // while an entry or a match is held
    wire queue_clock;

    clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (~rst_n | sw_valid | read_valid | (|entry_valid) | (|consumed)),
        .test_enable (scan_en),
        .gated_clk   (queue_clock)
    );

    generate
        for (e = 0; e < QUEUE_DEPTH; e = e + 1) begin : entry
            reg         valid;
            reg         writable;
            reg [5:0]   die;
            reg [1:0]   slot;
            reg [3:0]   generation;
            reg [119:0] data;
            wire        entry_clock;

            wire promote = owner_advance & (die == read_die) & (generation == read_generation + 4'd1);

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (push_entry[e]),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always @(posedge queue_clock) begin
                if (!rst_n) begin
                    valid    <= 1'b0;
                    writable <= 1'b0;
                end else begin
                    valid    <= push_entry[e] | (valid & ~leave[e]);
                    writable <= push_entry[e] ? (sw_generation == sw_owner_next) : (writable | promote);
                end
            end

            always @(posedge entry_clock) begin
                die        <= sw_die;
                slot       <= sw_slot;
                generation <= sw_generation;
                data       <= {sw_data[125:123], sw_data[116:0]};
            end

            assign entry_valid[e]                = valid;
            assign entry_writable[e]             = writable;
            assign entry_die[e*6 +: 6]           = die;
            assign entry_slot[e*2 +: 2]          = slot;
            assign entry_generation[e*4 +: 4]    = generation;
            assign entry_data[e*128 +: 128]      = {2'b00, data[119:117], die, data[116:0]};
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Queue occupancy, as it will be after this cycle
    // ----------------------------------------------------------------------
    // The operation in the slot write register is counted as pushed even
    // when it goes straight to a macro, which keeps the count off the owner
    // look-up.
    wire [QUEUE_DEPTH-1:0] staying = entry_valid & ~leave;
    reg  [3:0]             vacant;

    always @* begin
        vacant = 4'd0;
        for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
            vacant = vacant + {3'd0, ~staying[i]};
        end
        queue_free = vacant - {3'd0, sw_valid};
    end

    always @(posedge queue_clock) begin
        if (!rst_n) begin
            hit_even_held <= {QUEUE_DEPTH{1'b0}};
            hit_odd_held  <= {QUEUE_DEPTH{1'b0}};
        end else begin
            hit_even_held <= hit & ~entry_slot_low;
            hit_odd_held  <= hit & entry_slot_low;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(push & ~|push_select));
        end
    end

    // ----------------------------------------------------------------------
    // Macro write ports
    // ----------------------------------------------------------------------
    reg [6:0]   even_write_address;
    reg [6:0]   odd_write_address;
    reg [127:0] even_write_data;
    reg [127:0] odd_write_data;

    always @* begin
        even_write_address = drain_even_any ? 7'd0 : {sw_die, sw_slot[1]};
        odd_write_address  = drain_odd_any  ? 7'd0 : {sw_die, sw_slot[1]};
        even_write_data    = drain_even_any ? 128'd0 : sw_data;
        odd_write_data     = drain_odd_any  ? 128'd0 : sw_data;
        for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
            even_write_address = even_write_address | ({entry_die[i*6 +: 6], entry_slot[i*2 + 1]} & {7{drain_even[i]}});
            odd_write_address  = odd_write_address  | ({entry_die[i*6 +: 6], entry_slot[i*2 + 1]} & {7{drain_odd[i]}});
            even_write_data    = even_write_data    | (entry_data[i*128 +: 128] & {128{drain_even[i]}});
            odd_write_data     = odd_write_data     | (entry_data[i*128 +: 128] & {128{drain_odd[i]}});
        end
        // The die bits of the word are those of the write address.
        even_write_data[122:117] = even_write_address[6:1];
        odd_write_data[122:117]  = odd_write_address[6:1];
    end

    wire even_write = drain_even_any | direct_even;
    wire odd_write  = drain_odd_any  | direct_odd;

    // ----------------------------------------------------------------------
    // Slot macros: pair 0 holds even slots, pair 1 odd slots
    // ----------------------------------------------------------------------
    wire [6:0]  read_address = {read_die, read_pair};
    wire [63:0] even_low_data;
    wire [63:0] even_high_data;
    wire [63:0] odd_low_data;
    wire [63:0] odd_high_data;

    regfile_128x64 u_even_low (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (read_valid),
        .rd_addr (read_address),
        .rd_data (even_low_data),
        .wr_en   (even_write),
        .wr_addr (even_write_address),
        .wr_data (even_write_data[63:0]),
        .wr_mask ({64{1'b1}})
    );

    regfile_128x64 u_even_high (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (read_valid),
        .rd_addr (read_address),
        .rd_data (even_high_data),
        .wr_en   (even_write),
        .wr_addr (even_write_address),
        .wr_data (even_write_data[127:64]),
        .wr_mask ({64{1'b1}})
    );

    regfile_128x64 u_odd_low (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (read_valid),
        .rd_addr (read_address),
        .rd_data (odd_low_data),
        .wr_en   (odd_write),
        .wr_addr (odd_write_address),
        .wr_data (odd_write_data[63:0]),
        .wr_mask ({64{1'b1}})
    );

    regfile_128x64 u_odd_high (
        .clk     (clk),
        .scan_en (scan_en),
        .rd_en   (read_valid),
        .rd_addr (read_address),
        .rd_data (odd_high_data),
        .wr_en   (odd_write),
        .wr_addr (odd_write_address),
        .wr_data (odd_write_data[127:64]),
        .wr_mask ({64{1'b1}})
    );

    // ----------------------------------------------------------------------
    // Read lanes, forwarded entry or macro word
    // ----------------------------------------------------------------------
    // A matched entry is freed a cycle late, and a push can only refill it
    // at the end of that cycle, so its data is taken here beside the macro
    // word instead of being copied. It may also drain in the cycle it
    // matches, which writes the same word and changes nothing.
    // Both held matches are for the die of one read, so one select gives the
    // die bits of both forwarded words.
    reg [127:0] forward_even;
    reg [127:0] forward_odd;
    reg [5:0]   forward_die;

    always @* begin
        forward_even = 128'd0;
        forward_odd  = 128'd0;
        forward_die  = 6'd0;
        for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
            forward_even = forward_even | (entry_data[i*128 +: 128] & {128{hit_even_held[i]}});
            forward_odd  = forward_odd  | (entry_data[i*128 +: 128] & {128{hit_odd_held[i]}});
            forward_die  = forward_die  | (entry_die[i*6 +: 6] & {6{consumed[i]}});
        end
        forward_even[122:117] = forward_die;
        forward_odd[122:117]  = forward_die;
    end

    assign read_data_even = |hit_even_held ? forward_even : {even_high_data, even_low_data};
    assign read_data_odd  = |hit_odd_held  ? forward_odd  : {odd_high_data, odd_low_data};

endmodule

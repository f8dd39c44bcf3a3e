// ==========================================================================
// cpl_unit.v : completion matching, batch table and status bank
// ==========================================================================

module cpl_unit #(
    parameter HALF = 0
) (
    input  wire         core_clk,
    input  wire         scan_en,
    input  wire         core_rst_sync_n,
    input  wire         fifo_rst_core_n,
    input  wire         sweep_busy,
    input  wire [7:0]   sweep_addr,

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
    output reg          cred_ret_valid,
    output reg  [1:0]   cred_ret_chan,
    output reg          id_free_valid,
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
    output reg          map_answer_valid,
    output reg  [1:0]   map_answer_tag,
    output reg  [15:0]  map_answer_data,
    output reg          status_answer_valid,
    output reg  [1:0]   status_answer_tag,
    output reg  [30:0]  status_answer_data,

    output reg  [15:0]  drop_count
);

    // Status write operations, bit 40 of a status queue word
    localparam [0:0] OP_WRITE = 1'b0;
    localparam [0:0] OP_MERGE = 1'b1;

    // Read queue depth, toward each bank
    localparam       READ_DEPTH = 6;

    // Channel reset handling
    localparam [1:0] HOLD_IDLE   = 2'd0;
    localparam [1:0] HOLD_WAIT   = 2'd1;
    localparam [1:0] HOLD_SCAN   = 2'd2;
    localparam [1:0] HOLD_FINISH = 2'd3;

    localparam       LOCAL_BANK  = HALF;
    localparam       CROSS_BANK  = 1 - HALF;
    localparam [0:0] HALF_BIT    = HALF;

    // ======================================================================
    // Input registers
    // ======================================================================

    reg         map_in_valid;
    reg  [6:0]  map_in_id;
    reg         map_in_pair;
    reg  [31:0] map_in_data;
    reg         alloc_in_valid;
    reg  [6:0]  alloc_in_id;
    reg  [2:0]  alloc_in_size;
    reg  [1:0]  alloc_in_chan;
    reg  [1:0]  lookup_write;
    reg  [1:0]  lookup_read;
    reg  [2:0]  lookup_count;
    wire [43:0] lookup_store;
    wire        unit_clk;
    wire        map_in_clk;
    wire        alloc_in_clk;
    wire        lookup_issue;

    // Lookup queue of four entries
    // Lookups wait here in order while the one at the head cannot issue,
    // so ready is formed from a register, and the head that issues makes
    // room in the same cycle.
    localparam  LOOKUP_DEPTH = 4;

    wire        lookup_take       = lookup_valid && lookup_ready;
    wire        lookup_held       = (lookup_count != 3'd0);
    wire [8:0]  lookup_held_entry = lookup_store[lookup_read*11 + 2 +: 9];
    wire [1:0]  lookup_held_tag   = lookup_store[lookup_read*11 +: 2];

    assign lookup_ready = (lookup_count != LOOKUP_DEPTH);

    clock_gate u_map_in_gate (
        .clk         (unit_clk),
        .enable      (map_wr_valid),
        .test_enable (scan_en),
        .gated_clk   (map_in_clk)
    );

    clock_gate u_alloc_in_gate (
        .clk         (unit_clk),
        .enable      (alloc_valid),
        .test_enable (scan_en),
        .gated_clk   (alloc_in_clk)
    );

    genvar lookup_index;
    generate
        for (lookup_index = 0; lookup_index < LOOKUP_DEPTH; lookup_index = lookup_index + 1) begin : lookup_entry_slot
            wire       entry_clk;
            reg [10:0] word;

            clock_gate u_gate (
                .clk         (unit_clk),
                .enable      (lookup_take && (lookup_write == lookup_index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= {lookup_entry, lookup_tag};
            end

            assign lookup_store[lookup_index*11 +: 11] = word;
        end
    endgenerate

    always @(posedge map_in_clk) begin
        map_in_id   <= map_wr_id;
        map_in_pair <= map_wr_pair;
        map_in_data <= map_wr_data;
    end

    always @(posedge alloc_in_clk) begin
        alloc_in_id   <= alloc_id;
        alloc_in_size <= alloc_size;
        alloc_in_chan <= alloc_chan;
    end

    always @(posedge unit_clk) begin
        if (!core_rst_sync_n) begin
            map_in_valid   <= 1'b0;
            alloc_in_valid <= 1'b0;
            lookup_write   <= 2'd0;
            lookup_read    <= 2'd0;
            lookup_count   <= 3'd0;
        end else begin
            map_in_valid   <= map_wr_valid;
            alloc_in_valid <= alloc_valid;
            if (lookup_take) begin
                lookup_write <= lookup_write + 2'd1;
            end
            if (lookup_issue) begin
                lookup_read <= lookup_read + 2'd1;
            end
            lookup_count <= lookup_count + {2'b00, lookup_take} - {2'b00, lookup_issue};
        end
    end

    // ======================================================================
    // Pipeline registers and queue state
    // ======================================================================

    // Stage 1 holds {id, slot, status, ECC, retry}, and a lookup keeps
    // its tag in the two low bits.
    reg         s1_valid;
    reg         s1_lookup;
    reg  [39:0] s1_data;
    reg         s2_valid;
    reg         s2_lookup;
    reg         s2_merge;
    reg  [39:0] s2_data;
    reg         s2_map_hit;
    reg  [15:0] s2_map_lane;
    reg  [2:0]  update_count;
    wire [5:0]  status_count;
    wire [5:0]  read_count;
    wire        busy_clk;

    wire [6:0]  s1_id   = s1_data[39:33];
    wire [1:0]  s1_slot = s1_data[32:31];
    wire [6:0]  s2_id   = s2_data[39:33];
    wire [1:0]  s2_slot = s2_data[32:31];

    // ======================================================================
    // Issue stage
    // ======================================================================

    reg  [1:0]  hold_state;
    reg  [2:0]  hold_wait;
    reg  [6:0]  scan_id;
    reg  [3:0]  scan_mask;
    reg  [1:0]  fifo_last;
    wire [511:0] pending_flat;

    // Room for everything already in flight plus one more. Status queues
    // take completions and aborts, read queues take lookups.
    wire        s1_write       = s1_valid && !s1_lookup;
    wire        s2_write       = s2_valid && !s2_lookup;
    wire        s1_read        = s1_valid &&  s1_lookup;
    wire        s2_read        = s2_valid &&  s2_lookup;
    wire [2:0]  in_flight      = {2'b00, s1_valid} + {2'b00, s2_valid};
    wire [2:0]  bank0_flight   = {2'b00, s1_write && !s1_id[0]} + {2'b00, s2_write && !s2_id[0]};
    wire [2:0]  bank1_flight   = {2'b00, s1_write &&  s1_id[0]} + {2'b00, s2_write &&  s2_id[0]};
    wire [2:0]  read0_flight   = {2'b00, s1_read  && !s1_id[0]} + {2'b00, s2_read  && !s2_id[0]};
    wire [2:0]  read1_flight   = {2'b00, s1_read  &&  s1_id[0]} + {2'b00, s2_read  &&  s2_id[0]};
    wire        update_room    = (update_count + in_flight) < 3'd4;
    wire [1:0]  bank_room      = {(status_count[5:3] + bank1_flight) < 3'd6,
                                  (status_count[2:0] + bank0_flight) < 3'd6};
    wire [1:0]  read_room      = {(read_count[5:3] + read1_flight) < READ_DEPTH,
                                  (read_count[2:0] + read0_flight) < READ_DEPTH};

    wire        issue_open     = !sweep_busy;

    // Abort scan candidate
    wire [3:0]  scan_entry     = pending_flat[scan_id*4 +: 4] & ~scan_mask;
    wire [3:0]  scan_bit       = scan_entry & (~scan_entry + 4'd1);
    wire [1:0]  scan_slot      = {scan_bit[3] || scan_bit[2], scan_bit[3] || scan_bit[1]};
    wire        scan_last      = (scan_entry & ~scan_bit) == 4'd0;
    wire        scanning       = (hold_state == HOLD_SCAN);
    wire        abort_issue    = issue_open && scanning && (scan_entry != 4'd0) && update_room && bank_room[scan_id[0]];

    // Lookups and the input buffers wait while the scan runs. The buffers
    // are empty then anyway, and the table mux stays off their path.
    assign      lookup_issue   = issue_open && !scanning && lookup_held && read_room[lookup_held_entry[2]];
    wire        fifo_open      = issue_open && !scanning && !lookup_held && update_room;

    // Input buffers, two entries per done FIFO
    // The pop request is the inverse of a register, so that no path runs
    // from the arbiter to the done FIFOs at the channel strips in one
    // cycle. A second entry takes the next word while the first waits for
    // its grant, so a FIFO with words keeps the unit busy in every cycle.
    wire [3:0]   buffer_valid;
    wire [3:0]   buffer_full;
    wire [159:0] slot_data;
    wire [3:0]   buffer_load = pop_valid & ~buffer_full;
    wire [3:0]   fifo_eligible;
    reg  [3:0]   fifo_grant;

    assign pop_ready = ~buffer_full;

    genvar fifo;
    generate
        for (fifo = 0; fifo < 4; fifo = fifo + 1) begin : input_buffer
            wire       entry0_clk;
            wire       entry1_clk;
            reg        held;
            reg        full;
            reg        write_entry;
            reg        read_entry;
            reg [39:0] word0;
            reg [39:0] word1;

            wire load = buffer_load[fifo];
            wire take = fifo_grant[fifo];

            clock_gate u_entry0_gate (
                .clk         (unit_clk),
                .enable      (load && !write_entry),
                .test_enable (scan_en),
                .gated_clk   (entry0_clk)
            );

            clock_gate u_entry1_gate (
                .clk         (unit_clk),
                .enable      (load && write_entry),
                .test_enable (scan_en),
                .gated_clk   (entry1_clk)
            );

            always @(posedge entry0_clk) begin
                word0 <= pop_data[fifo*40 +: 40];
            end

            always @(posedge entry1_clk) begin
                word1 <= pop_data[fifo*40 +: 40];
            end

            // Occupancy and pointers
            always @(posedge busy_clk) begin
                if (!core_rst_sync_n) begin
                    held        <= 1'b0;
                    full        <= 1'b0;
                    write_entry <= 1'b0;
                    read_entry  <= 1'b0;
                end else begin
                    if (load && !take) begin
                        held <= 1'b1;
                        full <= held;
                    end else if (take && !load) begin
                        held <= full;
                        full <= 1'b0;
                    end
                    if (load) begin
                        write_entry <= !write_entry;
                    end
                    if (take) begin
                        read_entry <= !read_entry;
                    end
                end
            end

            wire [39:0] head = read_entry ? word1 : word0;

            assign buffer_valid[fifo]       = held;
            assign buffer_full[fifo]        = full;
            assign slot_data[fifo*40 +: 40] = head;

            // Each completion needs room in the status queue of its bank
            assign fifo_eligible[fifo] = held && bank_room[head[33]];
        end
    endgenerate

    // Round robin over the input buffers
    reg  [39:0] fifo_word;
    reg  [1:0]  fifo_choice;
    reg         fifo_found;
    integer     offset;
    integer     slot_index;

    always @(*) begin
        fifo_grant  = 4'b0000;
        fifo_found  = 1'b0;
        fifo_choice = 2'd0;
        for (offset = 1; offset <= 4; offset = offset + 1) begin
            fifo_choice = fifo_last + offset[1:0];
            if (!fifo_found && fifo_eligible[fifo_choice]) begin
                fifo_grant[fifo_choice] = fifo_open;
                fifo_found              = 1'b1;
            end
        end
    end

    always @(*) begin
        fifo_word = 40'd0;
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
            fifo_word = fifo_word | (slot_data[slot_index*40 +: 40] & {40{fifo_grant[slot_index]}});
        end
    end

    wire        fifo_issue  = |fifo_grant;
    wire        issue       = abort_issue || lookup_issue || fifo_issue;
    wire [39:0] issue_word  = abort_issue  ? {scan_id, scan_slot, 16'hFFFF, 15'd0} :
                              lookup_issue ? {lookup_held_entry, 29'd0, lookup_held_tag} :
                                             fifo_word;

    always @(posedge busy_clk) begin
        if (!core_rst_sync_n) begin
            fifo_last <= 2'd3;
        end else if (fifo_issue) begin
            fifo_last <= {fifo_grant[3] || fifo_grant[2], fifo_grant[3] || fifo_grant[1]};
        end
    end

    // Stage 1 register
    wire s1_clk;

    clock_gate u_s1_gate (
        .clk         (unit_clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always @(posedge s1_clk) begin
        s1_lookup <= lookup_issue;
        s1_data   <= issue_word;
    end

    always @(posedge busy_clk) begin
        if (!core_rst_sync_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= issue;
        end
    end

    // ======================================================================
    // Batch table
    // ======================================================================

    wire [3:0]  entry_pending;
    wire [1:0]  entry_last;
    wire [1:0]  entry_chan;
    wire [255:0] last_flat;
    wire [255:0] chan_flat;

    wire [3:0]  slot_onehot      = 4'b0001 << s1_slot;
    wire [1:0]  partner_slot     = s1_slot ^ 2'b01;
    wire [3:0]  partner_onehot   = 4'b0001 << partner_slot;
    wire        s1_hit           = !s1_lookup && ((entry_pending & slot_onehot) != 4'd0);
    wire [3:0]  remaining        = entry_pending & ~slot_onehot;
    wire        partner_in_batch = (partner_slot <= entry_last);
    wire        partner_pending  = (entry_pending & partner_onehot) != 4'd0;
    wire        s1_advance       = s1_valid;
    wire        table_clear      = s1_advance && s1_hit;
    wire        s1_forward       = s1_advance && (s1_hit || s1_lookup);

    assign entry_pending = pending_flat[s1_id*4 +: 4];
    assign entry_last    = last_flat[s1_id*2 +: 2];
    assign entry_chan    = chan_flat[s1_id*2 +: 2];

    // Slots of a new batch
    reg  [3:0]  alloc_mask;

    always @(*) begin
        case (alloc_in_size)
            3'd1:    alloc_mask = 4'b0001;
            3'd2:    alloc_mask = 4'b0011;
            3'd3:    alloc_mask = 4'b0111;
            default: alloc_mask = 4'b1111;
        endcase
    end

    // Entries in groups of eight
    // The table has no reset of its own: the clear sweep that follows
    // every core reset empties it.
    genvar group;
    genvar member;
    generate
        for (group = 0; group < 16; group = group + 1) begin : table_group
            wire group_clk;
            wire group_write = (sweep_busy     && (sweep_addr[6:3]  == group)) ||
                               (alloc_in_valid && (alloc_in_id[6:3] == group)) ||
                               (table_clear    && (s1_id[6:3]       == group));

            clock_gate u_gate (
                .clk         (unit_clk),
                .enable      (group_write),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            for (member = 0; member < 8; member = member + 1) begin : table_entry
                localparam [6:0] ENTRY_ID = group * 8 + member;

                reg [3:0] pending;
                reg [1:0] last_slot;
                reg [1:0] channel;
                wire      entry_clk;
                wire      alloc_clk;
                wire      sweep_hit = sweep_busy     && (sweep_addr[6:0] == ENTRY_ID);
                wire      alloc_hit = alloc_in_valid && (alloc_in_id     == ENTRY_ID);
                wire      clear_hit = table_clear    && (s1_id           == ENTRY_ID);

                // One gate for each entry, below the group's
                // The gate opens only in cycles that write the pending mask,
                // so the mask has no hold term.
                clock_gate u_entry_gate (
                    .clk         (group_clk),
                    .enable      (sweep_hit || alloc_hit || clear_hit),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                // Batch size and channel load on an allocation alone.
                // The sweep takes priority, as it does for the mask, so an
                // allocation that meets it leaves both as they were.
                clock_gate u_alloc_gate (
                    .clk         (group_clk),
                    .enable      (alloc_hit && !sweep_hit),
                    .test_enable (scan_en),
                    .gated_clk   (alloc_clk)
                );

                always @(posedge entry_clk) begin
                    if (sweep_hit) begin
                        pending <= 4'd0;
                    end else if (alloc_hit) begin
                        pending <= alloc_mask;
                    end else begin
                        pending <= remaining & {4{clear_hit}};
                    end
                end

                always @(posedge alloc_clk) begin
                    last_slot <= alloc_in_size[1:0] - 2'd1;
                    channel   <= alloc_in_chan;
                end

                assign pending_flat[ENTRY_ID*4 +: 4] = pending;
                assign last_flat[ENTRY_ID*2 +: 2]    = last_slot;
                assign chan_flat[ENTRY_ID*2 +: 2]    = channel;
            end
        end
    endgenerate

    // ======================================================================
    // Stage 2: credit, identifier and map
    // ======================================================================

    // A map write to the row and pair that stage 1 reads
    // Stage 1 never waits for the map. The map is written in the cycle
    // after the registered write arrives, so a read of that row in the
    // same cycle gets the word from before the write; stage 2 then takes
    // the lane of the written pair from the write data and uses the
    // macro's data only for lanes that the write leaves alone. A lookup
    // or completion therefore sees every map write registered before or
    // with its stage 1 cycle.
    wire        s1_map_hit  = map_in_valid && !sweep_busy && (map_in_id == s1_id) && (map_in_pair == s1_slot[1]);
    wire [15:0] s1_map_lane = map_in_data[s1_slot[0]*16 +: 16];

    wire s2_clk;
    wire s2_map_clk;

    clock_gate u_s2_gate (
        .clk         (unit_clk),
        .enable      (s1_forward),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    clock_gate u_s2_map_gate (
        .clk         (unit_clk),
        .enable      (s1_forward && s1_map_hit),
        .test_enable (scan_en),
        .gated_clk   (s2_map_clk)
    );

    always @(posedge s2_clk) begin
        s2_lookup     <= s1_lookup;
        s2_merge      <= partner_in_batch && !partner_pending;
        s2_data       <= s1_data;
        s2_map_hit    <= s1_map_hit;
        cred_ret_chan <= entry_chan;
    end

    always @(posedge s2_map_clk) begin
        s2_map_lane <= s1_map_lane;
    end

    assign id_free_id = s2_id;

    reg  drop_seen;
    wire drop_clk;

    always @(posedge busy_clk) begin
        if (!core_rst_sync_n) begin
            s2_valid       <= 1'b0;
            cred_ret_valid <= 1'b0;
            id_free_valid  <= 1'b0;
            drop_seen      <= 1'b0;
        end else begin
            s2_valid       <= s1_forward;
            cred_ret_valid <= table_clear;
            id_free_valid  <= table_clear && (remaining == 4'd0);
            drop_seen      <= s1_advance && !s1_lookup && !s1_hit;
        end
    end

    // Completions that are not outstanding, counted a cycle later
    clock_gate u_drop_gate (
        .clk         (unit_clk),
        .enable      (drop_seen || !core_rst_sync_n),
        .test_enable (scan_en),
        .gated_clk   (drop_clk)
    );

    always @(posedge drop_clk) begin
        if (!core_rst_sync_n) begin
            drop_count <= 16'd0;
        end else if (drop_count != 16'hFFFF) begin
            drop_count <= drop_count + 16'd1;
        end
    end

    // Batch-to-parent map, cleared by the sweep so that a lookup of an
    // identifier never used since reset answers zero
    wire [63:0] map_rd_data;
    wire        map_write = sweep_busy || map_in_valid;
    wire [6:0]  map_row   = sweep_busy ? sweep_addr[6:0] : map_in_id;
    wire [63:0] map_word  = sweep_busy ? 64'd0 : {map_in_data, map_in_data};
    wire [63:0] map_mask  = sweep_busy  ? {64{1'b1}} :
                            map_in_pair ? {{32{1'b1}}, 32'd0} :
                                          {32'd0, {32{1'b1}}};

    regfile_128x64 u_map (
        .clk     (unit_clk),
        .scan_en (scan_en),
        .rd_en   (s1_valid),
        .rd_addr (s1_id),
        .rd_data (map_rd_data),
        .wr_en   (map_write),
        .wr_addr (map_row),
        .wr_data (map_word),
        .wr_mask (map_mask)
    );

    // Parent counter update and status request
    wire [15:0] slot_map       = s2_map_hit ? s2_map_lane : map_rd_data[s2_slot*16 +: 16];
    wire [33:0] update_word    = {slot_map, s2_data[30:23], HALF_BIT, s2_id, s2_slot};
    wire [0:0]  status_op      = s2_merge ? OP_MERGE : OP_WRITE;
    wire [40:0] status_word    = {status_op, HALF_BIT, s2_id[6:1], s2_slot[1], s2_slot[0], s2_data[30:0]};
    wire        update_push    = s2_write;

    // Lookup answer from the map
    wire map_answer_clk;

    clock_gate u_map_answer_gate (
        .clk         (unit_clk),
        .enable      (s2_valid && s2_lookup),
        .test_enable (scan_en),
        .gated_clk   (map_answer_clk)
    );

    always @(posedge map_answer_clk) begin
        map_answer_tag  <= s2_data[1:0];
        map_answer_data <= slot_map;
    end

    always @(posedge busy_clk) begin
        if (!core_rst_sync_n) begin
            map_answer_valid <= 1'b0;
        end else begin
            map_answer_valid <= s2_valid && s2_lookup;
        end
    end

    // ======================================================================
    // Request queues
    // ======================================================================

    // Parent counter queue
    reg  [1:0]  update_write;
    reg  [1:0]  update_read;
    wire [4*34-1:0] update_store;
    wire        update_pop = update_valid && update_ready;

    assign update_valid = (update_count != 3'd0);
    assign update_data  = update_store[update_read*34 +: 34];

    always @(posedge busy_clk) begin
        if (!core_rst_sync_n) begin
            update_write <= 2'd0;
            update_read  <= 2'd0;
            update_count <= 3'd0;
        end else begin
            if (update_push) begin
                update_write <= update_write + 2'd1;
            end
            if (update_pop) begin
                update_read <= update_read + 2'd1;
            end
            update_count <= update_count + {2'b00, update_push} - {2'b00, update_pop};
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : update_entry
            wire       entry_clk;
            reg [32:0] word;

            clock_gate u_gate (
                .clk         (unit_clk),
                .enable      (update_push && (update_write == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= {update_word[33:10], update_word[8:0]};
            end

            // Bit 9 is the unit's half, so it is not stored
            assign update_store[entry*34 +: 34] = {word[32:9], HALF_BIT, word[8:0]};
        end
    endgenerate

    // Status queues, one toward each bank
    // A word is {op, half, id[6:1], slot[1], slot[0], status, ECC,
    // retry}: bits [39:32] address the bank and bit 31 selects the lane.
    wire [1:0]   status_head_valid;
    wire [81:0]  status_head_data;
    wire [1:0]   status_pop;
    wire [491:0] status_store;
    wire [5:0]   status_write_pointer;
    wire [5:0]   status_read_pointer;
    wire         grant_local;

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : status_queue
            reg  [2:0]      write_pointer;
            reg  [2:0]      read_pointer;
            reg  [2:0]      count;
            wire [6*41-1:0] store;
            wire            push = s2_write && (s2_id[0] == bank);

            always @(posedge busy_clk) begin
                if (!core_rst_sync_n) begin
                    write_pointer <= 3'd0;
                    read_pointer  <= 3'd0;
                    count         <= 3'd0;
                end else begin
                    if (push) begin
                        write_pointer <= (write_pointer == 3'd5) ? 3'd0 : write_pointer + 3'd1;
                    end
                    if (status_pop[bank]) begin
                        read_pointer <= (read_pointer == 3'd5) ? 3'd0 : read_pointer + 3'd1;
                    end
                    count <= count + {2'b00, push} - {2'b00, status_pop[bank]};
                end
            end

            for (member = 0; member < 6; member = member + 1) begin : status_entry
                wire       entry_clk;
                reg [39:0] word;

                clock_gate u_gate (
                    .clk         (unit_clk),
                    .enable      (push && (write_pointer == member)),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    word <= {status_word[40], status_word[38:0]};
                end

                // Bit 39 is the unit's half, so it is not stored
                assign store[member*41 +: 41] = {word[39], HALF_BIT, word[38:0]};
            end

            assign status_count[bank*3 +: 3]         = count;
            assign status_write_pointer[bank*3 +: 3] = write_pointer;
            assign status_read_pointer[bank*3 +: 3]  = read_pointer;
            assign status_store[bank*246 +: 246]     = store;
            assign status_head_valid[bank]           = (count != 3'd0);
            assign status_head_data[bank*41 +: 41]   = store[read_pointer*41 +: 41];
        end
    endgenerate

    assign cross_valid            = status_head_valid[CROSS_BANK];
    assign cross_data             = status_head_data[CROSS_BANK*41 +: 41];
    assign status_pop[CROSS_BANK] = cross_valid && cross_ready;
    assign status_pop[LOCAL_BANK] = grant_local;

    // Read queues, one toward each bank
    // A status lookup leaves stage 2 into the read queue of its bank, in
    // the order of the unit's lookups. A word is {id[6:1], slot}; the bank
    // is the queue's and the half is the unit's.
    wire [1:0]  read_head_valid;
    wire [15:0] read_head_data;
    wire [1:0]  read_pop;
    wire        grant_read_local;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : read_queue
            reg  [2:0]     write_pointer;
            reg  [2:0]     read_pointer;
            reg  [2:0]     count;
            wire [6*8-1:0] store;
            wire           push = s2_read && (s2_id[0] == bank);

            always @(posedge busy_clk) begin
                if (!core_rst_sync_n) begin
                    write_pointer <= 3'd0;
                    read_pointer  <= 3'd0;
                    count         <= 3'd0;
                end else begin
                    if (push) begin
                        write_pointer <= (write_pointer == 3'd5) ? 3'd0 : write_pointer + 3'd1;
                    end
                    if (read_pop[bank]) begin
                        read_pointer <= (read_pointer == 3'd5) ? 3'd0 : read_pointer + 3'd1;
                    end
                    count <= count + {2'b00, push} - {2'b00, read_pop[bank]};
                end
            end

            for (member = 0; member < READ_DEPTH; member = member + 1) begin : read_entry
                wire      entry_clk;
                reg [7:0] word;

                clock_gate u_gate (
                    .clk         (unit_clk),
                    .enable      (push && (write_pointer == member)),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    word <= {s2_id[6:1], s2_slot};
                end

                assign store[member*8 +: 8] = word;
            end

            assign read_count[bank*3 +: 3]    = count;
            assign read_head_valid[bank]      = (count != 3'd0);
            assign read_head_data[bank*8 +: 8] = store[read_pointer*8 +: 8];
        end
    endgenerate

    // Forwarding from the status queue of the read's bank
    // A read at the head of a read queue takes its lane from the youngest
    // word of the unit's status queue toward the same bank that decides
    // it: a write or merge of its own lane gives that word's status, a
    // write of the other lane of its address gives 0, and a merge of the
    // other lane leaves it to older words. With no such word, the bank
    // holds the lane. A read therefore never waits for a write.
    function [5:0] youngest_first;
        input [5:0] candidates;
        input [2:0] pointer;
        reg   [5:0] by_age;
        reg   [5:0] pick;
        integer     age;
        begin
            // by_age[0] is the entry written last
            for (age = 0; age < 6; age = age + 1) begin
                by_age[age] = candidates[(pointer + 5 - age) % 6];
            end
            pick           = by_age & (~by_age + 6'd1);
            youngest_first = 6'd0;
            for (age = 0; age < 6; age = age + 1) begin
                youngest_first[(pointer + 5 - age) % 6] = pick[age];
            end
        end
    endfunction

    wire [1:0]  read_forward;
    wire [61:0] read_forward_data;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : read_forward_bank
            wire [7:0] head      = read_head_data[bank*8 +: 8];
            wire [2:0] base      = status_read_pointer[bank*3 +: 3];
            wire [2:0] count     = status_count[bank*3 +: 3];
            wire [5:0] decides;
            wire [5:0] winner;
            wire [185:0] lane_value;

            for (member = 0; member < 6; member = member + 1) begin : forward_entry
                wire [40:0] word     = status_store[bank*246 + member*41 +: 41];
                wire [2:0]  position = (member >= base) ? (member - base) : (member + 6 - base);
                wire        in_queue = (position < count);
                wire        same     = (word[38:32] == head[7:1]);
                wire        own_lane = (word[31] == head[0]);

                assign decides[member]             = in_queue && same && (own_lane || (word[40] == OP_WRITE));
                assign lane_value[member*31 +: 31] = own_lane ? word[30:0] : 31'd0;
            end

            assign winner = youngest_first(decides, status_write_pointer[bank*3 +: 3]);

            integer pick_index;
            reg [30:0] picked;

            always @(*) begin
                picked = 31'd0;
                for (pick_index = 0; pick_index < 6; pick_index = pick_index + 1) begin
                    picked = picked | (lane_value[pick_index*31 +: 31] & {31{winner[pick_index]}});
                end
            end

            assign read_forward[bank]              = (decides != 6'd0);
            assign read_forward_data[bank*31 +: 31] = picked;
        end
    endgenerate

    assign cross_read_valid       = read_head_valid[CROSS_BANK];
    assign cross_read_data        = {read_head_data[CROSS_BANK*8 +: 8], read_forward[CROSS_BANK],
                                     read_forward_data[CROSS_BANK*31 +: 31]};
    assign read_pop[CROSS_BANK]   = cross_read_valid && cross_read_ready;
    assign read_pop[LOCAL_BANK]   = grant_read_local;

    // ======================================================================
    // Status bank
    // ======================================================================

    // Word {half, id[6:1], slot[1]} holds two slots of {status, ECC,
    // retry, 0}, selected by slot[0]. Reads go ahead of writes and merges,
    // so a read waits only for another read, the second cycle of a merge
    // or the clear sweep.
    reg         bank_turn;
    reg         read_turn;
    reg         merge_pending;
    reg         answer_pending;
    reg  [7:0]  held_addr;
    reg         held_lane;
    reg  [30:0] held_data;
    reg         held_forward;
    reg         held_peer;
    wire [63:0] bank_rd_data;

    wire        local_valid      = status_head_valid[LOCAL_BANK];
    wire [40:0] local_data       = status_head_data[LOCAL_BANK*41 +: 41];
    wire        read_local_valid = read_head_valid[LOCAL_BANK];
    wire        bank_free        = !sweep_busy && !merge_pending;
    wire        reading          = read_local_valid || peer_read_valid;

    // Unit state clock
    // The input buffers, pipeline valids, request queues and bank turns
    // only change while one of them holds work, a done FIFO or the peer
    // offers some, a lookup waits or the hold machine runs.
    wire busy_enable = !core_rst_sync_n || (|pop_valid) || (|buffer_valid) || hold || lookup_held ||
                       s1_valid || s2_valid || drop_seen || map_answer_valid || update_valid ||
                       (|status_head_valid) || peer_valid || (|read_head_valid) || peer_read_valid ||
                       merge_pending || answer_pending || status_answer_valid;

    clock_gate u_busy_gate (
        .clk         (unit_clk),
        .enable      (busy_enable),
        .test_enable (scan_en),
        .gated_clk   (busy_clk)
    );

    assign      grant_read_local = bank_free && read_local_valid && (!peer_read_valid || !read_turn);
    wire        grant_read_peer  = bank_free && peer_read_valid  && (!read_local_valid || read_turn);
    assign      grant_local      = bank_free && !reading && local_valid && (!peer_valid || !bank_turn);
    wire        grant_peer       = bank_free && !reading && peer_valid  && (!local_valid || bank_turn);

    assign peer_ready      = grant_peer;
    assign peer_read_ready = grant_read_peer;

    // Read request {address, lane, forwarded, lane value}
    wire [40:0] local_read    = {HALF_BIT, read_head_data[LOCAL_BANK*8 +: 8], read_forward[LOCAL_BANK],
                                 read_forward_data[LOCAL_BANK*31 +: 31]};
    wire [40:0] peer_read     = {~HALF_BIT, peer_read_data};
    wire [40:0] read_request  = grant_read_local ? local_read : peer_read;
    wire        start_read    = grant_read_local || grant_read_peer;

    wire [40:0] request       = grant_local ? local_data : peer_data;
    wire        request_op    = request[40];
    wire [7:0]  request_addr  = start_read ? read_request[40:33] : request[39:32];
    wire        request_lane  = start_read ? read_request[32]    : request[31];
    wire [30:0] request_data  = start_read ? read_request[30:0]  : request[30:0];
    wire        write_valid   = grant_local || grant_peer;

    wire [63:0] write_word    = request_lane ? {request_data, 1'b0, 32'd0} : {32'd0, request_data, 1'b0};
    wire [63:0] merged_word   = held_lane ? {held_data, 1'b0, bank_rd_data[31:0]} :
                                            {bank_rd_data[63:32], held_data, 1'b0};

    wire        bank_enable   = sweep_busy || merge_pending || write_valid || start_read;
    wire        bank_write    = sweep_busy || merge_pending || (write_valid && (request_op == OP_WRITE));
    wire [7:0]  bank_addr     = sweep_busy    ? sweep_addr :
                                merge_pending ? held_addr  :
                                                request_addr;
    wire [63:0] bank_wr_data  = sweep_busy    ? 64'd0       :
                                merge_pending ? merged_word :
                                                write_word;

    sram_256x64 u_status (
        .clk     (unit_clk),
        .scan_en (scan_en),
        .enable  (bank_enable),
        .write   (bank_write),
        .addr    (bank_addr),
        .wr_data (bank_wr_data),
        .rd_data (bank_rd_data)
    );

    // Held request for the second cycle of a merge or a read
    wire start_merge = write_valid && (request_op == OP_MERGE);
    wire held_clk;

    clock_gate u_held_gate (
        .clk         (unit_clk),
        .enable      (start_merge || start_read),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_addr    <= request_addr;
        held_lane    <= request_lane;
        held_data    <= request_data;
        held_forward <= start_read && read_request[31];
        held_peer    <= grant_read_peer;
    end

    always @(posedge busy_clk) begin
        if (!core_rst_sync_n) begin
            bank_turn      <= 1'b0;
            read_turn      <= 1'b0;
            merge_pending  <= 1'b0;
            answer_pending <= 1'b0;
        end else begin
            merge_pending  <= start_merge;
            answer_pending <= start_read;
            if (grant_local) begin
                bank_turn <= 1'b1;
            end else if (grant_peer) begin
                bank_turn <= 1'b0;
            end
            if (grant_read_local) begin
                read_turn <= 1'b1;
            end else if (grant_read_peer) begin
                read_turn <= 1'b0;
            end
        end
    end

    // Lookup answer from the bank, tagged {bank, half of the reader}
    wire status_answer_clk;

    clock_gate u_status_answer_gate (
        .clk         (unit_clk),
        .enable      (answer_pending),
        .test_enable (scan_en),
        .gated_clk   (status_answer_clk)
    );

    always @(posedge status_answer_clk) begin
        status_answer_tag  <= {HALF_BIT, held_peer ? ~HALF_BIT : HALF_BIT};
        status_answer_data <= held_forward ? held_data :
                              held_lane    ? bank_rd_data[63:33] : bank_rd_data[31:1];
    end

    always @(posedge busy_clk) begin
        if (!core_rst_sync_n) begin
            status_answer_valid <= 1'b0;
        end else begin
            status_answer_valid <= answer_pending;
        end
    end

    // ======================================================================
    // Channel reset: abort every outstanding slot
    // ======================================================================

    wire pipeline_empty = !s1_valid && !s2_valid;
    wire scan_advance   = (scan_entry == 4'd0) || (abort_issue && scan_last);

    // Next identifier with a pending slot
    // The scan visits only identifiers with pending slots, in rising
    // order, so the hold lasts one cycle for each abort rather than one
    // for each identifier.
    wire [127:0] id_pending;
    wire [127:0] scan_above;
    wire [127:0] scan_candidates = id_pending & scan_above;

    genvar id_index;
    generate
        for (id_index = 0; id_index < 128; id_index = id_index + 1) begin : id_pending_bit
            assign id_pending[id_index] = |pending_flat[id_index*4 +: 4];
            assign scan_above[id_index] = !scanning || (scan_id < id_index);
        end
    endgenerate

    // Lowest candidate by a tree of pairs
    // Each level halves the nodes, so the depth is seven muxes rather than
    // a chain of 128.
    reg  [127:0] tree_valid;
    reg  [895:0] tree_index;
    integer      level;
    integer      node;

    always @(*) begin
        tree_valid = scan_candidates;
        tree_index = 896'd0;
        for (level = 0; level < 7; level = level + 1) begin
            for (node = 0; node < (64 >> level); node = node + 1) begin
                tree_index[node*7 +: 7] = tree_valid[2*node] ? tree_index[2*node*7 +: 7] :
                                                               (tree_index[(2*node+1)*7 +: 7] | (7'd1 << level));
                tree_valid[node]        = tree_valid[2*node] | tree_valid[2*node+1];
            end
        end
    end

    wire [6:0] next_id    = tree_index[6:0];
    wire       next_found = tree_valid[0];

    assign hold = (hold_state != HOLD_IDLE);

    // Idle with a cleared wait count, the machine holds until a FIFO reset
    wire hold_clk;

    wire hold_enable = !core_rst_sync_n || !fifo_rst_core_n || hold || (hold_wait != 3'd0);

    clock_gate u_hold_gate (
        .clk         (unit_clk),
        .enable      (hold_enable),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        if (!core_rst_sync_n) begin
            hold_state <= HOLD_IDLE;
            hold_wait  <= 3'd0;
            scan_id    <= 7'd0;
            scan_mask  <= 4'd0;
        end else begin
            case (hold_state)
                HOLD_IDLE: begin
                    hold_wait <= 3'd0;
                    if (!fifo_rst_core_n) begin
                        hold_state <= HOLD_WAIT;
                    end
                end

                // The scan starts after eight cycles without a batch start
                // or map write, so that it sees the batches started as hold
                // rose and the maps of the pairs that the front end drops.
                HOLD_WAIT: begin
                    scan_id   <= next_id;
                    scan_mask <= 4'd0;
                    if (alloc_valid || map_wr_valid) begin
                        hold_wait <= 3'd0;
                    end else if (hold_wait != 3'd7) begin
                        hold_wait <= hold_wait + 3'd1;
                    end else if (pipeline_empty && (buffer_valid == 4'd0) && !sweep_busy) begin
                        hold_state <= next_found ? HOLD_SCAN : HOLD_FINISH;
                    end
                end

                HOLD_SCAN: begin
                    if (scan_advance) begin
                        scan_mask <= 4'd0;
                        scan_id   <= next_id;
                        if (!next_found) begin
                            hold_state <= HOLD_FINISH;
                        end
                    end else if (abort_issue) begin
                        scan_mask <= scan_mask | scan_bit;
                    end
                end

                default: begin
                    if (pipeline_empty && fifo_rst_core_n) begin
                        hold_state <= HOLD_IDLE;
                    end
                end
            endcase
        end
    end

    // ======================================================================
    // Unit clock gate
    // ======================================================================

    // The gate above every gate of the unit opens when any of them can, so
    // that no write below it is lost, and the unit's branch of the tree is
    // still at idle. The terms follow the gates in order; the table groups,
    // input buffers and status entries come in as the OR of their enables.
    wire unit_enable = map_wr_valid || alloc_valid || lookup_take || (|buffer_load) || issue ||
                       sweep_busy || alloc_in_valid || table_clear || s1_forward || drop_seen ||
                       !core_rst_sync_n || s1_valid || map_write || s2_valid || update_push ||
                       busy_enable || bank_enable || start_merge || start_read || answer_pending ||
                       hold_enable || map_in_valid || lookup_issue;

    clock_gate u_unit_gate (
        .clk         (core_clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

endmodule

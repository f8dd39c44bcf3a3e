// ==========================================================================
// dispatcher.v : ready lists, credits, identifiers and queue lanes
// ==========================================================================

module dispatcher (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire             close_old_valid,
    input  wire             close_new_valid,
    input  wire [2:0]       close_channel,
    input  wire [8:0]       close_old_entry,
    input  wire [18:0]      close_new_entry,
    input  wire [8*4-1:0]   expire_valid,
    input  wire [8*4*9-1:0] expire_entry,
    input  wire [39:0]      credit_limits,

    output reg  [8:0]       fill_time,

    output reg              read_valid,
    output wire [5:0]       read_die,
    output reg  [3:0]       read_generation,
    output wire             read_pair,
    output reg              read_last,
    input  wire [127:0]     read_data_even,
    input  wire [127:0]     read_data_odd,

    output wire [7:0]       q_wr_valid,
    output wire [7:0]       q_wr_two,
    output wire [8*128-1:0] q_wr_data0,
    output wire [8*128-1:0] q_wr_data1,
    input  wire [8*3-1:0]   q_room,
    input  wire [7:0]       q_ready,

    output wire [1:0]       alloc_valid,
    output wire [2*7-1:0]   alloc_id,
    output wire [2*3-1:0]   alloc_size,
    output wire [2*2-1:0]   alloc_chan,
    output wire [1:0]       map_wr_valid,
    output wire [2*7-1:0]   map_wr_id,
    output wire [1:0]       map_wr_pair,
    output wire [2*32-1:0]  map_wr_data,
    input  wire [1:0]       cred_ret_valid,
    input  wire [2*2-1:0]   cred_ret_chan,
    input  wire [1:0]       id_free_valid,
    input  wire [2*7-1:0]   id_free_id,
    input  wire [1:0]       hold,

    output reg  [7:0]       fill_latency_worst,
    input  wire             fill_latency_clear
);

    // Ready list entry: {stamp[8:0], by_count, size_minus_one[1:0],
    // generation[3:0], die[2:0]}
    localparam ENTRY_WIDTH = 19;
    localparam LIST_DEPTH  = 24;
    localparam SOURCES     = 6;

    integer i;
    genvar  c;
    genvar  h;
    genvar  e;
    genvar  g;

    // Lowest set bit of 128, as {found, index}, searched in groups of eight
    function [7:0] lowest_set;
        input [127:0] bits;
        reg   [15:0]  group_any;
        reg   [3:0]   group;
        reg   [7:0]   members;
        reg   [2:0]   member;
        integer       j;
        begin
            for (j = 0; j < 16; j = j + 1) begin
                group_any[j] = |bits[j*8 +: 8];
            end
            group = 4'd0;
            for (j = 15; j >= 0; j = j - 1) begin
                if (group_any[j]) begin
                    group = j[3:0];
                end
            end
            members = bits[group*8 +: 8];
            member  = 3'd0;
            for (j = 7; j >= 0; j = j - 1) begin
                if (members[j]) begin
                    member = j[2:0];
                end
            end
            lowest_set = {|group_any, group, member};
        end
    endfunction

    // ----------------------------------------------------------------------
    // Time base for the fill latency
    // ----------------------------------------------------------------------
    // Stamps are nine bits wide. Each ready list counts the wraps of the low
    // eight bits that its entries have seen, so an age is exact below 512
    // cycles and an entry that has seen two wraps is older than 255.
    always @(posedge clk) begin
        if (!rst_n) begin
            fill_time <= 9'd0;
        end else begin
            fill_time <= fill_time + 9'd1;
        end
    end

    wire fill_tick = (fill_time[7:0] == 8'hFF);

    // ----------------------------------------------------------------------
    // Pipeline registers after the scheduler
    // ----------------------------------------------------------------------
    reg         issue_first;
    reg [2:0]   issue_channel;
    reg [2:0]   issue_die;
    reg [1:0]   issue_size;
    reg [6:0]   issue_id;
    reg         issue_two;
    reg         issue_discard;
    reg         issue_by_count;
    reg [7:0]   issue_latency;

    reg         lane_valid;
    reg         lane_first;
    reg [2:0]   lane_channel;
    wire        lane_pair;
    reg [1:0]   lane_size;
    reg [6:0]   lane_id;
    reg         lane_two;
    reg         lane_discard;
    reg         lane_by_count;
    reg [7:0]   lane_latency;

    // A first pair reads slots 0 and 1 and a second pair slots 2 and 3.
    assign read_die  = {issue_channel, issue_die};
    assign read_pair = ~issue_first;
    assign lane_pair = ~lane_first;

    // A channel that is held or whose queue is in reset drops what it has
    // in flight. Its credits and identifiers come back through the aborts.
    wire       hold_any = |hold;
    wire [7:0] blocked  = {8{hold_any}} | ~q_ready;

    // ----------------------------------------------------------------------
    // Scheduler outputs, used by the per-channel state below
    // ----------------------------------------------------------------------
    reg        pick_valid;
    reg        pick_first;
    reg [2:0]  pick_channel;
    wire       pick_second;
    wire [1:0] allocate;

    assign allocate[0] = pick_first & ~pick_channel[2];
    assign allocate[1] = pick_first &  pick_channel[2];

    // ----------------------------------------------------------------------
    // Per-channel ready lists, credits and pending second pairs
    // ----------------------------------------------------------------------
    wire [7:0]     head_valid;
    wire [8*3-1:0] head_die;
    wire [8*4-1:0] head_generation;
    wire [8*2-1:0] head_size;
    wire [7:0]     head_by_count;
    wire [8*8-1:0] head_latency;
    wire [7:0]     credit_ok;
    wire [7:0]     room_first_ok;
    wire [7:0]     room_second_ok;

    reg  [7:0]     second_pending;
    reg  [7:0]     second_discard;
    reg  [8*2-1:0] second_age;
    reg  [8*3-1:0] second_die;
    reg  [8*4-1:0] second_generation;
    reg  [8*2-1:0] second_size;
    reg  [8*7-1:0] second_id;

    generate
        for (c = 0; c < 8; c = c + 1) begin : channel

            // ready list, eight banks of three rows
            wire [ENTRY_WIDTH-1:0] list_data [0:LIST_DEPTH-1];
            reg  [4:0]             write_pointer;
            reg  [4:0]             read_pointer;
            reg  [4:0]             fill;
            reg  [4:0]             older_once;
            reg  [4:0]             older_twice;

            // Pushes of one cycle share one close time, so their order among
            // themselves is free. They go to consecutive places, which fall
            // in different banks.
            wire [SOURCES-1:0] source_valid = {close_new_valid & (close_channel == c),
                                               close_old_valid & (close_channel == c),
                                               expire_valid[c*4 +: 4]};
            wire [SOURCES*ENTRY_WIDTH-1:0] source_data = {close_new_entry,
                                                          10'd0, close_old_entry,
                                                          10'd0, expire_entry[(c*4 + 3)*9 +: 9],
                                                          10'd0, expire_entry[(c*4 + 2)*9 +: 9],
                                                          10'd0, expire_entry[(c*4 + 1)*9 +: 9],
                                                          10'd0, expire_entry[(c*4 + 0)*9 +: 9]};

            reg [2:0]               pushes;
            reg [5:0]               place;
            reg [7:0]               bank_write;
            reg [8*2-1:0]           bank_row;
            reg [8*ENTRY_WIDTH-1:0] bank_data;
            integer                 j;
            integer                 b;

            // Each bank compares the place with its own number, so that no
            // part select is written at a computed position. Such a write
            // becomes a negative shift in the flattened netlist, which one
            // of the simulators reads as out of range.
            always @* begin
                pushes     = 3'd0;
                bank_write = 8'd0;
                bank_row   = 16'd0;
                bank_data  = {8*ENTRY_WIDTH{1'b0}};
                for (j = 0; j < SOURCES; j = j + 1) begin
                    place = {1'b0, write_pointer} + {3'd0, pushes};
                    if (place >= LIST_DEPTH) begin
                        place = place - LIST_DEPTH;
                    end
                    for (b = 0; b < 8; b = b + 1) begin
                        if (source_valid[j] & (place[2:0] == b[2:0])) begin
                            bank_write[b]                           = 1'b1;
                            bank_row[b*2 +: 2]                      = place[4:3];
                            bank_data[b*ENTRY_WIDTH +: ENTRY_WIDTH] = source_data[j*ENTRY_WIDTH +: ENTRY_WIDTH];
                        end
                    end
                    pushes = pushes + {2'd0, source_valid[j]};
                end
            end

            wire list_clock;

            clock_gate u_list_gate (
                .clk         (clk),
                .enable      (|source_valid),
                .test_enable (scan_en),
                .gated_clk   (list_clock)
            );

            // One gate for each entry, below the list's gate
            for (e = 0; e < LIST_DEPTH; e = e + 1) begin : entry
                wire entry_write = bank_write[e % 8] & (bank_row[(e % 8)*2 +: 2] == e / 8);
                wire entry_clock;

                clock_gate u_entry_gate (
                    .clk         (list_clock),
                    .enable      (entry_write),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clock)
                );

                reg [ENTRY_WIDTH-1:0] word;

                always @(posedge entry_clock) begin
                    word <= bank_data[(e % 8)*ENTRY_WIDTH +: ENTRY_WIDTH];
                end

                assign list_data[e] = word;
            end

            // channel state clock
            wire state_clock;

            // The pick is late in the cycle, so every sum it steers is formed
            // beforehand and the pick only chooses.
            wire       pop         = pick_first & (pick_channel == c);
            wire [5:0] write_sum   = {1'b0, write_pointer} + {3'd0, pushes};
            wire [4:0] fill_pushed = fill + {2'd0, pushes};
            wire [4:0] fill_next   = pop ? fill_pushed - 5'd1 : fill_pushed;
            wire [4:0] once_less   = older_once  - {4'd0, older_once != 5'd0};
            wire [4:0] twice_less  = older_twice - {4'd0, older_twice != 5'd0};
            wire [4:0] once_left   = pop ? once_less  : older_once;
            wire [4:0] twice_left  = pop ? twice_less : older_twice;
            wire [4:0] after_read  = (read_pointer == LIST_DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;

            // head size, held in a register for the pick
            reg  [1:0] head_size_held;
            wire       here_written  = bank_write[read_pointer[2:0]] &
                                       (bank_row[read_pointer[2:0]*2 +: 2] == read_pointer[4:3]);
            wire       after_written = bank_write[after_read[2:0]] &
                                       (bank_row[after_read[2:0]*2 +: 2] == after_read[4:3]);
            wire [1:0] size_here     = here_written  ? bank_data[read_pointer[2:0]*ENTRY_WIDTH + 7 +: 2] :
                                                       list_data[read_pointer][8:7];
            wire [1:0] size_after    = after_written ? bank_data[after_read[2:0]*ENTRY_WIDTH + 7 +: 2] :
                                                       list_data[after_read][8:7];

            always @(posedge state_clock) begin
                head_size_held <= pop ? size_after : size_here;
            end

            // Entries stand in close order, so those present at a wrap of the
            // stamp's low byte are the first ones. The two counts hold how
            // many, from the head, were present at the last wrap and at the
            // one before.
            always @(posedge state_clock) begin
                if (!rst_n) begin
                    write_pointer <= 5'd0;
                    read_pointer  <= 5'd0;
                    fill          <= 5'd0;
                    older_once    <= 5'd0;
                    older_twice   <= 5'd0;
                end else begin
                    write_pointer <= (write_sum >= LIST_DEPTH) ? write_sum[4:0] - LIST_DEPTH : write_sum[4:0];
                    read_pointer  <= pop ? after_read : read_pointer;
                    fill          <= fill_next;
                    older_once    <= fill_tick ? fill_next : once_left;
                    older_twice   <= fill_tick ? once_left : twice_left;
                end
            end

            wire [ENTRY_WIDTH-1:0] head = list_data[read_pointer];

            always @(posedge clk) begin
                if (rst_n) begin
                    assert ({1'b0, fill} + {3'd0, pushes} <= LIST_DEPTH);
                    assert (!(fill != 5'd0 && head_size_held != head[8:7]));
                    assert (older_once <= fill);
                    assert (older_twice <= older_once);
                end
            end

            assign head_valid[c]              = (fill != 5'd0);
            assign head_die[c*3 +: 3]         = head[2:0];
            assign head_generation[c*4 +: 4]  = head[6:3];
            assign head_size[c*2 +: 2]        = head_size_held;
            assign head_by_count[c]           = head[9];

            // Fill latency if started now. The stamp is the decision cycle,
            // two after the port, and the queue write comes two after the
            // start. A stamp whose low byte is all ones wrapped in the cycle
            // it was taken.
            wire [8:0] age       = fill_time - head[18:10];
            wire       wrap_then = (head[17:10] == 8'hFF);
            wire       two_wraps = (older_twice != 5'd0) | (wrap_then & (older_once != 5'd0));

            assign head_latency[c*8 +: 8] = (two_wraps | (age >= 9'd251)) ? 8'd255 : age[7:0] + 8'd4;

            // credits in use
            localparam [2:0] INDEX = c;

            reg  [4:0] used;
            wire [4:0] limit   = credit_limits[c*5 +: 5];
            wire       take    = pick_first & (pick_channel == c);
            wire       give    = cred_ret_valid[INDEX[2]] & (cred_ret_chan[INDEX[2]*2 +: 2] == INDEX[1:0]);
            wire [4:0] wanted  = {3'd0, head_size[c*2 +: 2]} + 5'd1;
            wire [4:0] taken   = used + wanted;
            wire [4:0] kept    = used - {4'd0, give};
            wire [4:0] grown   = taken - {4'd0, give};
            wire [5:0] free    = {1'b0, limit} - {1'b0, used};

            always @(posedge state_clock) begin
                if (!rst_n) begin
                    used <= 5'd0;
                end else begin
                    used <= take ? grown : kept;
                end
            end

            always @(posedge clk) begin
                if (rst_n) begin
                    assert (!(take && taken > limit));
                    assert (!(give && used == 5'd0));
                end
            end

            assign credit_ok[c] = ~free[5] & (free[4:0] >= wanted);

            // Descriptors started and not yet written, held in a register
            // formed a cycle ahead. The room the back end gives now is then
            // compared with it, two descriptors or one.
            reg  [3:0] in_flight;
            wire [3:0] issue_count = (read_valid  & (issue_channel == c)) ? (issue_two ? 4'd2 : 4'd1) : 4'd0;
            wire [3:0] flight_stay = issue_count;
            wire [3:0] first_need  = (head_size[c*2 +: 2] != 2'd0) ? 4'd2 : 4'd1;
            wire [3:0] second_need = (second_size[c*2 +: 2] == 2'd3) ? 4'd2 : 4'd1;
            wire       second_pop  = pick_second & (pick_channel == c);
            wire [3:0] room        = {1'b0, q_room[c*3 +: 3]};
            wire       room_one    = (room > in_flight);
            wire       room_two    = (room > in_flight + 4'd1);

            always @(posedge state_clock) begin
                if (!rst_n) begin
                    in_flight <= 4'd0;
                end else begin
                    in_flight <= pop        ? flight_stay + first_need  :
                                 second_pop ? flight_stay + second_need :
                                              flight_stay;
                end
            end

            // Pointers, counts, credits and the descriptors in flight only
            // move while the channel has entries, pushes, a pending second
            // pair, a pair in flight or a credit return. The wrap counts
            // never exceed the fill, so an empty list has nothing to age.
            clock_gate u_state_gate (
                .clk         (clk),
                .enable      (~rst_n | (|source_valid) | head_valid[c] | second_pending[c] |
                              (in_flight != 4'd0) | give),
                .test_enable (scan_en),
                .gated_clk   (state_clock)
            );

            assign room_first_ok[c]  = head_size[c*2 +: 2] != 2'd0 ? room_two : room_one;
            assign room_second_ok[c] = second_size[c*2 +: 2] == 2'd3 ? room_two : room_one;
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Batch identifier free lists, one per half
    // ----------------------------------------------------------------------
    // The next identifier is found a cycle ahead. When it is taken, the one
    // after it is found with the taken bit masked, so that a later free of a
    // lower identifier cannot hand out the same one twice.
    wire [1:0]     id_available;
    wire [2*7-1:0] id_next;

    generate
        for (h = 0; h < 2; h = h + 1) begin : half
            wire [127:0] free_map;
            reg  [6:0]   next_id;
            reg          next_valid;
            wire [127:0] next_bit     = 128'd1 << next_id;
            wire [127:0] returned_bit = id_free_valid[h] ? (128'd1 << id_free_id[h*7 +: 7]) : 128'd0;
            wire [127:0] remaining    = free_map & ~next_bit;
            wire [7:0]   lowest       = lowest_set(free_map);
            wire [7:0]   after        = lowest_set(remaining);
            wire         map_enable   = ~rst_n | id_free_valid[h] | (|head_valid[h*4 +: 4]);
            wire         map_clock;
            wire         next_clock;
            reg          map_clocked;

            clock_gate u_map_gate (
                .clk         (clk),
                .enable      (map_enable),
                .test_enable (scan_en),
                .gated_clk   (map_clock)
            );

            // The next identifier follows the map a cycle late, so its gate
            // stays open for one cycle after the map's.
            always @(posedge clk) begin
                map_clocked <= map_enable;
            end

            clock_gate u_next_gate (
                .clk         (clk),
                .enable      (map_enable | map_clocked),
                .test_enable (scan_en),
                .gated_clk   (next_clock)
            );

            // The map changes only at the identifier handed out, which is
            // the registered next one, and at the one returned, so each
            // group of 16 has a gate below the map's.
            for (g = 0; g < 8; g = g + 1) begin : map_group
                wire group_clock;

                clock_gate u_group_gate (
                    .clk         (map_clock),
                    .enable      (~rst_n | (id_free_valid[h] & (id_free_id[h*7 + 4 +: 3] == g)) |
                                  ((|head_valid[h*4 +: 4]) & (next_id[6:4] == g))),
                    .test_enable (scan_en),
                    .gated_clk   (group_clock)
                );

                reg [15:0] group_map;

                always @(posedge group_clock) begin
                    if (!rst_n) begin
                        group_map <= 16'hFFFF;
                    end else begin
                        group_map <= (allocate[h] ? remaining[g*16 +: 16] : group_map) | returned_bit[g*16 +: 16];
                    end
                end

                assign free_map[g*16 +: 16] = group_map;
            end

            always @(posedge next_clock) begin
                if (!rst_n) begin
                    next_id    <= 7'd0;
                    next_valid <= 1'b1;
                end else begin
                    next_id    <= allocate[h] ? after[6:0] : lowest[6:0];
                    next_valid <= allocate[h] ? after[7]   : lowest[7];
                end
            end

            always @(posedge clk) begin
                if (rst_n) begin
                    assert (!(id_free_valid[h] && |(free_map & returned_bit)));
                end
            end

            assign id_available[h]   = next_valid;
            assign id_next[h*7 +: 7] = next_id;
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Scheduler
    // ----------------------------------------------------------------------
    // A first pair goes ahead of the second pairs of other channels' batches,
    // unless a second pair has waited three cycles or is being dropped.
    reg  [2:0] round_robin;
    reg  [7:0] first_ready;
    reg  [7:0] second_ready;
    reg  [7:0] urgent;
    reg  [7:0] candidates;
    reg        use_urgent;
    reg        use_first;
    reg  [2:0] probe;

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            first_ready[i]  = head_valid[i] & ~second_pending[i] & ~blocked[i] & credit_ok[i] &
                              room_first_ok[i] & id_available[i / 4];
            second_ready[i] = second_pending[i] & (second_discard[i] | (~blocked[i] & room_second_ok[i]));
            urgent[i]       = second_ready[i] & (second_discard[i] | (second_age[i*2 +: 2] == 2'd3));
        end

        use_urgent = |urgent;
        use_first  = ~use_urgent & |first_ready;
        candidates = use_urgent ? urgent : (use_first ? first_ready : second_ready);

        pick_valid   = 1'b0;
        pick_channel = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            probe = round_robin + i[2:0];
            if (candidates[probe]) begin
                pick_valid   = 1'b1;
                pick_channel = probe;
            end
        end
        pick_first = pick_valid & use_first;
    end

    assign pick_second = pick_valid & ~use_first;

    wire [7:0] pick_latency = head_latency[pick_channel*8 +: 8];

    // Pick state moves only while a list has entries or a second pair waits
    wire pick_clock;

    clock_gate u_pick_gate (
        .clk         (clk),
        .enable      (~rst_n | (|head_valid) | (|second_pending)),
        .test_enable (scan_en),
        .gated_clk   (pick_clock)
    );

    always @(posedge pick_clock) begin
        if (!rst_n) begin
            round_robin <= 3'd0;
        end else if (pick_valid) begin
            round_robin <= pick_channel + 3'd1;
        end
    end

    // ----------------------------------------------------------------------
    // Pending second pairs
    // ----------------------------------------------------------------------
    wire [7:0] second_set;
    wire [7:0] second_clear;
    wire [7:0] head_large;
    wire       second_clock;

    generate
        for (c = 0; c < 8; c = c + 1) begin : second
            assign head_large[c]   = head_size[c*2 + 1];
            assign second_set[c]   = pick_first & (pick_channel == c) & head_large[c];
            assign second_clear[c] = pick_second & (pick_channel == c);
        end
    endgenerate

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (|(head_valid & head_large)),
        .test_enable (scan_en),
        .gated_clk   (second_clock)
    );

    always @(posedge pick_clock) begin
        if (!rst_n) begin
            second_pending <= 8'd0;
            second_discard <= 8'd0;
            second_age     <= 16'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                second_pending[i] <= second_set[i] | (second_pending[i] & ~second_clear[i]);
                second_discard[i] <= ~second_set[i] & (second_discard[i] | (second_pending[i] & blocked[i]));
                if (second_set[i]) begin
                    second_age[i*2 +: 2] <= 2'd0;
                end else if (second_pending[i] & (second_age[i*2 +: 2] != 2'd3)) begin
                    second_age[i*2 +: 2] <= second_age[i*2 +: 2] + 2'd1;
                end
            end
        end
    end

    always @(posedge second_clock) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (second_set[i]) begin
                second_die[i*3 +: 3]        <= head_die[i*3 +: 3];
                second_generation[i*4 +: 4] <= head_generation[i*4 +: 4];
                second_size[i*2 +: 2]       <= head_size[i*2 +: 2];
                second_id[i*7 +: 7]         <= id_next[(i / 4)*7 +: 7];
            end
        end
    end

    // ----------------------------------------------------------------------
    // Issue register: slot read request and batch start
    // ----------------------------------------------------------------------
    // The gates of the issue, second pair and free map registers open on
    // registered state that covers every load. The pick itself comes too
    // late in the cycle for a gate enable.
    wire issue_clock;

    clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (|head_valid | |second_pending),
        .test_enable (scan_en),
        .gated_clk   (issue_clock)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= pick_valid;
        end
    end

    always @(posedge issue_clock) begin
        issue_first     <= pick_first;
        issue_channel   <= pick_channel;
        issue_by_count  <= pick_first & head_by_count[pick_channel];
        issue_latency   <= pick_latency;
        if (pick_first) begin
            issue_die       <= head_die[pick_channel*3 +: 3];
            read_generation <= head_generation[pick_channel*4 +: 4];
            issue_size      <= head_size[pick_channel*2 +: 2];
            issue_id        <= id_next[pick_channel[2]*7 +: 7];
            read_last       <= ~head_size[pick_channel*2 + 1];
            issue_two       <= (head_size[pick_channel*2 +: 2] != 2'd0);
            issue_discard   <= 1'b0;
        end else begin
            issue_die       <= second_die[pick_channel*3 +: 3];
            read_generation <= second_generation[pick_channel*4 +: 4];
            issue_size      <= second_size[pick_channel*2 +: 2];
            issue_id        <= second_id[pick_channel*7 +: 7];
            read_last       <= 1'b1;
            issue_two       <= (second_size[pick_channel*2 +: 2] == 2'd3);
            issue_discard   <= second_discard[pick_channel];
        end
    end

    // ----------------------------------------------------------------------
    // Lane register
    // ----------------------------------------------------------------------
    // The pair's slot data comes out of the macros in this cycle and is
    // written to its queue and to the map straight away. A stage less keeps
    // each pair's queue room taken for two cycles, not three, which shortens
    // every queue's refill loop by a core cycle.
    wire lane_clock;

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (lane_clock)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_valid <= 1'b0;
        end else begin
            lane_valid <= read_valid;
        end
    end

    always @(posedge lane_clock) begin
        lane_first    <= issue_first;
        lane_channel  <= issue_channel;
        lane_size     <= issue_size;
        lane_id       <= issue_id;
        lane_two      <= issue_two;
        lane_discard  <= issue_discard | blocked[issue_channel];
        lane_by_count <= issue_by_count;
        lane_latency  <= issue_latency;
    end

    // ----------------------------------------------------------------------
    // Batch start and map write
    // ----------------------------------------------------------------------
    wire [2:0]  start_size = {1'b0, issue_size} + 3'd1;
    wire [15:0] map_even   = read_data_even[92:77];
    wire [15:0] map_odd    = lane_two ? read_data_odd[92:77] : 16'd0;

    assign alloc_valid  = {2{read_valid & issue_first}} & {issue_channel[2], ~issue_channel[2]};
    assign alloc_id     = {2{issue_id}};
    assign alloc_size   = {2{start_size}};
    assign alloc_chan   = {2{issue_channel[1:0]}};

    assign map_wr_valid = {2{lane_valid}} & {lane_channel[2], ~lane_channel[2]};
    assign map_wr_id    = {2{lane_id}};
    assign map_wr_pair  = map_wr_valid & {2{lane_pair}};
    assign map_wr_data  = {2{map_odd, map_even}};

    // ----------------------------------------------------------------------
    // Queue write
    // ----------------------------------------------------------------------
    wire         lane_write = lane_valid & ~lane_discard & ~blocked[lane_channel];
    wire [127:0] sub_even   = {read_data_even[127:93], lane_id, lane_pair, 1'b0, lane_size, 5'd0,
                               read_data_even[76:0]};
    wire [127:0] sub_odd    = {read_data_odd[127:93],  lane_id, lane_pair, 1'b1, lane_size, 5'd0,
                               read_data_odd[76:0]};

    assign q_wr_valid = {8{lane_write}} & (8'd1 << lane_channel);
    assign q_wr_two   = q_wr_valid & {8{lane_two}};
    // Each channel's queue sees the lane data only while the lane is for
    // it, so that the long buses to the other seven stay still.
    generate
        for (c = 0; c < 8; c = c + 1) begin : lane_isolation
            wire lane_here = (lane_channel == c);

            assign q_wr_data0[c*128 +: 128] = sub_even & {128{lane_here}};
            assign q_wr_data1[c*128 +: 128] = sub_odd  & {128{lane_here}};
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Worst fill latency
    // ----------------------------------------------------------------------
    wire record = lane_write & lane_first & lane_by_count;
    wire latency_clock;

    clock_gate u_latency_gate (
        .clk         (clk),
        .enable      (~rst_n | fill_latency_clear | lane_valid),
        .test_enable (scan_en),
        .gated_clk   (latency_clock)
    );

    always @(posedge latency_clock) begin
        if (!rst_n) begin
            fill_latency_worst <= 8'd0;
        end else if (fill_latency_clear) begin
            fill_latency_worst <= record ? lane_latency : 8'd0;
        end else if (record & (lane_latency > fill_latency_worst)) begin
            fill_latency_worst <= lane_latency;
        end
    end

endmodule

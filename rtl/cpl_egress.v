// ==========================================================================
// cpl_egress.v : completion port arbiter, query answers, counters
// ==========================================================================

module cpl_egress (
    input  wire         core_clk,
    input  wire         scan_en,
    input  wire         core_rst_sync_n,

    input  wire [1:0]   parent_valid,
    input  wire [67:0]  parent_data,
    output wire [1:0]   parent_stop,

    input  wire         query_valid,
    output wire         query_ready,
    input  wire [11:0]  query_data,
    output wire [1:0]   lookup_valid,
    input  wire [1:0]   lookup_ready,
    output wire [8:0]   lookup_entry,
    output wire [1:0]   lookup_tag,
    input  wire [1:0]   map_answer_valid,
    input  wire [3:0]   map_answer_tag,
    input  wire [31:0]  map_answer_data,
    input  wire [1:0]   status_answer_valid,
    input  wire [3:0]   status_answer_tag,
    input  wire [61:0]  status_answer_data,

    input  wire         err_valid,
    output wire         err_ready,
    input  wire [26:0]  err_data,

    input  wire [15:0]  drop_count_north,
    input  wire [15:0]  drop_count_south,
    input  wire [7:0]   fill_latency_worst,
    output wire         fill_latency_clear,

    output wire         cpl_valid,
    input  wire         cpl_ready,
    output wire [63:0]  cpl_data
);

    // Output arbiter sources
    localparam SOURCE_PARENT0 = 0;
    localparam SOURCE_PARENT1 = 1;
    localparam SOURCE_ANSWER  = 2;
    localparam SOURCE_ERROR   = 3;

    reg  [3:0]  source_grant;
    wire [3:0]  source_valid;
    wire        arbiter_open;
    wire        busy_clk;

    // ======================================================================
    // Parent completion FIFOs
    // ======================================================================

    // Six entries each: the counter bank may still deliver three
    // completions in flight and one just accepted after stop rises at
    // three entries.
    wire [67:0] parent_head;

    wire unit_clk;

    genvar bank;
    genvar member;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : parent_fifo
            localparam [0:0] BANK_BIT = bank;

            reg  [2:0]      write_pointer;
            reg  [2:0]      read_pointer;
            reg  [2:0]      count;
            reg             stop;
            wire [6*34-1:0] store;
            wire            push       = parent_valid[bank];
            wire            pop        = source_grant[bank];
            wire [2:0]      count_next = count + {2'b00, push} - {2'b00, pop};

            always @(posedge busy_clk) begin
                if (!core_rst_sync_n) begin
                    write_pointer <= 3'd0;
                    read_pointer  <= 3'd0;
                    count         <= 3'd0;
                    stop          <= 1'b0;
                end else begin
                    if (push) begin
                        write_pointer <= (write_pointer == 3'd5) ? 3'd0 : write_pointer + 3'd1;
                    end
                    if (pop) begin
                        read_pointer <= (read_pointer == 3'd5) ? 3'd0 : read_pointer + 3'd1;
                    end
                    count <= count_next;
                    stop  <= (count_next >= 3'd3);
                end
            end

            for (member = 0; member < 6; member = member + 1) begin : parent_entry
                wire       entry_clk;
                reg [32:0] word;

                clock_gate u_gate (
                    .clk         (unit_clk),
                    .enable      (push && (write_pointer == member)),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    word <= {parent_data[bank*34+26 +: 8], parent_data[bank*34 +: 25]};
                end

                // Bit 25 is tag[0], the bank of the counter that sent it,
                // so it is not stored
                assign store[member*34 +: 34] = {word[32:25], BANK_BIT, word[24:0]};
            end

            assign parent_stop[bank]          = stop;
            assign source_valid[bank]         = (count != 3'd0);
            assign parent_head[bank*34 +: 34] = store[read_pointer*34 +: 34];
        end
    endgenerate

    // ======================================================================
    // Query tracker
    // ======================================================================

    // Answers leave in query order. A sub-op status query collects its map
    // part from the unit of its half and its status part from the bank of
    // its identifier's bit 0, in either order. A block counter query is
    // complete when it is taken. A status read waits at most two cycles at
    // its bank and never for completions, so at one query per cycle the
    // tracker holds at most nine entries while the port is ready.
    localparam TRACK_DEPTH = 12;

    reg  [3:0]  track_alloc;
    reg  [3:0]  track_head;
    reg  [3:0]  track_count;
    reg  [15:0] error_count;
    reg  [15:0] counter_value;

    // Query word {0, type, locator} or {0, type, select, 0}
    wire        query_take    = query_valid && query_ready;
    wire        query_counter = query_data[10];
    wire [9:0]  query_locator = query_data[9:0];
    wire [2:0]  query_select  = query_data[9:7];
    wire        answer_pop    = source_grant[SOURCE_ANSWER];
    wire        error_take    = err_valid && err_ready;

    // An error waiting at this port is counted before a later query
    // reads the error count.
    assign query_ready        = (track_count != TRACK_DEPTH) && lookup_ready[0] && lookup_ready[1] && !err_valid;
    assign lookup_valid[0]    = query_take && !query_counter && !query_locator[9];
    assign lookup_valid[1]    = query_take && !query_counter &&  query_locator[9];
    assign lookup_entry       = query_locator[8:0];
    assign fill_latency_clear = query_take && query_counter && (query_select == 3'd2);

    // Lookup tag {bank, half}
    // A unit answers its lookups from the map in the order taken, and a
    // bank answers the reads of each unit in the order queued, so every
    // answer belongs to the oldest entry of its tag that still waits for
    // that part. The tag names the stream and not the entry.
    assign lookup_tag = {query_locator[2], query_locator[9]};

    always @(*) begin
        case (query_select)
            3'd0:    counter_value = drop_count_north;
            3'd1:    counter_value = drop_count_south;
            3'd2:    counter_value = {8'd0, fill_latency_worst};
            3'd3:    counter_value = error_count;
            default: counter_value = 16'd0;
        endcase
    end

    always @(posedge core_clk) begin
        if (core_rst_sync_n && query_valid) begin
            assert (!query_data[11]);
        end
    end

    always @(posedge busy_clk) begin
        if (!core_rst_sync_n) begin
            track_alloc <= 4'd0;
            track_head  <= 4'd0;
            track_count <= 4'd0;
        end else begin
            if (query_take) begin
                track_alloc <= (track_alloc == TRACK_DEPTH - 1) ? 4'd0 : track_alloc + 4'd1;
            end
            if (answer_pop) begin
                track_head <= (track_head == TRACK_DEPTH - 1) ? 4'd0 : track_head + 4'd1;
            end
            track_count <= track_count + {3'b000, query_take} - {3'b000, answer_pop};
        end
    end

    // Error count
    wire error_clk;

    clock_gate u_error_gate (
        .clk         (unit_clk),
        .enable      (error_take || !core_rst_sync_n),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    always @(posedge error_clk) begin
        if (!core_rst_sync_n) begin
            error_count <= 16'd0;
        end else if (error_count != 16'hFFFF) begin
            error_count <= error_count + 16'd1;
        end
    end

    // Oldest waiting entry of each answer's tag
    wire [TRACK_DEPTH-1:0]   map_waiting;
    wire [TRACK_DEPTH-1:0]   status_waiting;
    wire [2*TRACK_DEPTH-1:0] entry_tag;
    wire [TRACK_DEPTH-1:0]   map_match [0:1];
    wire [TRACK_DEPTH-1:0]   status_match [0:1];
    wire [TRACK_DEPTH-1:0]   map_pick [0:1];
    wire [TRACK_DEPTH-1:0]   status_pick [0:1];
    wire [TRACK_DEPTH-1:0]   from_head = {TRACK_DEPTH{1'b1}} << track_head;

    function [TRACK_DEPTH-1:0] first_from_head;
        input [TRACK_DEPTH-1:0] candidates;
        input [TRACK_DEPTH-1:0] head_mask;
        reg   [TRACK_DEPTH-1:0] later;
        begin
            later = candidates & head_mask;
            if (later != {TRACK_DEPTH{1'b0}}) begin
                first_from_head = later & (~later + 1'b1);
            end else begin
                first_from_head = candidates & (~candidates + 1'b1);
            end
        end
    endfunction

    genvar source;
    generate
        for (source = 0; source < 2; source = source + 1) begin : answer_source
            for (member = 0; member < TRACK_DEPTH; member = member + 1) begin : match
                assign map_match[source][member]    = map_waiting[member] &&
                                                      (entry_tag[member*2 +: 2] == map_answer_tag[source*2 +: 2]);
                assign status_match[source][member] = status_waiting[member] &&
                                                      (entry_tag[member*2 +: 2] == status_answer_tag[source*2 +: 2]);
            end

            assign map_pick[source]    = first_from_head(map_match[source], from_head) &
                                         {TRACK_DEPTH{map_answer_valid[source]}};
            assign status_pick[source] = first_from_head(status_match[source], from_head) &
                                         {TRACK_DEPTH{status_answer_valid[source]}};
        end
    endgenerate

    // Tracker entries
    wire [TRACK_DEPTH-1:0]    entry_ready;
    wire [TRACK_DEPTH*64-1:0] entry_answer;

    generate
        for (member = 0; member < TRACK_DEPTH; member = member + 1) begin : track_entry
            reg         counter_kind;
            reg         map_wait;
            reg         status_wait;
            reg  [9:0]  locator;
            reg  [15:0] map_part;
            reg  [30:0] status_part;
            wire        allocate_clk;
            wire        map_clk;
            wire        status_clk;

            wire        allocate   = query_take && (track_alloc == member);
            wire        map0       = map_pick[0][member];
            wire        map1       = map_pick[1][member];
            wire        status0    = status_pick[0][member];
            wire        status1    = status_pick[1][member];
            wire        status_in  = status0 || status1;

            // One gate for each field group, opened only in the cycles that
            // write it, so no field has a hold term
            clock_gate u_allocate_gate (
                .clk         (unit_clk),
                .enable      (allocate),
                .test_enable (scan_en),
                .gated_clk   (allocate_clk)
            );

            clock_gate u_map_gate (
                .clk         (unit_clk),
                .enable      (map0 || map1),
                .test_enable (scan_en),
                .gated_clk   (map_clk)
            );

            clock_gate u_status_gate (
                .clk         (unit_clk),
                .enable      (allocate || status_in),
                .test_enable (scan_en),
                .gated_clk   (status_clk)
            );

            always @(posedge allocate_clk) begin
                counter_kind <= query_counter;
                locator      <= query_locator;
            end

            always @(posedge map_clk) begin
                map_part <= map1 ? map_answer_data[31:16] : map_answer_data[15:0];
            end

            // An answer to a counter query reads only bits [15:0], so bits
            // [30:16] take the status answer lanes in every opening.
            always @(posedge status_clk) begin
                status_part[30:16] <= status1 ? status_answer_data[61:47] : status_answer_data[30:16];
                status_part[15:0]  <= !status_in ? counter_value :
                                      status1    ? status_answer_data[46:31] :
                                                   status_answer_data[15:0];
            end

            // Waiting flags
            // A free entry waits for nothing, so an answer can only pick
            // an entry between the head and the next allocation.
            always @(posedge busy_clk) begin
                if (!core_rst_sync_n) begin
                    map_wait    <= 1'b0;
                    status_wait <= 1'b0;
                end else if (allocate) begin
                    map_wait    <= !query_counter;
                    status_wait <= !query_counter;
                end else begin
                    if (map0 || map1) begin
                        map_wait <= 1'b0;
                    end
                    if (status_in) begin
                        status_wait <= 1'b0;
                    end
                end
            end

            assign map_waiting[member]            = map_wait;
            assign status_waiting[member]         = status_wait;
            assign entry_tag[member*2 +: 2]       = {locator[2], locator[9]};
            assign entry_ready[member]            = !map_wait && !status_wait;
            assign entry_answer[member*64 +: 64] = counter_kind ?
                {2'b01, 1'b1, locator[9:7], 42'd0, status_part[15:0]} :
                {2'b01, 1'b0, map_part, status_part, locator, 4'd0};
        end
    endgenerate

    assign source_valid[SOURCE_ANSWER] = (track_count != 4'd0) && entry_ready[track_head];
    assign source_valid[SOURCE_ERROR]  = err_valid;
    assign err_ready                   = source_grant[SOURCE_ERROR];

    // ======================================================================
    // Output arbiter
    // ======================================================================

    // Error words go first and answers next, because both hold the command
    // port while they wait, and there is at most one of them for each
    // descriptor taken. The two parent FIFOs share the other cycles in turn.
    reg         parent_last;
    reg  [63:0] source_word;

    wire        command_source = source_valid[SOURCE_ERROR] || source_valid[SOURCE_ANSWER];
    wire        parent0_first  = !source_valid[SOURCE_PARENT1] || parent_last;

    always @(*) begin
        source_grant                 = 4'b0000;
        source_grant[SOURCE_ERROR]   = arbiter_open && source_valid[SOURCE_ERROR];
        source_grant[SOURCE_ANSWER]  = arbiter_open && source_valid[SOURCE_ANSWER] && !source_valid[SOURCE_ERROR];
        source_grant[SOURCE_PARENT0] = arbiter_open && !command_source && source_valid[SOURCE_PARENT0] && parent0_first;
        source_grant[SOURCE_PARENT1] = arbiter_open && !command_source && source_valid[SOURCE_PARENT1] &&
                                       !(source_valid[SOURCE_PARENT0] && parent0_first);
    end

    always @(*) begin
        case (1'b1)
            source_grant[SOURCE_PARENT0]: source_word = {2'b00, parent_head[33:0],  28'd0};
            source_grant[SOURCE_PARENT1]: source_word = {2'b00, parent_head[67:34], 28'd0};
            source_grant[SOURCE_ANSWER]:  source_word = entry_answer[track_head*64 +: 64];
            default:                      source_word = {2'b10, err_data[25:16], err_data[26], 35'd0, err_data[15:0]};
        endcase
    end

    always @(posedge busy_clk) begin
        if (!core_rst_sync_n) begin
            parent_last <= 1'b1;
        end else if (source_grant[SOURCE_PARENT0] || source_grant[SOURCE_PARENT1]) begin
            parent_last <= source_grant[SOURCE_PARENT1];
        end
    end

    // ======================================================================
    // Skid buffer to the completion port
    // ======================================================================

    reg         out_valid;
    reg  [63:0] out_data;
    reg         skid_valid;
    reg  [63:0] skid_data;

    wire        in_valid  = (source_grant != 4'b0000);
    wire        out_free  = !out_valid || cpl_ready;
    wire        out_load  = out_free && (skid_valid || in_valid);
    wire        skid_load = !out_free && in_valid;
    wire        out_clk;
    wire        skid_clk;

    assign arbiter_open = !skid_valid;

    // Port state clock
    // FIFO pointers, the query tracker, the arbiter and the port valids only
    // change while a source offers or holds work or the port is loaded.
    wire busy_enable = !core_rst_sync_n || (|parent_valid) || source_valid[SOURCE_PARENT0] ||
                       source_valid[SOURCE_PARENT1] || query_valid || (track_count != 4'd0) ||
                       (|map_answer_valid) || (|status_answer_valid) || err_valid || out_valid ||
                       skid_valid;

    clock_gate u_busy_gate (
        .clk         (unit_clk),
        .enable      (busy_enable),
        .test_enable (scan_en),
        .gated_clk   (busy_clk)
    );

    clock_gate u_out_gate (
        .clk         (unit_clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    clock_gate u_skid_gate (
        .clk         (unit_clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge out_clk) begin
        out_data <= skid_valid ? skid_data : source_word;
    end

    always @(posedge skid_clk) begin
        skid_data <= source_word;
    end

    always @(posedge busy_clk) begin
        if (!core_rst_sync_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_free) begin
            out_valid  <= skid_valid || in_valid;
            skid_valid <= 1'b0;
        end else if (in_valid) begin
            skid_valid <= 1'b1;
        end
    end

    // Unit clock gate
    // The gate above every gate of the unit opens when any of them can, so
    // that no write below it is lost, and the unit's branch of the tree is
    // still at idle. The parent FIFO entries and the tracker entries load
    // only on terms of the busy enable.
    wire unit_enable = busy_enable || error_take || out_load || skid_load;

    clock_gate u_unit_gate (
        .clk         (core_clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // The reset reaches the port at once, not at the next clock edge.
    assign cpl_valid = out_valid && core_rst_sync_n;
    assign cpl_data  = out_data;

endmodule

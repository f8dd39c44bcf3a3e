// ==========================================================================
// gate_enable.sv : release 1.2 gate enables against their write terms
// ==========================================================================

`timescale 1ns/1ps

`define DESIGN smolyan_mps_tb.dut
`define WINDOW `DESIGN.u_window_engine
`define DISPATCH `DESIGN.u_dispatcher

// Completion table entries of one unit, numbered from BASE
`define TABLE_GATES(UNIT, NAME, BASE) \
    for (genvar group = 0; group < 16; group++) begin : table_group \
        for (genvar member = 0; member < 8; member++) begin : table_entry \
            localparam int ENTRY = group * 8 + member; \
            wire [6:0] stage_id   = UNIT.s1_data[39:33]; \
            wire [1:0] stage_slot = UNIT.s1_data[32:31]; \
            wire       swept      = UNIT.sweep_busy & (UNIT.sweep_addr % 128 == ENTRY); \
            wire       allocated  = UNIT.alloc_in_valid & (UNIT.alloc_in_id == ENTRY); \
            wire       held_back  = UNIT.map_in_valid & (UNIT.map_in_id == stage_id); \
            wire       completed  = UNIT.s1_valid & ~UNIT.s1_lookup & ~held_back & (stage_id == ENTRY) & \
                                    UNIT.table_group[group].table_entry[member].pending[stage_slot]; \
            always @(posedge core_clk) begin \
                if (comparing) begin \
                    check(TABLE, BASE + ENTRY, swept | allocated | completed, \
                          UNIT.table_group[group].table_entry[member].u_entry_gate.enable, \
                          $sformatf("%s entry %0d: sweep %b, allocation %b, completion %b", NAME, ENTRY, \
                                    swept, allocated, completed)); \
                    check(ALLOCATION, BASE + ENTRY, allocated & ~swept, \
                          UNIT.table_group[group].table_entry[member].u_alloc_gate.enable, \
                          $sformatf("%s entry %0d: sweep %b, allocation %b", NAME, ENTRY, swept, allocated)); \
                end \
            end \
        end \
    end

// Read queue entry gates of one unit, numbered from BASE. The write
// pointer of each queue is counted here from the pushes since the last
// core reset, not read from the queue.
`define READ_GATES(UNIT, NAME, BASE) \
    for (genvar bank = 0; bank < 2; bank++) begin : read_bank \
        wire       pushed = UNIT.s2_valid & UNIT.s2_lookup & (UNIT.s2_data[33] == bank); \
        logic [2:0] pointer; \
        always @(posedge core_clk) begin \
            if (UNIT.core_rst_sync_n === 1'b0) begin \
                pointer <= 3'd0; \
            end else if (UNIT.core_rst_sync_n !== 1'b1) begin \
                pointer <= 3'bxxx; \
            end else if (pushed === 1'b1) begin \
                pointer <= (pointer == 3'd5) ? 3'd0 : pointer + 3'd1; \
            end else if (pushed !== 1'b0) begin \
                pointer <= 3'bxxx; \
            end \
        end \
        for (genvar member = 0; member < 6; member++) begin : read_entry \
            wire written = pushed & (pointer == member); \
            always @(posedge core_clk) begin \
                if (comparing) begin \
                    check(READ, BASE + bank * 6 + member, written, \
                          UNIT.read_queue[bank].read_entry[member].u_gate.enable, \
                          $sformatf("%s bank %0d entry %0d: push %b, write pointer %0d", NAME, bank, member, \
                                    pushed, pointer)); \
                end \
            end \
        end \
    end

// Lookup queue entry gates of one unit, numbered from BASE. A take is
// the transfer at the unit's lookup port, and the write pointer is
// counted here from the takes since the last core reset, not read from
// the queue.
`define LOOKUP_GATES(UNIT, NAME, BASE) \
    wire        taken = UNIT.lookup_valid & UNIT.lookup_ready; \
    logic [1:0] pointer; \
    always @(posedge core_clk) begin \
        if (UNIT.core_rst_sync_n === 1'b0) begin \
            pointer <= 2'd0; \
        end else if (UNIT.core_rst_sync_n !== 1'b1) begin \
            pointer <= 2'bxx; \
        end else if (taken === 1'b1) begin \
            pointer <= pointer + 2'd1; \
        end else if (taken !== 1'b0) begin \
            pointer <= 2'bxx; \
        end \
    end \
    for (genvar member = 0; member < 4; member++) begin : queue_entry \
        wire written = taken & (pointer == member); \
        always @(posedge core_clk) begin \
            if (comparing) begin \
                check(LOOKUP, BASE + member, written, UNIT.lookup_entry_slot[member].u_gate.enable, \
                      $sformatf("%s entry %0d: take %b, write pointer %0d", NAME, member, taken, pointer)); \
            end \
        end \
    end

// Every gate below the completion unit's own gate, and the registers
// that it clocks directly
`define CPL_UNIT_TERMS(UNIT) \
    (UNIT.u_map_in_gate.enable | UNIT.u_alloc_in_gate.enable | \
     UNIT.lookup_entry_slot[0].u_gate.enable | UNIT.lookup_entry_slot[1].u_gate.enable | \
     UNIT.lookup_entry_slot[2].u_gate.enable | UNIT.lookup_entry_slot[3].u_gate.enable | \
     UNIT.input_buffer[0].u_entry0_gate.enable | UNIT.input_buffer[0].u_entry1_gate.enable | \
     UNIT.input_buffer[1].u_entry0_gate.enable | UNIT.input_buffer[1].u_entry1_gate.enable | \
     UNIT.input_buffer[2].u_entry0_gate.enable | UNIT.input_buffer[2].u_entry1_gate.enable | \
     UNIT.input_buffer[3].u_entry0_gate.enable | UNIT.input_buffer[3].u_entry1_gate.enable | \
     UNIT.u_s1_gate.enable | \
     UNIT.table_group[0].u_gate.enable  | UNIT.table_group[1].u_gate.enable  | \
     UNIT.table_group[2].u_gate.enable  | UNIT.table_group[3].u_gate.enable  | \
     UNIT.table_group[4].u_gate.enable  | UNIT.table_group[5].u_gate.enable  | \
     UNIT.table_group[6].u_gate.enable  | UNIT.table_group[7].u_gate.enable  | \
     UNIT.table_group[8].u_gate.enable  | UNIT.table_group[9].u_gate.enable  | \
     UNIT.table_group[10].u_gate.enable | UNIT.table_group[11].u_gate.enable | \
     UNIT.table_group[12].u_gate.enable | UNIT.table_group[13].u_gate.enable | \
     UNIT.table_group[14].u_gate.enable | UNIT.table_group[15].u_gate.enable | \
     UNIT.u_s2_gate.enable | UNIT.u_s2_map_gate.enable | UNIT.u_drop_gate.enable | \
     UNIT.u_map.u_read_gate.enable | UNIT.u_map.u_write_gate.enable | UNIT.u_map_answer_gate.enable | \
     UNIT.update_entry[0].u_gate.enable | UNIT.update_entry[1].u_gate.enable | \
     UNIT.update_entry[2].u_gate.enable | UNIT.update_entry[3].u_gate.enable | \
     UNIT.status_queue[0].status_entry[0].u_gate.enable | UNIT.status_queue[0].status_entry[1].u_gate.enable | \
     UNIT.status_queue[0].status_entry[2].u_gate.enable | UNIT.status_queue[0].status_entry[3].u_gate.enable | \
     UNIT.status_queue[0].status_entry[4].u_gate.enable | UNIT.status_queue[0].status_entry[5].u_gate.enable | \
     UNIT.status_queue[1].status_entry[0].u_gate.enable | UNIT.status_queue[1].status_entry[1].u_gate.enable | \
     UNIT.status_queue[1].status_entry[2].u_gate.enable | UNIT.status_queue[1].status_entry[3].u_gate.enable | \
     UNIT.status_queue[1].status_entry[4].u_gate.enable | UNIT.status_queue[1].status_entry[5].u_gate.enable | \
     UNIT.read_queue[0].read_entry[0].u_gate.enable | UNIT.read_queue[0].read_entry[1].u_gate.enable | \
     UNIT.read_queue[0].read_entry[2].u_gate.enable | UNIT.read_queue[0].read_entry[3].u_gate.enable | \
     UNIT.read_queue[0].read_entry[4].u_gate.enable | UNIT.read_queue[0].read_entry[5].u_gate.enable | \
     UNIT.read_queue[1].read_entry[0].u_gate.enable | UNIT.read_queue[1].read_entry[1].u_gate.enable | \
     UNIT.read_queue[1].read_entry[2].u_gate.enable | UNIT.read_queue[1].read_entry[3].u_gate.enable | \
     UNIT.read_queue[1].read_entry[4].u_gate.enable | UNIT.read_queue[1].read_entry[5].u_gate.enable | \
     UNIT.u_busy_gate.enable | UNIT.u_status.u_gate.enable | UNIT.u_held_gate.enable | \
     UNIT.u_status_answer_gate.enable | UNIT.u_hold_gate.enable | \
     ~UNIT.core_rst_sync_n | UNIT.map_wr_valid | UNIT.map_in_valid | UNIT.alloc_valid | UNIT.alloc_in_valid | \
     UNIT.lookup_take | UNIT.lookup_issue)

`define PARENT_TERMS(UNIT) \
    (UNIT.u_sweep_gate.enable | \
     UNIT.counter_bank[0].u_p1_gate.enable | UNIT.counter_bank[0].u_p2_gate.enable | \
     UNIT.counter_bank[0].u_p3_gate.enable | UNIT.counter_bank[0].u_p4_gate.enable | \
     UNIT.counter_bank[0].u_out_gate.enable | UNIT.counter_bank[0].u_valid_gate.enable | \
     UNIT.counter_bank[0].u_counters.u_read_gate.enable | UNIT.counter_bank[0].u_counters.u_write_gate.enable | \
     UNIT.counter_bank[1].u_p1_gate.enable | UNIT.counter_bank[1].u_p2_gate.enable | \
     UNIT.counter_bank[1].u_p3_gate.enable | UNIT.counter_bank[1].u_p4_gate.enable | \
     UNIT.counter_bank[1].u_out_gate.enable | UNIT.counter_bank[1].u_valid_gate.enable | \
     UNIT.counter_bank[1].u_counters.u_read_gate.enable | UNIT.counter_bank[1].u_counters.u_write_gate.enable | \
     ~UNIT.core_rst_sync_n | \
     (UNIT.crossbar[0].want0 & UNIT.crossbar[0].want1 & UNIT.crossbar[0].open) | \
     (UNIT.crossbar[1].want0 & UNIT.crossbar[1].want1 & UNIT.crossbar[1].open))

`define EGRESS_TERMS(UNIT) \
    (UNIT.parent_fifo[0].parent_entry[0].u_gate.enable | UNIT.parent_fifo[0].parent_entry[1].u_gate.enable | \
     UNIT.parent_fifo[0].parent_entry[2].u_gate.enable | UNIT.parent_fifo[0].parent_entry[3].u_gate.enable | \
     UNIT.parent_fifo[0].parent_entry[4].u_gate.enable | UNIT.parent_fifo[0].parent_entry[5].u_gate.enable | \
     UNIT.parent_fifo[1].parent_entry[0].u_gate.enable | UNIT.parent_fifo[1].parent_entry[1].u_gate.enable | \
     UNIT.parent_fifo[1].parent_entry[2].u_gate.enable | UNIT.parent_fifo[1].parent_entry[3].u_gate.enable | \
     UNIT.parent_fifo[1].parent_entry[4].u_gate.enable | UNIT.parent_fifo[1].parent_entry[5].u_gate.enable | \
     UNIT.u_error_gate.enable | \
     UNIT.track_entry[0].u_allocate_gate.enable | UNIT.track_entry[0].u_map_gate.enable | \
     UNIT.track_entry[0].u_status_gate.enable | \
     UNIT.track_entry[1].u_allocate_gate.enable | UNIT.track_entry[1].u_map_gate.enable | \
     UNIT.track_entry[1].u_status_gate.enable | \
     UNIT.track_entry[2].u_allocate_gate.enable | UNIT.track_entry[2].u_map_gate.enable | \
     UNIT.track_entry[2].u_status_gate.enable | \
     UNIT.track_entry[3].u_allocate_gate.enable | UNIT.track_entry[3].u_map_gate.enable | \
     UNIT.track_entry[3].u_status_gate.enable | \
     UNIT.track_entry[4].u_allocate_gate.enable | UNIT.track_entry[4].u_map_gate.enable | \
     UNIT.track_entry[4].u_status_gate.enable | \
     UNIT.track_entry[5].u_allocate_gate.enable | UNIT.track_entry[5].u_map_gate.enable | \
     UNIT.track_entry[5].u_status_gate.enable | \
     UNIT.track_entry[6].u_allocate_gate.enable | UNIT.track_entry[6].u_map_gate.enable | \
     UNIT.track_entry[6].u_status_gate.enable | \
     UNIT.track_entry[7].u_allocate_gate.enable | UNIT.track_entry[7].u_map_gate.enable | \
     UNIT.track_entry[7].u_status_gate.enable | \
     UNIT.track_entry[8].u_allocate_gate.enable | UNIT.track_entry[8].u_map_gate.enable | \
     UNIT.track_entry[8].u_status_gate.enable | \
     UNIT.track_entry[9].u_allocate_gate.enable | UNIT.track_entry[9].u_map_gate.enable | \
     UNIT.track_entry[9].u_status_gate.enable | \
     UNIT.track_entry[10].u_allocate_gate.enable | UNIT.track_entry[10].u_map_gate.enable | \
     UNIT.track_entry[10].u_status_gate.enable | \
     UNIT.track_entry[11].u_allocate_gate.enable | UNIT.track_entry[11].u_map_gate.enable | \
     UNIT.track_entry[11].u_status_gate.enable | \
     UNIT.u_busy_gate.enable | UNIT.u_out_gate.enable | UNIT.u_skid_gate.enable)

module gate_enable;

    // ======================================================================
    // Gate kinds and counts
    // ======================================================================

    localparam int FIELD  = 0;
    localparam int FLAG   = 1;
    localparam int EXPIRY = 2;
    localparam int LIST   = 3;
    localparam int MAP    = 4;
    localparam int TABLE  = 5;
    localparam int UNIT       = 6;
    localparam int INGRESS    = 7;
    localparam int ALLOCATION = 8;
    localparam int TRACKER    = 9;
    localparam int READ       = 10;
    localparam int LOOKUP     = 11;
    localparam int KINDS      = 12;

    localparam int WIDEST = 256;
    localparam int SHOWN  = 5;

    string kind_name [KINDS] = '{"die_field", "die_flag", "expiry_entry", "ready_list_entry", "free_map_group",
                                 "completion_table_entry", "unit", "ingress_buffer_entry",
                                 "completion_table_allocation", "query_tracker_field", "read_queue_entry",
                                 "lookup_queue_entry"};
    int    instances [KINDS] = '{64, 64, 8, 192, 16, 256, 4, 6, 256, 36, 24, 8};

    longint samples      [KINDS];
    longint opened       [KINDS];
    longint closed       [KINDS];
    longint open_unasked [KINDS];
    longint closed_asked [KINDS];
    longint enable_x     [KINDS];
    longint terms_x      [KINDS];
    longint outside      [KINDS];
    bit     seen_open    [KINDS][WIDEST];
    bit     seen_closed  [KINDS][WIDEST];

    string run_name;
    bit    reset_seen;
    bit    comparing;

    initial begin
        string test;
        int    seed;
        test = "workload";
        void'($value$plusargs("test=%s", test));
        run_name = test;
        if ($value$plusargs("seed=%d", seed)) begin
            run_name = $sformatf("%s-seed%0d", test, seed);
        end
        reset_seen = 1'b0;
        comparing  = 1'b0;
        for (int k = 0; k < KINDS; k++) begin
            samples[k]      = 0;
            opened[k]       = 0;
            closed[k]       = 0;
            open_unasked[k] = 0;
            closed_asked[k] = 0;
            enable_x[k]     = 0;
            terms_x[k]      = 0;
            outside[k]      = 0;
            for (int i = 0; i < WIDEST; i++) begin
                seen_open[k][i]   = 1'b0;
                seen_closed[k][i] = 1'b0;
            end
        end
    end

    // ======================================================================
    // Sampling
    // ======================================================================

    // Every register of the block is written with a nonblocking assignment,
    // so at the rising edge each enable still holds the value that the gate
    // latches for that edge. Comparison starts at the first edge of the
    // core reset and runs through every later reset.
    wire core_clk = `DESIGN.core_clk;

    always @(posedge core_clk) begin
        if (`DESIGN.core_rst_sync_n === 1'b0) begin
            reset_seen = 1'b1;
        end
        comparing = reset_seen;
    end

    function automatic void check(int kind, int index, logic expected, logic enable, string detail);
        if ($isunknown(expected)) begin
            terms_x[kind]++;
            return;
        end
        samples[kind]++;
        if (enable === expected) begin
            if (expected) begin
                opened[kind]++;
                seen_open[kind][index] = 1'b1;
            end else begin
                closed[kind]++;
                seen_closed[kind][index] = 1'b1;
            end
            return;
        end
        if ($isunknown(enable)) begin
            enable_x[kind]++;
        end else if (enable) begin
            open_unasked[kind]++;
        end else begin
            closed_asked[kind]++;
        end
        if (open_unasked[kind] + closed_asked[kind] + enable_x[kind] <= SHOWN) begin
            $display("MISMATCH %s %0d at %0.3f ns: enable %b, terms %b (%s)", kind_name[kind], index, $realtime,
                     enable, expected, detail);
        end
    endfunction

    // ======================================================================
    // Window engine: die gates and expiry entry gates
    // ======================================================================

    // A page operation is decided on the die that its die field names, and
    // a legal packet to select 0 or 1 closes every open batch. A packet to
    // select 2, or to select 3 (the chain enable of release 1.4), closes
    // none, so it is in no gate's terms.
    wire       window_reset = ~`WINDOW.rst_n;
    wire       page_fired   = `WINDOW.dec_valid & ~`WINDOW.dec_config;
    wire [5:0] page_die     = `WINDOW.dec_data[122:117];
    wire [2:0] select       = `WINDOW.dec_data[125:123];
    wire       close_all    = `WINDOW.dec_valid & `WINDOW.dec_config & (select <= 3'd1);

    wire [63:0] may_expire;

    for (genvar die = 0; die < 64; die++) begin : die_gates
        wire decided  = page_fired & (page_die == die);
        wire open     = `WINDOW.die[die].open;
        wire pending  = `WINDOW.die[die].pending;
        wire live     = `WINDOW.die[die].live;
        wire fields   = window_reset | decided;
        wire flags    = window_reset | decided | close_all | open | pending;

        // Only a die open without a window, or pending, expires, and never
        // in a cycle that decides on it or closes every batch.
        assign may_expire[die] = ((open & ~live) | pending) & ~decided & ~close_all;

        always @(posedge core_clk) begin
            if (comparing) begin
                check(FIELD, die, fields, `WINDOW.die[die].u_die_field_gate.enable,
                      $sformatf("die %0d: reset %b, decided %b", die, window_reset, decided));
                check(FLAG, die, flags, `WINDOW.die[die].u_die_flag_gate.enable,
                      $sformatf("die %0d: reset %b, decided %b, close-all %b, open %b, pending %b", die,
                                window_reset, decided, close_all, open, pending));
            end
        end
    end

    for (genvar channel = 0; channel < 8; channel++) begin : expiry_gates
        wire picked = |may_expire[channel*8 +: 8];

        always @(posedge core_clk) begin
            if (comparing) begin
                check(EXPIRY, channel, picked, `WINDOW.expire_channel[channel].u_entry_gate.enable,
                      $sformatf("channel %0d: dies that may expire %b", channel, may_expire[channel*8 +: 8]));
            end
        end
    end

    // ======================================================================
    // Dispatcher: ready list entry gates and free map group gates
    // ======================================================================

    // The pushes of a cycle go to consecutive places from the write
    // pointer, wrapping at the list's 24 entries.
    localparam int LIST_DEPTH = 24;

    for (genvar channel = 0; channel < 8; channel++) begin : list_gates
        wire [5:0] sources = {`DISPATCH.close_new_valid & (`DISPATCH.close_channel == channel),
                              `DISPATCH.close_old_valid & (`DISPATCH.close_channel == channel),
                              `DISPATCH.expire_valid[channel*4 +: 4]};
        wire [2:0] pushes  = sources[0] + sources[1] + sources[2] + sources[3] + sources[4] + sources[5];
        wire [4:0] pointer = `DISPATCH.channel[channel].write_pointer;

        for (genvar entry = 0; entry < LIST_DEPTH; entry++) begin : list_entry
            wire [4:0] distance = (entry + LIST_DEPTH - pointer) % LIST_DEPTH;
            wire       written  = (distance < pushes);

            always @(posedge core_clk) begin
                if (comparing) begin
                    check(LIST, channel * LIST_DEPTH + entry, written,
                          `DISPATCH.channel[channel].entry[entry].u_entry_gate.enable,
                          $sformatf("channel %0d entry %0d: write pointer %0d, pushes %0d", channel, entry,
                                    pointer, pushes));
                end
            end
        end
    end

    // An identifier is handed out only to a batch at the head of a ready
    // list of its half, so the hand-out term is such a head with the
    // registered next identifier in the group. Every real allocation must
    // fall under that term.
    for (genvar half = 0; half < 2; half++) begin : map_gates
        wire       reset     = ~`DISPATCH.rst_n;
        wire       heads     = (`DISPATCH.channel[half*4 + 0].fill != 0) | (`DISPATCH.channel[half*4 + 1].fill != 0) |
                               (`DISPATCH.channel[half*4 + 2].fill != 0) | (`DISPATCH.channel[half*4 + 3].fill != 0);
        wire [6:0] next      = `DISPATCH.half[half].next_id;
        wire       returning = `DISPATCH.id_free_valid[half];
        wire [6:0] returned  = `DISPATCH.id_free_id[half*7 +: 7];

        always @(posedge core_clk) begin
            if (comparing && `DISPATCH.allocate[half] === 1'b1 && heads !== 1'b1) begin
                outside[MAP]++;
                if (outside[MAP] <= SHOWN) begin
                    $display("OUTSIDE free_map_group half %0d at %0.3f ns: an identifier is handed out with no head",
                             half, $realtime);
                end
            end
        end

        for (genvar group = 0; group < 8; group++) begin : map_group
            wire handed_out = heads & (next / 16 == group);
            wire given_back = returning & (returned / 16 == group);

            always @(posedge core_clk) begin
                if (comparing) begin
                    check(MAP, half * 8 + group, reset | handed_out | given_back,
                          `DISPATCH.half[half].map_group[group].u_group_gate.enable,
                          $sformatf("half %0d group %0d: reset %b, hand-out %b, return %b", half, group, reset,
                                    handed_out, given_back));
                end
            end
        end
    end

    // ======================================================================
    // Completion units: table entry gates
    // ======================================================================

    // An entry is written when the sweep reaches its row (the sweep runs
    // over 256 rows, so twice), when its batch is allocated, and when a
    // completion of one of its pending slots leaves stage 1. Stage 1 holds
    // a completion while a map write of the same identifier waits in the
    // input register.
    if (1) begin : north_table
        `TABLE_GATES(`DESIGN.u_cpl_north, "u_cpl_north", 0)
    end

    if (1) begin : south_table
        `TABLE_GATES(`DESIGN.u_cpl_south, "u_cpl_south", 128)
    end

    // ======================================================================
    // Completion units: read queue entry gates
    // ======================================================================

    // Release 1.9 gives each unit a read queue of six entries toward each
    // bank, each entry with its own gate and no hold term. An entry is
    // written when a status lookup leaves stage 2 for the queue's bank,
    // identifier bit 0, while the queue's write pointer is at the entry.
    if (1) begin : north_read
        `READ_GATES(`DESIGN.u_cpl_north, "u_cpl_north", 0)
    end

    if (1) begin : south_read
        `READ_GATES(`DESIGN.u_cpl_south, "u_cpl_south", 12)
    end

    // ======================================================================
    // Completion units: lookup queue entry gates
    // ======================================================================

    // Release 1.9 gives each unit a lookup queue of four entries in place
    // of its lookup register and second entry, each entry with its own gate
    // and no hold term. An entry is written when a lookup is taken at the
    // unit's port while the queue's write pointer is at the entry.
    if (1) begin : north_lookup
        `LOOKUP_GATES(`DESIGN.u_cpl_north, "u_cpl_north", 0)
    end

    if (1) begin : south_lookup
        `LOOKUP_GATES(`DESIGN.u_cpl_south, "u_cpl_south", 4)
    end

    // ======================================================================
    // Command ingress: query and error buffer entry gates
    // ======================================================================

    // Release 1.7 gives each buffer entry its own gate, which is then the
    // entry's only load term: an entry is written when a query or an
    // error word at the head of the port is pushed while the buffer's
    // write pointer is at the entry.
    `define INGRESS `DESIGN.u_cmd_ingress

    for (genvar entry = 0; entry < 3; entry++) begin : ingress_gates
        wire query_written = `INGRESS.head_valid & `INGRESS.head_query & (`INGRESS.query_write == entry);
        wire error_written = `INGRESS.head_valid & `INGRESS.head_error & (`INGRESS.error_write == entry);

        always @(posedge core_clk) begin
            if (comparing) begin
                check(INGRESS, entry, query_written, `INGRESS.buffer[entry].u_query_gate.enable,
                      $sformatf("query entry %0d: write pointer %0d", entry, `INGRESS.query_write));
                check(INGRESS, 3 + entry, error_written, `INGRESS.buffer[entry].u_error_gate.enable,
                      $sformatf("error entry %0d: write pointer %0d", entry, `INGRESS.error_write));
            end
        end
    end

    // ======================================================================
    // Completion egress: query tracker field gates
    // ======================================================================

    // Release 1.7 splits each tracker entry's gate in three, each the only
    // load term of its fields: the allocation fields on the entry's
    // allocation, the map part on a map answer for the entry, and the
    // status part on the allocation (a counter query's value) or a status
    // answer for the entry. From release 1.8 an answer's tag is its
    // stream {bank, half}, and from release 1.9 the tracker has twelve
    // entries, whose pointers wrap from 11 to 0. An answer is for the
    // first entry from the head, in allocation order, that still waits for
    // that part and whose locator gives the same stream. The waiting flags
    // and streams are kept here from the query port, not read from the
    // tracker.
    `define EGRESS `DESIGN.u_cpl_egress

    localparam int TRACK_DEPTH = 12;

    wire                   query_taken  = `EGRESS.query_valid & `EGRESS.query_ready;
    wire [3:0]             track_alloc  = `EGRESS.track_alloc;
    wire [3:0]             track_head   = `EGRESS.track_head;
    logic [TRACK_DEPTH-1:0] map_waiting;
    logic [TRACK_DEPTH-1:0] status_waiting;
    logic [2*TRACK_DEPTH-1:0] stream;
    logic [TRACK_DEPTH-1:0] map_for    [2];
    logic [TRACK_DEPTH-1:0] status_for [2];

    // First waiting entry of a stream, counted from the head
    function automatic logic [TRACK_DEPTH-1:0] answer_entry(logic valid, logic [1:0] tag,
                                                            logic [TRACK_DEPTH-1:0] waiting,
                                                            logic [2*TRACK_DEPTH-1:0] streams, logic [3:0] head);
        answer_entry = '0;
        if ($isunknown(valid) || (valid && ($isunknown(waiting) || $isunknown(head) || $isunknown(tag)))) begin
            return 'x;
        end
        if (valid) begin
            for (int distance = 0; distance < TRACK_DEPTH; distance++) begin
                int entry;
                entry = (head + distance) % TRACK_DEPTH;
                if (waiting[entry] && $isunknown(streams[entry*2 +: 2])) begin
                    return 'x;
                end
                if (waiting[entry] && streams[entry*2 +: 2] == tag) begin
                    answer_entry[entry] = 1'b1;
                    break;
                end
            end
        end
    endfunction

    always @(*) begin
        for (int lane = 0; lane < 2; lane++) begin
            map_for[lane]    = answer_entry(`EGRESS.map_answer_valid[lane], `EGRESS.map_answer_tag[lane*2 +: 2],
                                            map_waiting, stream, track_head);
            status_for[lane] = answer_entry(`EGRESS.status_answer_valid[lane],
                                            `EGRESS.status_answer_tag[lane*2 +: 2], status_waiting, stream,
                                            track_head);
        end
    end

    // Waiting flags and streams of the entries
    always @(posedge core_clk) begin
        if (`EGRESS.core_rst_sync_n !== 1'b1) begin
            map_waiting    <= '0;
            status_waiting <= '0;
        end else begin
            for (int entry = 0; entry < TRACK_DEPTH; entry++) begin
                if (query_taken && track_alloc == entry) begin
                    map_waiting[entry]    <= !`EGRESS.query_data[10];
                    status_waiting[entry] <= !`EGRESS.query_data[10];
                    stream[entry*2 +: 2]  <= {`EGRESS.query_data[2], `EGRESS.query_data[9]};
                end else begin
                    if (map_for[0][entry] || map_for[1][entry]) begin
                        map_waiting[entry] <= 1'b0;
                    end
                    if (status_for[0][entry] || status_for[1][entry]) begin
                        status_waiting[entry] <= 1'b0;
                    end
                end
            end
        end
    end

    for (genvar entry = 0; entry < TRACK_DEPTH; entry++) begin : tracker_gates
        wire allocated = query_taken & (track_alloc == entry);
        wire mapped    = map_for[0][entry] | map_for[1][entry];
        wire answered  = status_for[0][entry] | status_for[1][entry];

        always @(posedge core_clk) begin
            if (comparing) begin
                check(TRACKER, entry * 3, allocated, `EGRESS.track_entry[entry].u_allocate_gate.enable,
                      $sformatf("entry %0d allocation fields: allocation %b", entry, allocated));
                check(TRACKER, entry * 3 + 1, mapped, `EGRESS.track_entry[entry].u_map_gate.enable,
                      $sformatf("entry %0d map part: map answer %b", entry, mapped));
                check(TRACKER, entry * 3 + 2, allocated | answered, `EGRESS.track_entry[entry].u_status_gate.enable,
                      $sformatf("entry %0d status part: allocation %b, status answer %b", entry, allocated,
                                answered));
            end
        end
    end

    // ======================================================================
    // Unit gates
    // ======================================================================

    // A unit gate opens exactly when a gate below it opens or a register
    // that it clocks directly can change.
    wire [3:0] unit_terms  = {`EGRESS_TERMS(`DESIGN.u_cpl_egress), `PARENT_TERMS(`DESIGN.u_parent_counter),
                              `CPL_UNIT_TERMS(`DESIGN.u_cpl_south), `CPL_UNIT_TERMS(`DESIGN.u_cpl_north)};
    wire [3:0] unit_enable = {`DESIGN.u_cpl_egress.u_unit_gate.enable, `DESIGN.u_parent_counter.u_unit_gate.enable,
                              `DESIGN.u_cpl_south.u_unit_gate.enable, `DESIGN.u_cpl_north.u_unit_gate.enable};
    string     unit_path [4] = '{"u_cpl_north", "u_cpl_south", "u_parent_counter", "u_cpl_egress"};

    always @(posedge core_clk) begin
        if (comparing) begin
            for (int u = 0; u < 4; u++) begin
                check(UNIT, u, unit_terms[u], unit_enable[u], $sformatf("%s.u_unit_gate", unit_path[u]));
            end
        end
    end

    // ======================================================================
    // Verdict
    // ======================================================================

    function automatic string mask(int kind, bit open);
        string text;
        text = "";
        for (int i = instances[kind] - 1; i >= 0; i--) begin
            text = {text, (open ? seen_open[kind][i] : seen_closed[kind][i]) ? "1" : "0"};
        end
        return text;
    endfunction

    final begin
        int passed;
        int failed;
        passed = 0;
        failed = 0;
        $display("NOTE  gate enables %s: bench ended with %0d errors", run_name, mps_bench_pkg::failures);
        for (int k = 0; k < KINDS; k++) begin
            int    open_count;
            int    closed_count;
            string detail;
            open_count   = 0;
            closed_count = 0;
            for (int i = 0; i < instances[k]; i++) begin
                open_count   += seen_open[k][i];
                closed_count += seen_closed[k][i];
            end
            detail = {$sformatf("%0d gates, %0d samples (%0d open, %0d closed), ", instances[k], samples[k],
                                opened[k], closed[k]),
                      $sformatf("%0d open with no term, %0d closed with a term, %0d unknown enables, ",
                                open_unasked[k], closed_asked[k], enable_x[k]),
                      $sformatf("%0d hand-outs outside the terms, %0d samples with unknown terms left out; ",
                                outside[k], terms_x[k]),
                      $sformatf("%0d gates seen open, %0d seen closed", open_count, closed_count)};
            $display("COVER %s %s %s", kind_name[k], mask(k, 1'b1), mask(k, 1'b0));
            if (samples[k] == 0) begin
                $display("FAIL %s.%s: no sample compared, the core reset was never seen", run_name, kind_name[k]);
                failed++;
            end else if (open_unasked[k] != 0 || closed_asked[k] != 0 || enable_x[k] != 0 || outside[k] != 0) begin
                $display("FAIL %s.%s: %s", run_name, kind_name[k], detail);
                failed++;
            end else begin
                $display("PASS %s.%s: %s", run_name, kind_name[k], detail);
                passed++;
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
    end

endmodule

bind smolyan_mps_tb gate_enable u_gate_enable ();

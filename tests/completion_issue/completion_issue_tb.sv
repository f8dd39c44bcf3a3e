// ==========================================================================
// completion_issue_tb.sv : completion unit issue rate and order
// ==========================================================================

`timescale 1ns/1ps

module completion_issue_tb;

    localparam int HALF        = 0;
    localparam int SWEEP       = 256;
    localparam int STREAM      = 60;
    localparam int TIME_LIMIT  = 60000;

    // Phases
    localparam int PHASE_SETUP  = 0;
    localparam int PHASE_SINGLE = 1;
    localparam int PHASE_ALL    = 2;
    localparam int PHASE_RANDOM = 3;
    localparam int PHASE_DRAIN  = 4;
    localparam int PHASE_MEET   = 5;

    logic         core_clk = 1'b0;
    logic         core_rst_sync_n;
    logic         sweep_busy;
    logic [7:0]   sweep_addr;
    logic [3:0]   pop_valid;
    wire  [3:0]   pop_ready;
    logic [159:0] pop_data;
    logic         alloc_valid;
    logic [6:0]   alloc_id;
    logic [2:0]   alloc_size;
    logic [1:0]   alloc_chan;
    logic         map_wr_valid;
    logic [6:0]   map_wr_id;
    logic         map_wr_pair;
    logic [31:0]  map_wr_data;
    wire          cred_ret_valid;
    wire  [1:0]   cred_ret_chan;
    wire          id_free_valid;
    wire  [6:0]   id_free_id;
    wire          hold;
    wire          update_valid;
    logic         update_ready;
    wire  [33:0]  update_data;
    wire          cross_valid;
    wire  [40:0]  cross_data;
    wire          peer_ready;
    wire          cross_read_valid;
    wire  [39:0]  cross_read_data;
    wire          peer_read_ready;
    logic         lookup_valid;
    wire          lookup_ready;
    logic [8:0]   lookup_entry;
    logic [1:0]   lookup_tag;
    wire          map_answer_valid;
    wire  [1:0]   map_answer_tag;
    wire  [15:0]  map_answer_data;
    wire          status_answer_valid;
    wire  [1:0]   status_answer_tag;
    wire  [30:0]  status_answer_data;
    wire  [15:0]  drop_count;

    cpl_unit #(
        .HALF (HALF)
    ) dut (
        .core_clk            (core_clk),
        .scan_en             (1'b0),
        .core_rst_sync_n     (core_rst_sync_n),
        .fifo_rst_core_n     (core_rst_sync_n),
        .sweep_busy          (sweep_busy),
        .sweep_addr          (sweep_addr),
        .pop_valid           (pop_valid),
        .pop_ready           (pop_ready),
        .pop_data            (pop_data),
        .alloc_valid         (alloc_valid),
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
        .cross_ready         (1'b1),
        .cross_data          (cross_data),
        .peer_valid          (1'b0),
        .peer_ready          (peer_ready),
        .peer_data           (41'd0),
        .cross_read_valid    (cross_read_valid),
        .cross_read_ready    (1'b1),
        .cross_read_data     (cross_read_data),
        .peer_read_valid     (1'b0),
        .peer_read_ready     (peer_read_ready),
        .peer_read_data      (40'd0),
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

    // Core clock at the sign-off period
    always #(1.111 / 2.0) core_clk = ~core_clk;

    // ======================================================================
    // Reference state
    // ======================================================================

    // Done FIFOs: completion words and the cycle from which each may leave
    logic [39:0] fifo_word  [4][$];
    int          fifo_ready [4][$];

    // Input buffers as seen from the ports: popped and not yet issued
    logic [39:0] buffer_word [4][$];
    int          buffer_pop  [4][$];
    logic [39:0] popped_word [4];
    logic [3:0]  popped;

    // Batches: slots outstanding, map fields and channel
    logic [3:0]  batch_pending [128];
    logic [15:0] batch_map     [128][4];
    logic [1:0]  batch_chan    [128];
    bit          id_free       [128];
    int          free_count;

    // Parent counter updates in issue order, credits per channel
    logic [33:0] update_expected [$];
    int          credits_due [4];

    // Pair 1 map writes that wait
    logic [6:0]  late_id    [$];
    int          late_cycle [$];
    bit          late_words [$];

    // Map rows as the unit holds them, and lookup answers due
    logic [15:0] map_model  [128][4];
    logic [17:0] answer_expected [$];

    // Figures and error counts per check
    int cycle;
    int phase;
    int issue_misses;
    int refill_misses;
    int latency_misses;
    int order_misses;
    int once_misses;
    int credit_misses;
    int drop_misses;
    int room_misses;
    int stream_misses;
    int stream_words;
    int stream_issues;
    int stream_first;
    int stream_last;
    int total_popped;
    int total_issued;
    int total_updates;
    int exempt_cycles;
    int held_cycles;
    int hold_misses;
    int answer_misses;
    int total_answers;
    int meet_cycles;
    int meet_other_pair;
    int meet_completion;
    int meet_lookup;
    int checked_cycles;
    int roomless_cycles;
    int double_cycles;

    function automatic logic [39:0] completion(input logic [6:0] id, input logic [1:0] slot);
        logic [7:0] severity;
        severity = ($urandom_range(0, 9) == 0) ? 8'($urandom_range(1, 255)) : 8'd0;
        return {id, slot, severity, 8'($urandom), 8'($urandom), 7'($urandom)};
    endfunction

    function automatic int backlog(input int fifo);
        return fifo_word[fifo].size() + buffer_word[fifo].size();
    endfunction

    function automatic bit fifos_empty();
        for (int f = 0; f < 4; f++) begin
            if (backlog(f) != 0 || popped[f]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Free identifier. The stream phase takes only identifiers of the bank
    // across, whose status queue drains in every cycle.
    function automatic int pick_id(input bit cross_only);
        int candidates [$];
        for (int id = 0; id < 128; id++) begin
            if (id_free[id] && (!cross_only || ((id % 2) != HALF))) begin
                candidates.push_back(id);
            end
        end
        if (candidates.size() == 0) begin
            return -1;
        end
        return candidates[$urandom_range(0, candidates.size() - 1)];
    endfunction

    // ======================================================================
    // Stimulus, driven just after each rising edge
    // ======================================================================

    // What the unit issues in this cycle, formed from its registers
    wire        issue_probe        = dut.issue;
    wire        issue_probe_lookup = dut.lookup_issue;
    wire [39:0] issue_probe_word   = dut.issue_word;

    int  next_fifo;
    int  fifo_enable;
    bit  late_maps;
    bit  cross_only;
    int  update_percent;
    bit  pop_open;
    int  jitter;
    int  lookahead;
    int  lookup_percent;
    bit  meet_maps;
    bit  meet_due;
    logic [6:0] meet_id;
    int  lookup_serial;

    task automatic start_batch(input int fifo);
        int           id;
        int           size;
        logic [1:0]   order [$];
        logic [15:0]  field;
        bit           late;
        int           delay;

        id = pick_id(cross_only);
        if (id < 0) begin
            return;
        end
        size = $urandom_range(1, 4);
        late = late_maps && (size > 2) && ($urandom_range(0, 1) == 1);

        id_free[id] = 1'b0;
        free_count--;
        batch_chan[id] = 2'(fifo);
        batch_pending[id] = (size == 1) ? 4'b0001 : (size == 2) ? 4'b0011 : (size == 3) ? 4'b0111 : 4'b1111;
        for (int slot = 0; slot < 4; slot++) begin
            field = {9'($urandom), 7'($urandom_range(1, 127))};
            batch_map[id][slot] = (slot < size) ? field : 16'd0;
        end

        alloc_valid  = 1'b1;
        alloc_id     = 7'(id);
        alloc_size   = 3'(size);
        alloc_chan   = 2'(fifo);
        map_wr_valid = 1'b1;
        map_wr_id    = 7'(id);
        map_wr_pair  = 1'b0;
        map_wr_data  = {batch_map[id][1], batch_map[id][0]};

        // Completions of one batch come back in any order, after a delay
        // at the controller. A pair whose map write waits returns only
        // after that write.
        delay = $urandom_range(0, jitter);
        for (int slot = 0; slot < size; slot++) begin
            order.push_back(2'(slot));
        end
        order.shuffle();
        if (late) begin
            for (int index = 0; index < order.size(); index++) begin
                if (order[index] < 2) begin
                    fifo_word[fifo].push_back(completion(7'(id), order[index]));
                    fifo_ready[fifo].push_back(cycle + 2 + delay);
                end
            end
            late_id.push_back(7'(id));
            late_cycle.push_back(meet_maps ? cycle + $urandom_range(3, 40) : cycle + 80);
            late_words.push_back(1'b1);
        end else begin
            if (size > 2) begin
                late_id.push_front(7'(id));
                late_cycle.push_front(cycle + 1);
                late_words.push_front(1'b0);
            end
            foreach (order[index]) begin
                fifo_word[fifo].push_back(completion(7'(id), order[index]));
                fifo_ready[fifo].push_back(cycle + 3 + delay);
            end
        end
    endtask

    function automatic bit buffered(input logic [6:0] id);
        for (int f = 0; f < 4; f++) begin
            for (int entry = 0; entry < buffer_word[f].size(); entry++) begin
                if (buffer_word[f][entry][39:33] == id) begin
                    return 1'b1;
                end
            end
        end
        return 1'b0;
    endfunction

    // Pair 1 map write, and the late pair's completions behind it
    task automatic write_second_pair();
        int         index;
        logic [6:0] id;
        logic [1:0] order [$];
        int         fifo;
        bit         words;
        bit         now;

        // In the meet phase, in one case of two, a late write goes with a
        // pair 0 word of its batch that the unit issues in this cycle, so
        // that the word is in stage 1 when the write is registered
        index = -1;
        now   = 1'b0;
        if (meet_maps && issue_probe && !issue_probe_lookup && $urandom_range(0, 1) == 1) begin
            foreach (late_id[entry]) begin
                if (index < 0 && late_words[entry] && late_id[entry] == issue_probe_word[39:33]) begin
                    index = entry;
                    now   = 1'b1;
                end
            end
        end

        // Else a late write is sent once its time has come, or while a
        // pair 0 word of its batch waits in an input buffer, so that
        // stage 1 can meet the write
        foreach (late_cycle[entry]) begin
            if (index < 0 && (late_cycle[entry] <= cycle || (late_words[entry] && buffered(late_id[entry]) && $urandom_range(0, 1) == 1))) begin
                index = entry;
            end
        end
        if (index < 0) begin
            return;
        end
        id    = late_id[index];
        words = late_words[index];
        late_id.delete(index);
        late_cycle.delete(index);
        late_words.delete(index);

        // In the meet phase the pair's words may leave their FIFO now and
        // a lookup of the pair is sent now in one case of two, so that
        // either can be in stage 1 in the cycle the write sent next cycle
        // is registered. Neither can reach stage 1 before that cycle.
        if (meet_maps && words && !now) begin
            meet_due = 1'b1;
            meet_id  = id;
            if (lookup_ready && $urandom_range(0, 1) == 1) begin
                lookup_valid = 1'b1;
                lookup_entry = {id, 1'b1, 1'($urandom)};
                lookup_tag   = 2'(lookup_serial);
                lookup_serial++;
            end
        end else begin
            send_second_pair(id);
        end

        fifo = batch_chan[id];
        if (words) begin
            for (int slot = 2; slot < 4; slot++) begin
                if (batch_pending[id][slot]) begin
                    order.push_back(2'(slot));
                end
            end
            order.shuffle();
            foreach (order[entry]) begin
                if (meet_maps && !now) begin
                    // Ahead of the FIFO's backlog
                    fifo_word[fifo].push_front(completion(id, order[entry]));
                    fifo_ready[fifo].push_front(cycle);
                end else begin
                    fifo_word[fifo].push_back(completion(id, order[entry]));
                    fifo_ready[fifo].push_back(cycle + 2);
                end
            end
        end
    endtask

    task automatic send_second_pair(input logic [6:0] id);
        map_wr_valid = 1'b1;
        map_wr_id    = id;
        map_wr_pair  = 1'b1;
        map_wr_data  = {batch_map[id][3], batch_map[id][2]};
    endtask

    always @(posedge core_clk) begin
        #(0.1);
        alloc_valid  = 1'b0;
        map_wr_valid = 1'b0;
        lookup_valid = 1'b0;

        if (phase != PHASE_SETUP) begin
            // Pair 1 map writes first, then a new batch
            if (meet_due) begin
                meet_due = 1'b0;
                send_second_pair(meet_id);
            end else begin
                write_second_pair();
            end
            if (!map_wr_valid && !meet_due &&
                (phase == PHASE_SINGLE || phase == PHASE_ALL || phase == PHASE_RANDOM || phase == PHASE_MEET)) begin
                for (int step = 0; step < 4; step++) begin
                    int fifo;
                    fifo = (next_fifo + step) % 4;
                    if (!alloc_valid && fifo_enable[fifo] && backlog(fifo) < lookahead && free_count > 8) begin
                        start_batch(fifo);
                        next_fifo = (fifo + 1) % 4;
                    end
                end
            end

            // Lookups of random locators. Tags count up, so no two
            // lookups in a row are the same word.
            if (!lookup_valid && lookup_ready && ($urandom_range(1, 100) <= lookup_percent)) begin
                lookup_valid = 1'b1;
                lookup_entry = 9'($urandom);
                lookup_tag   = 2'(lookup_serial);
                lookup_serial++;
            end

            update_ready = ($urandom_range(1, 100) <= update_percent);
        end

        // Done FIFO outputs
        for (int f = 0; f < 4; f++) begin
            pop_valid[f] = pop_open && (fifo_word[f].size() != 0) && (fifo_ready[f][0] <= cycle);
            pop_data[f*40 +: 40] = pop_valid[f] ? fifo_word[f][0] : 40'd0;
        end
    end

    // ======================================================================
    // Checks, on values sampled at the falling edge of each cycle
    // ======================================================================

    // Snapshot of the cycle before
    logic       last_valid;
    logic [3:0] last_pop_valid;
    logic       last_sweep_busy;
    logic       last_hold;
    logic       last_lookup_ready;
    logic       last_s1_valid;
    logic       last_s1_lookup;
    logic [39:0] last_s1_data;
    logic       last_update_room;
    logic [1:0] last_bank_room;
    logic       last_map_valid;
    logic [6:0] last_map_id;
    logic       last_map_pair;
    logic [31:0] last_map_data;

    // Probes of the unit: stage 1 and the room of its request queues
    wire        s1_valid    = dut.s1_valid;
    wire [39:0] s1_data     = dut.s1_data;
    wire        s1_lookup   = dut.s1_lookup;
    wire        update_room = dut.update_room;
    wire [1:0]  bank_room   = dut.bank_room;

    task automatic take_issue(input logic [39:0] word, input int issue_cycle);
        int         found;
        logic [6:0] id;
        logic [1:0] slot;

        found = -1;
        for (int f = 0; f < 4; f++) begin
            if (found < 0 && buffer_word[f].size() != 0 && buffer_word[f][0] === word) begin
                found = f;
            end
        end
        if (found < 0) begin
            order_misses++;
            $display("MISMATCH order: cycle %0d issued id %0d slot %0d, which is at the head of no input buffer",
                     issue_cycle, word[39:33], word[32:31]);
            for (int f = 0; f < 4; f++) begin
                for (int entry = 0; entry < buffer_word[f].size(); entry++) begin
                    if (buffer_word[f][entry] === word) begin
                        buffer_word[f].delete(entry);
                        buffer_pop[f].delete(entry);
                        break;
                    end
                end
            end
        end else begin
            if (phase == PHASE_SINGLE && issue_cycle != buffer_pop[found][0] + 1) begin
                latency_misses++;
                $display("MISMATCH latency: word popped from FIFO %0d in cycle %0d issued in cycle %0d",
                         found, buffer_pop[found][0], issue_cycle);
            end
            void'(buffer_word[found].pop_front());
            void'(buffer_pop[found].pop_front());
        end
        total_issued++;
        if (phase == PHASE_SINGLE) begin
            stream_issues++;
            stream_last = issue_cycle;
        end

        id   = word[39:33];
        slot = word[32:31];
        if (!batch_pending[id][slot]) begin
            once_misses++;
            $display("MISMATCH once: cycle %0d issued id %0d slot %0d, which is not outstanding", issue_cycle, id, slot);
        end else begin
            batch_pending[id][slot] = 1'b0;
            update_expected.push_back({batch_map[id][slot], word[30:23], 1'(HALF), id, slot});
            credits_due[batch_chan[id]]++;
        end
    endtask

    always @(negedge core_clk) begin
        bit         issued;
        bit         eligible;
        bit         exempt;
        int         candidate;
        logic [6:0] map_id;

        if (core_rst_sync_n && last_valid) begin
            // Stage 1 takes a new word or empties in every cycle, so what
            // it holds now was issued in the cycle before. Tags and
            // completion slots make two issues in a row differ, and a word
            // held again is no issue.
            issued = s1_valid;
            if (s1_valid && last_s1_valid && {s1_lookup, s1_data} === {last_s1_lookup, last_s1_data}) begin
                issued = 1'b0;
                hold_misses++;
                if (hold_misses <= 10) begin
                    $display("MISMATCH held: cycle %0d, stage 1 still holds id %0d slot %0d from the cycle before",
                             cycle, s1_data[39:33], s1_data[32:31]);
                end
            end

            // The map write sent in the cycle before is in the unit's
            // input register now and reaches the macro at the next edge.
            // Stage 1 sees it in this cycle.
            if (last_map_valid) begin
                for (int lane = 0; lane < 2; lane++) begin
                    map_model[last_map_id][{last_map_pair, 1'(lane)}] = last_map_data[lane*16 +: 16];
                end
            end
            map_id = s1_data[39:33];
            if (s1_valid && last_map_valid && last_map_id == map_id) begin
                meet_cycles++;
                if (last_map_pair != s1_data[32]) meet_other_pair++;
                else if (s1_lookup) meet_lookup++;
                else meet_completion++;
            end
            if (issued && s1_lookup) begin
                answer_expected.push_back({s1_data[1:0], map_model[map_id][s1_data[32:31]]});
            end

            // Property of the cycle before: a buffer word with room issues
            // unless the scan, the sweep or a held lookup has the slot
            eligible  = 1'b0;
            candidate = -1;
            for (int f = 0; f < 4; f++) begin
                if (buffer_word[f].size() != 0 && last_update_room && last_bank_room[buffer_word[f][0][33]]) begin
                    eligible = 1'b1;
                    if (candidate < 0) candidate = f;
                end
            end
            exempt = last_sweep_busy || last_hold || !last_lookup_ready;
            if (exempt) exempt_cycles++;
            if (!last_lookup_ready) held_cycles++;
            if (eligible && !exempt) checked_cycles++;
            for (int f = 0; f < 4; f++) begin
                if (buffer_word[f].size() != 0 && !(last_update_room && last_bank_room[buffer_word[f][0][33]])) begin
                    roomless_cycles++;
                    break;
                end
            end
            for (int f = 0; f < 4; f++) begin
                if (buffer_word[f].size() > 1) begin
                    double_cycles++;
                    break;
                end
            end
            if (eligible && !exempt && !issued) begin
                issue_misses++;
                if (issue_misses <= 10) begin
                    $display("MISMATCH issue: cycle %0d, buffer %0d holds id %0d slot %0d with room and the unit issued nothing",
                             cycle - 1, candidate, buffer_word[candidate][0][39:33], buffer_word[candidate][0][32:31]);
                end
            end
            if (phase == PHASE_SINGLE && (!last_update_room || last_bank_room != 2'b11)) begin
                room_misses++;
                $display("MISMATCH room: cycle %0d of the stream phase without room", cycle - 1);
            end

            if (issued && !s1_lookup) begin
                take_issue(s1_data, cycle - 1);
            end

            // Words popped in the cycle before are held from this cycle on
            for (int f = 0; f < 4; f++) begin
                if (popped[f]) begin
                    buffer_word[f].push_back(popped_word[f]);
                    buffer_pop[f].push_back(cycle - 1);
                end
            end
            popped = 4'd0;

            // A FIFO that offered a word in the cycle before leaves its
            // buffer holding one, so a FIFO with words keeps the unit busy
            for (int f = 0; f < 4; f++) begin
                if (last_pop_valid[f] && buffer_word[f].size() == 0) begin
                    refill_misses++;
                    if (refill_misses <= 10) begin
                        $display("MISMATCH refill: cycle %0d, FIFO %0d offered a word in the cycle before and its buffer is empty",
                                 cycle, f);
                    end
                end
            end
        end

        // Pops of this cycle
        for (int f = 0; f < 4; f++) begin
            if (core_rst_sync_n && pop_valid[f] && pop_ready[f]) begin
                popped[f]      = 1'b1;
                popped_word[f] = fifo_word[f].pop_front();
                void'(fifo_ready[f].pop_front());
                total_popped++;
                if (phase == PHASE_SINGLE) begin
                    if (stream_words == 0) stream_first = cycle + 1;
                    stream_words++;
                end
            end
        end

        // Map answers in issue order, each as the map held it
        if (core_rst_sync_n && map_answer_valid) begin
            total_answers++;
            if (answer_expected.size() == 0) begin
                answer_misses++;
                $display("MISMATCH answer: cycle %0d, map answer with none due", cycle);
            end else begin
                if ({map_answer_tag, map_answer_data} !== answer_expected[0]) begin
                    answer_misses++;
                    if (answer_misses <= 10) begin
                        $display("MISMATCH answer: cycle %0d got tag %0d map %h, expected tag %0d map %h", cycle,
                                 map_answer_tag, map_answer_data, answer_expected[0][17:16], answer_expected[0][15:0]);
                    end
                end
                void'(answer_expected.pop_front());
            end
        end

        // Parent counter updates in issue order
        if (core_rst_sync_n && update_valid && update_ready) begin
            total_updates++;
            if (update_expected.size() == 0) begin
                once_misses++;
                $display("MISMATCH once: cycle %0d, counter update id %0d slot %0d with none due",
                         cycle, update_data[8:2], update_data[1:0]);
            end else begin
                if (update_data !== update_expected[0]) begin
                    order_misses++;
                    $display("MISMATCH update: cycle %0d got %h (id %0d slot %0d), expected %h (id %0d slot %0d)",
                             cycle, update_data, update_data[8:2], update_data[1:0],
                             update_expected[0], update_expected[0][8:2], update_expected[0][1:0]);
                end
                void'(update_expected.pop_front());
            end
        end

        // Credits and identifiers
        if (core_rst_sync_n && cred_ret_valid) begin
            if (credits_due[cred_ret_chan] == 0) begin
                credit_misses++;
                $display("MISMATCH credit: cycle %0d, credit of channel %0d with none due", cycle, cred_ret_chan);
            end else begin
                credits_due[cred_ret_chan]--;
            end
        end
        if (core_rst_sync_n && id_free_valid) begin
            if (id_free[id_free_id] || batch_pending[id_free_id] != 4'd0) begin
                once_misses++;
                $display("MISMATCH once: cycle %0d, identifier %0d freed with slots outstanding", cycle, id_free_id);
            end else begin
                id_free[id_free_id] = 1'b1;
                free_count++;
            end
        end
        if (core_rst_sync_n && !sweep_busy && (drop_count != 16'd0 || hold)) begin
            drop_misses++;
            if (drop_misses == 1) begin
                $display("MISMATCH drop: cycle %0d, drop count %0d, hold %b", cycle, drop_count, hold);
            end
        end

        last_valid        = core_rst_sync_n;
        last_pop_valid    = pop_valid;
        last_sweep_busy   = sweep_busy;
        last_hold         = hold;
        last_lookup_ready = lookup_ready;
        last_s1_valid     = s1_valid;
        last_s1_lookup    = s1_lookup;
        last_s1_data      = s1_data;
        last_update_room  = update_room;
        last_bank_room    = bank_room;
        last_map_valid    = map_wr_valid;
        last_map_id       = map_wr_id;
        last_map_pair     = map_wr_pair;
        last_map_data     = map_wr_data;
        cycle++;
    end

    // ======================================================================
    // Sequence
    // ======================================================================

    task automatic wait_drained();
        int waited;
        waited = 0;
        while ((!fifos_empty() || update_expected.size() != 0 || late_id.size() != 0 || meet_due || s1_valid ||
                free_count != 128) && waited < 2000) begin
            @(posedge core_clk);
            waited++;
        end
        repeat (8) @(posedge core_clk);
    endtask

    task automatic report(input string name, input int misses, input string detail);
        $display("%s completion_issue %s: %s, %0d misses", (misses == 0) ? "PASS" : "FAIL", name, detail, misses);
    endtask

    initial begin
        core_rst_sync_n = 1'b0;
        sweep_busy      = 1'b0;
        sweep_addr      = 8'd0;
        pop_valid       = 4'd0;
        pop_data        = '0;
        alloc_valid     = 1'b0;
        alloc_id        = 7'd0;
        alloc_size      = 3'd0;
        alloc_chan      = 2'd0;
        map_wr_valid    = 1'b0;
        map_wr_id       = 7'd0;
        map_wr_pair     = 1'b0;
        map_wr_data     = 32'd0;
        update_ready    = 1'b1;
        lookup_valid    = 1'b0;
        lookup_entry    = 9'd0;
        lookup_tag      = 2'd0;
        popped          = 4'd0;
        last_valid      = 1'b0;
        last_map_valid  = 1'b0;
        last_map_id     = 7'd0;
        last_map_pair   = 1'b0;
        last_map_data   = 32'd0;
        meet_maps       = 1'b0;
        meet_due        = 1'b0;
        meet_id         = 7'd0;
        lookup_serial   = 0;
        phase           = PHASE_SETUP;
        cycle           = 0;
        next_fifo       = 0;
        fifo_enable     = 0;
        late_maps       = 1'b0;
        cross_only      = 1'b0;
        update_percent  = 100;
        pop_open        = 1'b1;
        jitter          = 0;
        lookup_percent  = 0;
        lookahead       = 10;
        free_count      = 128;
        for (int id = 0; id < 128; id++) begin
            id_free[id]       = 1'b1;
            batch_pending[id] = 4'd0;
            for (int slot = 0; slot < 4; slot++) begin
                map_model[id][slot] = 16'd0;
            end
        end
        for (int f = 0; f < 4; f++) begin
            credits_due[f] = 0;
        end

        // Reset, then the clear sweep that empties the batch table
        repeat (4) @(posedge core_clk);
        #(0.1);
        core_rst_sync_n = 1'b1;
        sweep_busy      = 1'b1;
        for (int step = 0; step < SWEEP; step++) begin
            sweep_addr = 8'(step);
            @(posedge core_clk);
            #(0.1);
        end
        sweep_busy = 1'b0;
        sweep_addr = 8'd0;
        repeat (4) @(posedge core_clk);

        // One FIFO at a time, back to back, every request to the bank
        // across. The stream is queued whole before the FIFO offers it.
        cross_only = 1'b1;
        lookahead  = STREAM;
        for (int f = 0; f < 4; f++) begin
            stream_words  = 0;
            stream_issues = 0;
            pop_open      = 1'b0;
            fifo_enable   = 1 << f;
            phase         = PHASE_SINGLE;
            while (fifo_word[f].size() < STREAM || late_id.size() != 0) @(posedge core_clk);
            fifo_enable = 0;
            repeat (4) @(posedge core_clk);
            pop_open = 1'b1;
            wait_drained();
            phase = PHASE_DRAIN;
            $display("FIGURE stream_fifo_%0d words %0d issues %0d cycles %0d", f, stream_words, stream_issues,
                     stream_last - stream_first + 1);
            if (stream_last - stream_first + 1 != stream_issues || stream_issues != stream_words) begin
                stream_misses++;
                $display("MISMATCH stream: FIFO %0d issued %0d of %0d words over %0d cycles", f, stream_issues,
                         stream_words, stream_last - stream_first + 1);
            end
        end
        lookahead = 10;

        // All four FIFOs back to back, both banks
        cross_only  = 1'b0;
        fifo_enable = 4'b1111;
        phase       = PHASE_ALL;
        while (total_popped < 4 * STREAM + 500) @(posedge core_clk);
        fifo_enable = 0;
        wait_drained();

        // Gaps, counter queue back-pressure, lookups and late pair 1 map writes
        late_maps      = 1'b1;
        update_percent = 70;
        jitter         = 12;
        lookup_percent = 5;
        fifo_enable    = 4'b1111;
        phase          = PHASE_RANDOM;
        while (total_popped < 4 * STREAM + 3500) @(posedge core_clk);
        fifo_enable = 0;
        lookup_percent = 0;
        wait_drained();

        // Pair 1 map writes that meet their own words and lookups in
        // stage 1: both may reach it in the cycle the write is registered.
        // One FIFO, short backlogs and a ready counter queue leave the
        // pair's words few others to wait behind.
        meet_maps      = 1'b1;
        lookup_percent = 5;
        lookahead      = 2;
        update_percent = 100;
        fifo_enable    = 4'b0001;
        phase          = PHASE_MEET;
        while (total_popped < 4 * STREAM + 6500) @(posedge core_clk);
        fifo_enable    = 0;
        lookup_percent = 0;
        wait_drained();
        meet_maps      = 1'b0;
        lookahead      = 10;
        phase = PHASE_DRAIN;
        wait_drained();

        // Every completion issued once and counted once
        if (!fifos_empty() || update_expected.size() != 0 || free_count != 128) begin
            once_misses++;
            $display("MISMATCH once: at the end %0d identifiers free, %0d updates due", free_count, update_expected.size());
        end
        if (total_issued != total_popped || total_updates != total_popped) begin
            once_misses++;
            $display("MISMATCH once: %0d popped, %0d issued, %0d counter updates", total_popped, total_issued, total_updates);
        end
        for (int f = 0; f < 4; f++) begin
            if (credits_due[f] != 0) begin
                credit_misses++;
                $display("MISMATCH credit: channel %0d still owed %0d credits", f, credits_due[f]);
            end
        end

        if (answer_expected.size() != 0) begin
            answer_misses++;
            $display("MISMATCH answer: %0d map answers never given", answer_expected.size());
        end

        $display("FIGURE completions %0d, cycles checked %0d, exempt %0d (held lookup %0d)",
                 total_popped, checked_cycles, exempt_cycles, held_cycles);
        $display("FIGURE cycles with a map write meeting stage 1 on its identifier %0d (other pair %0d, completion of the pair %0d, lookup of the pair %0d), map answers %0d",
                 meet_cycles, meet_other_pair, meet_completion, meet_lookup, total_answers);
        $display("FIGURE cycles with a buffer word without room %0d, with a buffer holding two words %0d",
                 roomless_cycles, double_cycles);
        report("issue_every_cycle", issue_misses, "a buffer word with room issues at once");
        report("stream_rate", stream_misses, "a FIFO alone issues one word per cycle");
        report("refill", refill_misses, "a FIFO with words leaves its buffer holding one");
        report("latency", latency_misses, "a word popped into an empty buffer issues in the next cycle");
        report("stream_room", room_misses, "requests to the bank across always find room");
        report("stage1_never_held", hold_misses, "stage 1 takes a new word or empties in every cycle");
        report("map_answers", answer_misses, $sformatf("%0d map answers as the map was written", total_answers));
        report("fifo_order", order_misses, "each FIFO's words issue and update in FIFO order");
        report("exactly_once", once_misses, $sformatf("%0d completions popped, issued and counted once", total_popped));
        report("credits", credit_misses, "one credit per completion, on its channel");
        report("no_drop", drop_misses, "no completion dropped, no hold");
        $finish;
    end

    // Time-out
    initial begin
        #(TIME_LIMIT * 1.111);
        $display("FAIL completion_issue time_out: still running after %0d cycles", TIME_LIMIT);
        $finish;
    end

endmodule

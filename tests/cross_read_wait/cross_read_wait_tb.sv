// ==========================================================================
// cross_read_wait_tb.sv : status reads that wait at a status bank
// ==========================================================================

`timescale 1ns/1ps

module cross_read_wait_tb;

    localparam int  CREDIT_LIMIT  = 16;
    localparam int  LARGEST_BATCH = 2;
    localparam int  IDENTIFIERS   = 128;
    localparam int  REUSE_MARGIN  = 40;
    localparam int  DRAIN_WAIT    = 4000;
    localparam int  STALL_LIMIT   = 1000;
    localparam int  LEAST_WAITS   = 20;
    localparam int  LEAST_EXACT   = 200;
    localparam int  HELD_QUIET    = 16;
    localparam int  HELD_OPEN     = 9;
    localparam real CORE_PERIOD   = 1.111;
    localparam real CORE_HIGH     = 0.555;
    localparam real CORE_LOW      = 0.556;
    localparam real CHAN_HALF     = 1.111;
    localparam real NEVER         = 1.0e18;

    logic          core_clk = 1'b0;
    logic          chan_clk = 1'b0;
    logic          core_rst_n;
    logic          chan_rst_n;
    logic          cmd_valid;
    wire           cmd_ready;
    logic [127:0]  cmd_data;
    wire           cpl_valid;
    logic          cpl_ready;
    wire  [63:0]   cpl_data;
    wire  [7:0]    sub_valid;
    logic [7:0]    sub_ready;
    wire  [127:0]  sub_data [8];
    logic [7:0]    done_valid;
    wire  [7:0]    done_ready;
    logic [39:0]   done_data [8];
    wire  [15:0]   scan_out;

    smolyan_mps dut (
        .core_clk       (core_clk),
        .chan_clk       (chan_clk),
        .core_rst_n     (core_rst_n),
        .chan_rst_n     (chan_rst_n),
        .cmd_valid      (cmd_valid),
        .cmd_ready      (cmd_ready),
        .cmd_data       (cmd_data),
        .cpl_valid      (cpl_valid),
        .cpl_ready      (cpl_ready),
        .cpl_data       (cpl_data),
        .ch0_sub_valid  (sub_valid[0]),
        .ch0_sub_ready  (sub_ready[0]),
        .ch0_sub_data   (sub_data[0]),
        .ch0_done_valid (done_valid[0]),
        .ch0_done_ready (done_ready[0]),
        .ch0_done_data  (done_data[0]),
        .ch1_sub_valid  (sub_valid[1]),
        .ch1_sub_ready  (sub_ready[1]),
        .ch1_sub_data   (sub_data[1]),
        .ch1_done_valid (done_valid[1]),
        .ch1_done_ready (done_ready[1]),
        .ch1_done_data  (done_data[1]),
        .ch2_sub_valid  (sub_valid[2]),
        .ch2_sub_ready  (sub_ready[2]),
        .ch2_sub_data   (sub_data[2]),
        .ch2_done_valid (done_valid[2]),
        .ch2_done_ready (done_ready[2]),
        .ch2_done_data  (done_data[2]),
        .ch3_sub_valid  (sub_valid[3]),
        .ch3_sub_ready  (sub_ready[3]),
        .ch3_sub_data   (sub_data[3]),
        .ch3_done_valid (done_valid[3]),
        .ch3_done_ready (done_ready[3]),
        .ch3_done_data  (done_data[3]),
        .ch4_sub_valid  (sub_valid[4]),
        .ch4_sub_ready  (sub_ready[4]),
        .ch4_sub_data   (sub_data[4]),
        .ch4_done_valid (done_valid[4]),
        .ch4_done_ready (done_ready[4]),
        .ch4_done_data  (done_data[4]),
        .ch5_sub_valid  (sub_valid[5]),
        .ch5_sub_ready  (sub_ready[5]),
        .ch5_sub_data   (sub_data[5]),
        .ch5_done_valid (done_valid[5]),
        .ch5_done_ready (done_ready[5]),
        .ch5_done_data  (done_data[5]),
        .ch6_sub_valid  (sub_valid[6]),
        .ch6_sub_ready  (sub_ready[6]),
        .ch6_sub_data   (sub_data[6]),
        .ch6_done_valid (done_valid[6]),
        .ch6_done_ready (done_ready[6]),
        .ch6_done_data  (done_data[6]),
        .ch7_sub_valid  (sub_valid[7]),
        .ch7_sub_ready  (sub_ready[7]),
        .ch7_sub_data   (sub_data[7]),
        .ch7_done_valid (done_valid[7]),
        .ch7_done_ready (done_ready[7]),
        .ch7_done_data  (done_data[7]),
        .scan_en        (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    // ======================================================================
    // Clocks
    // ======================================================================

    // The channel clock keeps a ratio of two; each power-on stretches one
    // of its low phases while both resets are low.
    real chan_shift;

    initial begin
        forever begin
            #(CORE_LOW);
            core_clk = 1'b1;
            #(CORE_HIGH);
            core_clk = 1'b0;
        end
    end

    initial begin
        chan_shift = 0.0;
        #(0.37);
        forever begin
            #(CHAN_HALF);
            chan_clk = 1'b1;
            #(CHAN_HALF);
            chan_clk = 1'b0;
            if (chan_shift > 0.0) begin
                #(chan_shift);
                chan_shift = 0.0;
            end
        end
    end

    // ======================================================================
    // Random stream
    // ======================================================================

    logic [63:0] random_state;
    logic [63:0] value_seed;

    function automatic logic [31:0] random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[63:32];
    endfunction

    function automatic int random_range(input int low, input int high);
        logic [31:0] word;
        word = random_word();
        return low + int'(word % 32'(high - low + 1));
    endfunction

    // Status, ECC and retry count of an operation, a hash of its serial
    function automatic logic [30:0] completion_value(input int serial);
        logic [63:0] mixed;
        mixed = value_seed + 64'(serial) * 64'h9E37_79B9_7F4A_7C15;
        mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
        mixed = mixed ^ (mixed >> 31);
        return mixed[62:32];
    endfunction

    // ======================================================================
    // Run settings and state
    // ======================================================================

    string        run_name;
    string        pattern;
    int           hold_cycles;
    int           period_cycles;
    int           stream_length;
    bit           answers_held;
    int           stream_cycle;
    bit           stream_running;

    // Operations by serial number, carried in host context [31:0]
    logic [127:0] sent_op       [int];
    logic [30:0]  op_value      [int];
    bit           op_returned   [int];
    int           op_batch      [int];
    int           op_slot       [int];
    int           op_generation [int];
    realtime      op_accepted   [int];
    int           op_events     [int][$];

    // Parents by tag
    bit           parent_active  [512];
    int           parent_count   [512];
    int           parent_serials [512][$];
    int           tag_locators   [512][$];
    int           free_tags      [$];

    // Batches by {half, batch identifier} as seen at the channel ports
    int           batch_size    [256];
    int           batch_generation [256];
    bit           batch_pair_hit [256][2];
    int           batch_left    [256];
    int           done_batches  [2][$];
    int           batch_named   [256];

    // What each locator held, oldest first (interface section 5.2). A
    // status event is first possible from the channel edge that passed
    // its completion and certain from the edge at which its parent left;
    // a map event is first possible from the acceptance of the batch's
    // last operation and certain from its first sub-op at the port.
    logic [30:0]  status_value    [1024][$];
    realtime      status_possible [1024][$];
    realtime      status_certain  [1024][$];
    logic [15:0]  map_value       [1024][$];
    realtime      map_possible    [1024][$];
    realtime      map_certain     [1024][$];

    // Channel controllers
    logic [39:0]  done_queue    [8][$];
    int           done_serial   [8][$];
    bit           offered       [8];
    int           chan_open     [8];
    int           half_open     [2];

    // Queries in the order accepted
    int           query_locator     [$];
    int           query_status_from [$];
    int           query_map_from    [$];
    int           unanswered        [1024];

    // Answers judged once the reuse margin has passed
    int           pending_locator     [$];
    int           pending_status_from [$];
    int           pending_map_from    [$];
    logic [63:0]  pending_answer      [$];
    realtime      pending_left        [$];
    realtime      pending_due         [$];

    // Counts of a run
    int           ops_sent;
    int           subops;
    int           subop_misses;
    int           parents_sent;
    int           parents_completed;
    int           parent_misses;
    int           queries_sent;
    int           answers;
    int           order_misses;
    int           value_misses;
    int           exact;
    int           loose;
    int           other_words;
    int           unknown_cycles;
    int           worst_sighting;
    int           lost_cycles;
    int           lost_allowed;
    int           cycles_judged;
    int           low_ready_cycles;
    int           quiet_cycles;
    int           most_unanswered;
    int           stalled_at;

    // Waits at the banks, by reading unit 0 north and 1 south
    int           cross_merge [2];
    int           cross_turn  [2];
    int           local_merge [2];
    int           local_turn  [2];
    int           run_waits   [2][4];

    // Verdicts
    int           passed;
    int           failed;

    task automatic check(input string name, input bit condition, input string text);
        if (condition) begin
            passed++;
        end else begin
            failed++;
        end
        $display("%s cross_read_wait %s.%s: %s", condition ? "PASS" : "FAIL", run_name, name, text);
    endtask

    // ======================================================================
    // Wait probe
    // ======================================================================

    // Figures only, read from inside the completion units at the falling
    // edge: a read at the head of a read queue that is not granted while
    // the bank owner is in the second cycle of a merge, or while the
    // owner grants the other unit's read. Bank 0 stands in the north unit
    // and bank 1 in the south unit.
    always @(negedge core_clk) begin
        if (stream_running && core_rst_n) begin
            if (dut.u_cpl_north.cross_read_valid && dut.u_cpl_south.merge_pending) begin
                cross_merge[0]++;
                run_waits[0][0]++;
            end
            if (dut.u_cpl_north.cross_read_valid && dut.u_cpl_south.grant_read_local) begin
                cross_turn[0]++;
                run_waits[0][1]++;
            end
            if (dut.u_cpl_south.cross_read_valid && dut.u_cpl_north.merge_pending) begin
                cross_merge[1]++;
                run_waits[1][0]++;
            end
            if (dut.u_cpl_south.cross_read_valid && dut.u_cpl_north.grant_read_local) begin
                cross_turn[1]++;
                run_waits[1][1]++;
            end
            if (dut.u_cpl_north.read_head_valid[0] && dut.u_cpl_north.merge_pending) begin
                local_merge[0]++;
                run_waits[0][2]++;
            end
            if (dut.u_cpl_north.read_head_valid[0] && dut.u_cpl_north.grant_read_peer) begin
                local_turn[0]++;
                run_waits[0][3]++;
            end
            if (dut.u_cpl_south.read_head_valid[1] && dut.u_cpl_south.merge_pending) begin
                local_merge[1]++;
                run_waits[1][2]++;
            end
            if (dut.u_cpl_south.read_head_valid[1] && dut.u_cpl_south.grant_read_peer) begin
                local_turn[1]++;
                run_waits[1][3]++;
            end
        end
    end

    // ======================================================================
    // Channel controllers
    // ======================================================================

    // Each takes every sub-op at once and returns one completion for it,
    // in the order taken, offered only in the release part of the hold
    // period and then held until taken.
    function automatic bit release_phase();
        if (!stream_running) begin
            return 1'b1;
        end
        return (stream_cycle % period_cycles) >= hold_cycles;
    endfunction

    task automatic take_subop(input int channel, input logic [127:0] subop);
        int           serial;
        int           slot;
        int           size;
        int           identifier;
        int           batch;
        int           locator;
        int           want_slot;
        int           want_size;
        logic [127:0] op;
        realtime      latest;
        int           delay;

        subops++;
        serial     = int'(subop[31:0]);
        identifier = int'(subop[92:86]);
        slot       = int'(subop[85:84]);
        size       = int'(subop[83:82]) + 1;
        batch      = (channel / 4) * 128 + identifier;
        locator    = batch * 4 + slot;

        done_queue[channel].push_back({subop[92:86], subop[85:84], completion_value(serial)});
        done_serial[channel].push_back(serial);

        if (!sent_op.exists(serial) || op_batch.exists(serial)) begin
            subop_misses++;
            $display("MISMATCH %s channel %0d sub-op %h of no operation sent, or sent twice", run_name, channel, subop);
            return;
        end
        op = sent_op[serial];

        // A pair is a batch of two with plane 0 in slot 0, a single a
        // batch of one (interface section 4.1)
        want_size = int'(op[83:77]);
        want_slot = (want_size == 2) ? int'(op[116:115]) : 0;
        if (subop[127:93] != op[127:93] || subop[76:0] != op[76:0] || subop[81:77] != 5'd0 ||
            int'(op[122:120]) != channel || slot != want_slot || size != want_size) begin
            subop_misses++;
            $display("MISMATCH %s channel %0d sub-op %h for operation %h", run_name, channel, subop, op);
        end
        op_batch[serial] = batch;
        op_slot[serial]  = slot;
        tag_locators[int'(op[92:84])].push_back(locator);

        // Slot 0 shows the batch's start, after its map was written
        if (slot == 0) begin
            latest = op_accepted[serial];
            if (size == 2 && op_accepted.exists(serial + 1)) begin
                latest = op_accepted[serial + 1];
            end
            delay = int'(($realtime - latest) / CORE_PERIOD + 0.5);
            if (delay > worst_sighting) begin
                worst_sighting = delay;
            end
            batch_size[batch]        = size;
            batch_generation[batch]++;
            batch_pair_hit[batch][0] = 1'b0;
            batch_pair_hit[batch][1] = 1'b0;
            batch_left[batch]        = 0;
            batch_named[batch]       = 0;
            for (int index = done_batches[channel / 4].size() - 1; index >= 0; index--) begin
                if (done_batches[channel / 4][index] == identifier) begin
                    done_batches[channel / 4].delete(index);
                end
            end
            for (int entry = 0; entry < 2 * ((size + 1) / 2); entry++) begin
                map_value[batch * 4 + entry].push_back((entry < size) ? {op[92:84], op[83:77]} : 16'd0);
                map_possible[batch * 4 + entry].push_back(latest);
                map_certain[batch * 4 + entry].push_back($realtime);
            end
        end else if (batch_generation[batch] == 0 || batch_size[batch] != size) begin
            subop_misses++;
            $display("MISMATCH %s channel %0d sub-op %h: slot %0d without its batch's slot 0", run_name, channel,
                     subop, slot);
        end
        op_generation[serial] = batch_generation[batch];
    endtask

    // A completion passed to the block: the first of its slot pair writes
    // the whole word, its other lane 0; the second writes its own lane
    task automatic status_event(input int locator, input logic [30:0] value, input int serial);
        status_value[locator].push_back(value);
        status_possible[locator].push_back($realtime);
        status_certain[locator].push_back(NEVER);
        op_events[serial].push_back(locator * 65536 + status_value[locator].size() - 1);
    endtask

    task automatic completion_passed(input int serial);
        int batch;
        int slot;
        if (!op_batch.exists(serial)) begin
            return;
        end
        op_returned[serial] = 1'b1;
        batch = op_batch[serial];
        slot  = op_slot[serial];
        status_event(batch * 4 + slot, op_value[serial], serial);
        if (!batch_pair_hit[batch][slot / 2]) begin
            batch_pair_hit[batch][slot / 2] = 1'b1;
            status_event(batch * 4 + (slot ^ 1), 31'd0, serial);
        end
    endtask

    always @(posedge chan_clk) begin
        for (int channel = 0; channel < 8; channel++) begin
            if (chan_rst_n && done_valid[channel] && done_ready[channel]) begin
                void'(done_queue[channel].pop_front());
                completion_passed(done_serial[channel].pop_front());
                offered[channel] = 1'b0;
            end
            if (chan_rst_n && sub_valid[channel] && sub_ready[channel]) begin
                take_subop(channel, sub_data[channel]);
            end
            if (core_rst_n && chan_rst_n &&
                ($isunknown(sub_valid[channel]) || $isunknown(done_ready[channel]) ||
                 (sub_valid[channel] && $isunknown(sub_data[channel])))) begin
                unknown_cycles++;
            end
        end
        #(0.1);
        for (int channel = 0; channel < 8; channel++) begin
            if (!chan_rst_n) begin
                done_queue[channel].delete();
                done_serial[channel].delete();
                offered[channel] = 1'b0;
            end else if (!offered[channel] && done_queue[channel].size() != 0 && release_phase()) begin
                offered[channel] = 1'b1;
            end
            done_valid[channel] = offered[channel];
            done_data[channel]  = offered[channel] ? done_queue[channel][0] : 40'd0;
        end
    end

    // ======================================================================
    // Completion port
    // ======================================================================

    task automatic parent_word(input logic [63:0] word);
        int          tag;
        int          serial;
        int          worst;
        bit          locator_worst;
        bit          all_returned;
        int          event_code;

        tag = int'(word[61:53]);
        if (!parent_active[tag]) begin
            parent_misses++;
            $display("MISMATCH %s parent completion %h with no parent of tag %0d outstanding", run_name, word, tag);
            return;
        end

        worst        = 0;
        all_returned = 1'b1;
        for (int index = 0; index < parent_serials[tag].size(); index++) begin
            serial = parent_serials[tag][index];
            if (!op_returned.exists(serial)) begin
                all_returned = 1'b0;
            end else if (int'(op_value[serial][30:23]) > worst) begin
                worst = int'(op_value[serial][30:23]);
            end
        end
        locator_worst = 1'b0;
        for (int index = 0; index < parent_serials[tag].size(); index++) begin
            serial = parent_serials[tag][index];
            if (op_batch.exists(serial) && int'(op_value[serial][30:23]) == worst &&
                int'(word[37:28]) == op_batch[serial] * 4 + op_slot[serial]) begin
                locator_worst = 1'b1;
            end
        end
        if (!all_returned || int'(word[52:46]) != parent_count[tag] ||
            parent_serials[tag].size() != parent_count[tag] || int'(word[45:38]) != worst ||
            !locator_worst || word[27:0] != 28'd0) begin
            parent_misses++;
            $display("MISMATCH %s parent completion %h for tag %0d: count %0d, worst severity %02h, %s", run_name, word,
                     tag, parent_count[tag], worst, all_returned ? "every sub-op returned" : "a sub-op not returned");
        end

        // The parent has left: what its sub-ops wrote is certain from now
        for (int index = 0; index < parent_serials[tag].size(); index++) begin
            serial = parent_serials[tag][index];
            chan_open[int'(sent_op[serial][122:120])]--;
            half_open[int'(sent_op[serial][122])]--;
            for (int entry = 0; entry < op_events[serial].size(); entry++) begin
                event_code = op_events[serial][entry];
                status_certain[event_code / 65536][event_code % 65536] = $realtime;
            end
            if (op_batch.exists(serial) && op_generation[serial] == batch_generation[op_batch[serial]]) begin
                batch_left[op_batch[serial]]++;
                if (batch_left[op_batch[serial]] == batch_size[op_batch[serial]]) begin
                    done_batches[op_batch[serial] / 128].push_back(op_batch[serial] % 128);
                end
            end
        end
        parent_active[tag] = 1'b0;
        parents_completed++;
        free_tags.push_back(tag);
    endtask

    // The newest event certain before the query, the first one it may see
    function automatic int first_status(input int locator);
        int from;
        from = 0;
        for (int index = 0; index < status_certain[locator].size(); index++) begin
            if (status_certain[locator][index] < $realtime) begin
                from = index;
            end
        end
        return from;
    endfunction

    function automatic int first_map(input int locator);
        int from;
        from = 0;
        for (int index = 0; index < map_certain[locator].size(); index++) begin
            if (map_certain[locator][index] < $realtime) begin
                from = index;
            end
        end
        return from;
    endfunction

    task automatic answer(input logic [63:0] word);
        int locator;
        answers++;
        if (query_locator.size() == 0) begin
            order_misses++;
            $display("MISMATCH %s answer %h with no query waiting", run_name, word);
            return;
        end
        locator = query_locator.pop_front();
        unanswered[locator]--;
        if (word[61] != 1'b0 || int'(word[13:4]) != locator || word[3:0] != 4'd0) begin
            order_misses++;
            $display("MISMATCH %s answer %h for a status query of locator %03h", run_name, word, locator);
        end
        pending_locator.push_back(locator);
        pending_status_from.push_back(query_status_from.pop_front());
        pending_map_from.push_back(query_map_from.pop_front());
        pending_answer.push_back(word);
        pending_left.push_back($realtime);
        pending_due.push_back($realtime + REUSE_MARGIN * CORE_PERIOD);
    endtask

    // An answer may hold any event from the newest certain at its query
    // to the last possible at the edge it left; a batch started before
    // then shows its slot 0 at its port within the margin.
    task automatic settle_answers();
        int          locator;
        int          status_choices;
        int          map_choices;
        bit          status_found;
        bit          map_found;
        logic [63:0] word;
        while (pending_due.size() != 0 && pending_due[0] <= $realtime) begin
            locator        = pending_locator[0];
            word           = pending_answer[0];
            status_choices = 0;
            map_choices    = 0;
            status_found   = 1'b0;
            map_found      = 1'b0;
            for (int index = pending_status_from[0]; index < status_value[locator].size(); index++) begin
                if (status_possible[locator][index] <= pending_left[0]) begin
                    status_choices++;
                    if (word[44:14] === status_value[locator][index]) begin
                        status_found = 1'b1;
                    end
                end
            end
            for (int index = pending_map_from[0]; index < map_value[locator].size(); index++) begin
                if (map_possible[locator][index] <= pending_left[0]) begin
                    map_choices++;
                    if (word[60:45] === map_value[locator][index]) begin
                        map_found = 1'b1;
                    end
                end
            end
            if (!status_found || !map_found) begin
                value_misses++;
                $display("MISMATCH %s answer %h for locator %03h: status %s among %0d, map %s among %0d", run_name,
                         word, locator, status_found ? "found" : "not found", status_choices,
                         map_found ? "found" : "not found", map_choices);
            end else if (status_choices == 1 && map_choices == 1) begin
                exact++;
            end else begin
                loose++;
            end
            void'(pending_locator.pop_front());
            void'(pending_status_from.pop_front());
            void'(pending_map_from.pop_front());
            void'(pending_answer.pop_front());
            void'(pending_left.pop_front());
            void'(pending_due.pop_front());
        end
    endtask

    always @(posedge core_clk) begin
        if (core_rst_n) begin
            if ($isunknown(cmd_ready) || $isunknown(cpl_valid) || (cpl_valid && $isunknown(cpl_data))) begin
                unknown_cycles++;
                $display("MISMATCH %s unknown bits at the command or completion port: ready %b valid %b data %h",
                         run_name, cmd_ready, cpl_valid, cpl_data);
            end else if (cpl_valid && cpl_ready) begin
                case (cpl_data[63:62])
                    2'b00:   parent_word(cpl_data);
                    2'b01:   answer(cpl_data);
                    default: begin
                        other_words++;
                        $display("MISMATCH %s word %h of neither a parent nor an answer", run_name, cpl_data);
                    end
                endcase
            end
        end
        settle_answers();
    end

    // ======================================================================
    // Host
    // ======================================================================

    int           pattern_index;
    bit           pair_pending;
    logic [127:0] pair_second;
    int           next_serial;
    int           pair_channel;
    int           single_channel;

    function automatic logic [127:0] page_op(input int opcode, input int channel, input int die, input int plane,
                                             input logic [11:0] block, input logic [9:0] page, input int tag,
                                             input int count, input int serial);
        logic [44:0] host_context;
        host_context = {13'(random_word()), random_word()};
        return {2'b00, 3'(opcode), 3'(channel), 3'(die), 2'(plane), block, page, 9'(tag), 7'(count), host_context,
                32'(serial)};
    endfunction

    // A free tag none of whose locators has a query unanswered (3.2)
    function automatic int take_tag();
        int  tag;
        bit  usable;
        for (int index = 0; index < free_tags.size(); index++) begin
            tag    = free_tags[index];
            usable = 1'b1;
            for (int entry = 0; entry < tag_locators[tag].size(); entry++) begin
                if (unanswered[tag_locators[tag][entry]] != 0) begin
                    usable = 1'b0;
                end
            end
            if (usable) begin
                free_tags.delete(index);
                tag_locators[tag].delete();
                return tag;
            end
        end
        parent_misses++;
        $display("MISMATCH %s no free tag", run_name);
        return 0;
    endfunction

    // A locator of one half whose batch identifier has bit 0 at the bank
    // given, four draws each. Half the queries name the batch of that
    // half and bank done last, first its last slot, then the other slot
    // of its pair; a quarter name a batch done earlier, and a quarter any
    // identifier of that bank, in any slot.
    function automatic int query_target(input int half, input int bank);
        logic [31:0] kind;
        logic [31:0] pick;
        logic [31:0] place;
        logic [31:0] lane;
        int          batch;
        int          choices [$];

        kind  = random_word();
        pick  = random_word();
        place = random_word();
        lane  = random_word();
        if (half < 0) begin
            half = int'(place[30]);
            bank = int'(place[29]);
        end
        for (int index = 0; index < done_batches[half].size(); index++) begin
            if (done_batches[half][index] % 2 == bank) begin
                choices.push_back(done_batches[half][index]);
            end
        end
        if (kind[1:0] == 2'd0 || choices.size() == 0) begin
            return half * 512 + ((int'(place[6:0]) & ~1) | bank) * 4 + int'(lane[1:0]);
        end
        if (kind[1]) begin
            for (int index = choices.size() - 1; index >= 0; index--) begin
                batch = half * 128 + choices[index];
                if (batch_named[batch] < 2) begin
                    batch_named[batch]++;
                    return batch * 4 + ((batch_named[batch] == 1) ? batch_size[batch] - 1 :
                                                                     ((batch_size[batch] - 1) ^ 1));
                end
            end
        end
        batch = half * 128 + choices[int'(pick % 32'(choices.size()))];
        return batch * 4 + int'(lane[1:0]);
    endfunction

    function automatic logic [127:0] status_query(input int locator);
        return {2'b10, 1'b0, 10'(locator), 19'(random_word()), random_word(), random_word(), random_word()};
    endfunction

    // Pattern items: P a two-plane pair of one parent, S a single of
    // opcode 5 to 7, 0 to 3 a query of half {item / 2} toward bank
    // {item % 2}, x a query of a random half and bank
    function automatic logic [127:0] next_descriptor();
        logic [127:0] first;
        logic [11:0]  block;
        logic [9:0]   page;
        int           tag;
        int           die;
        byte          item;

        if (pair_pending) begin
            pair_pending  = 1'b0;
            pattern_index = (pattern_index + 1) % pattern.len();
            return pair_second;
        end
        item = pattern[pattern_index];
        if (item == "P") begin
            tag          = take_tag();
            die          = random_range(0, 7);
            block        = 12'(random_word());
            page         = 10'(random_word());
            first        = page_op(0, pair_channel, die, 0, block, page, tag, 2, next_serial);
            pair_second  = page_op(0, pair_channel, die, 1, block, page, tag, 2, next_serial + 1);
            next_serial += 2;
            pair_channel = (pair_channel + 1) % 8;
            pair_pending = 1'b1;
            return first;
        end
        pattern_index = (pattern_index + 1) % pattern.len();
        if (item == "S") begin
            tag            = take_tag();
            first          = page_op(random_range(5, 7), single_channel, random_range(0, 7), random_range(0, 3),
                                     12'(random_word()), 10'(random_word()), tag, 1, next_serial);
            next_serial   += 1;
            single_channel = (single_channel + 1) % 8;
            return first;
        end
        if (item == "x") begin
            return status_query(query_target(-1, 0));
        end
        return status_query(query_target(int'(item - "0") / 2, int'(item - "0") % 2));
    endfunction

    task automatic accept(input logic [127:0] descriptor);
        int serial;
        int tag;
        int locator;

        if (descriptor[127:126] == 2'b00) begin
            ops_sent++;
            serial              = int'(descriptor[31:0]);
            tag                 = int'(descriptor[92:84]);
            sent_op[serial]     = descriptor;
            op_value[serial]    = completion_value(serial);
            op_accepted[serial] = $realtime;
            chan_open[int'(descriptor[122:120])]++;
            half_open[int'(descriptor[122])]++;
            if (!parent_active[tag]) begin
                parent_active[tag] = 1'b1;
                parent_count[tag]  = int'(descriptor[83:77]);
                parent_serials[tag].delete();
                parents_sent++;
            end
            parent_serials[tag].push_back(serial);
            return;
        end
        queries_sent++;
        locator = int'(descriptor[124:115]);
        unanswered[locator]++;
        query_locator.push_back(locator);
        query_status_from.push_back(first_status(locator));
        query_map_from.push_back(first_map(locator));
    endtask

    // A cycle in which the port did not take the descriptor offered. It
    // may stop only while credits or identifiers may be short (section
    // 6.5), or, with answers held, while the tracker may be full
    // (specification section 5.4).
    int ready_high_run;

    task automatic lost_cycle(input int cycle);
        bit short;
        short = (half_open[0] >= IDENTIFIERS) || (half_open[1] >= IDENTIFIERS);
        for (int channel = 0; channel < 8; channel++) begin
            if (chan_open[channel] > CREDIT_LIMIT - LARGEST_BATCH) begin
                short = 1'b1;
            end
        end
        if (answers_held && (ready_high_run < HELD_QUIET || query_locator.size() >= HELD_OPEN)) begin
            short = 1'b1;
        end
        if (short) begin
            lost_allowed++;
            return;
        end
        lost_cycles++;
        if (lost_cycles <= 5) begin
            $display("LOST %s cycle %0d: %0d queries unanswered, credits and identifiers not short", run_name, cycle,
                     query_locator.size());
        end
    endtask

    // Answers held back in stretches of about four cycles, a fifth of
    // the time, from a generator of its own so that the host's stream
    // does not move
    logic [31:0] ready_state;

    always @(posedge core_clk) begin
        #(0.1);
        ready_state = ready_state ^ (ready_state << 13);
        ready_state = ready_state ^ (ready_state >> 17);
        ready_state = ready_state ^ (ready_state << 5);
        if (answers_held && stream_running) begin
            if (cpl_ready && ready_state[31:28] == 4'd0) begin
                cpl_ready = 1'b0;
            end else if (!cpl_ready && ready_state[31:30] == 2'd0) begin
                cpl_ready = 1'b1;
            end
        end else begin
            cpl_ready = 1'b1;
        end
    end

    task automatic send(input logic [127:0] descriptor);
        @(posedge core_clk);
        #(0.1);
        cmd_valid = 1'b1;
        cmd_data  = descriptor;
        do begin
            @(posedge core_clk);
        end while (!cmd_ready);
        #(0.1);
        cmd_valid = 1'b0;
    endtask

    // One descriptor offered in every core cycle of the stream. A port
    // that takes nothing for STALL_LIMIT cycles ends the stream, so that
    // the run still gives its checks.
    task automatic stream();
        int cycle;
        int idle;
        bit taken;
        idle           = 0;
        pattern_index  = 0;
        pair_pending   = 1'b0;
        cycle          = 0;
        ready_high_run = 0;
        @(posedge core_clk);
        #(0.1);
        stream_cycle   = 0;
        stream_running = 1'b1;
        cmd_valid      = 1'b1;
        cmd_data       = next_descriptor();
        forever begin
            @(posedge core_clk);
            taken = cmd_ready;
            if (taken) begin
                accept(cmd_data);
                idle = 0;
            end else begin
                lost_cycle(cycle);
                idle++;
            end
            cycles_judged++;
            if (!cpl_ready) begin
                low_ready_cycles++;
                ready_high_run = 0;
            end else begin
                ready_high_run++;
            end
            if (query_locator.size() > most_unanswered) begin
                most_unanswered = query_locator.size();
            end
            cycle++;
            #(0.1);
            stream_cycle = cycle;
            if (idle >= STALL_LIMIT) begin
                $display("LOST %s cycle %0d: the port has taken nothing for %0d cycles, stream ended", run_name,
                         cycle, idle);
                stalled_at     = cycle;
                cmd_valid      = 1'b0;
                stream_running = 1'b0;
                stream_cycle   = -1;
                break;
            end
            if (taken) begin
                if (cycle >= stream_length && pattern_index == 0 && !pair_pending) begin
                    cmd_valid      = 1'b0;
                    stream_running = 1'b0;
                    stream_cycle   = -1;
                    break;
                end
                cmd_data = next_descriptor();
            end
        end
    endtask

    // ======================================================================
    // Runs
    // ======================================================================

    task automatic clear_state();
        sent_op.delete();
        op_value.delete();
        op_returned.delete();
        op_batch.delete();
        op_slot.delete();
        op_generation.delete();
        op_accepted.delete();
        op_events.delete();
        free_tags.delete();
        for (int tag = 0; tag < 512; tag++) begin
            parent_active[tag] = 1'b0;
            parent_count[tag]  = 0;
            parent_serials[tag].delete();
            tag_locators[tag].delete();
            free_tags.push_back(tag);
        end
        for (int batch = 0; batch < 256; batch++) begin
            batch_size[batch]   = 0;
            batch_generation[batch] = 0;
            batch_left[batch]   = 0;
            batch_named[batch]  = 0;
        end
        done_batches[0].delete();
        done_batches[1].delete();

        // After the clear sweep every entry and map word reads 0
        for (int locator = 0; locator < 1024; locator++) begin
            status_value[locator].delete();
            status_possible[locator].delete();
            status_certain[locator].delete();
            map_value[locator].delete();
            map_possible[locator].delete();
            map_certain[locator].delete();
            status_value[locator].push_back(31'd0);
            status_possible[locator].push_back(0.0);
            status_certain[locator].push_back(0.0);
            map_value[locator].push_back(16'd0);
            map_possible[locator].push_back(0.0);
            map_certain[locator].push_back(0.0);
            unanswered[locator] = 0;
        end
        for (int channel = 0; channel < 8; channel++) begin
            chan_open[channel] = 0;
        end
        half_open[0] = 0;
        half_open[1] = 0;
        query_locator.delete();
        query_status_from.delete();
        query_map_from.delete();
        pending_locator.delete();
        pending_status_from.delete();
        pending_map_from.delete();
        pending_answer.delete();
        pending_left.delete();
        pending_due.delete();
        for (int unit = 0; unit < 2; unit++) begin
            for (int kind = 0; kind < 4; kind++) begin
                run_waits[unit][kind] = 0;
            end
        end
        next_serial       = 1;
        ops_sent          = 0;
        subops            = 0;
        subop_misses      = 0;
        parents_sent      = 0;
        parents_completed = 0;
        parent_misses     = 0;
        queries_sent      = 0;
        answers           = 0;
        order_misses      = 0;
        value_misses      = 0;
        exact             = 0;
        loose             = 0;
        other_words       = 0;
        unknown_cycles    = 0;
        worst_sighting    = 0;
        lost_cycles       = 0;
        lost_allowed      = 0;
        cycles_judged     = 0;
        low_ready_cycles  = 0;
        most_unanswered   = 0;
        stalled_at        = -1;
    endtask

    // Both resets together, the channel clock moved while they are low,
    // then the clear sweep
    task automatic power_on(input real shift);
        cmd_valid      = 1'b0;
        stream_running = 1'b0;
        stream_cycle   = -1;
        #(0.2);
        core_rst_n = 1'b0;
        chan_rst_n = 1'b0;
        repeat (4) @(posedge chan_clk);
        chan_shift = shift;
        repeat (4) @(posedge chan_clk);
        clear_state();
        core_rst_n = 1'b1;
        chan_rst_n = 1'b1;
        wait (cmd_ready);
        repeat (4) @(posedge core_clk);
    endtask

    task automatic run(input string name, input longint seed, input string items, input int hold, input int period,
                       input int first_channel, input int length, input bit held);
        int waited;

        run_name       = name;
        pattern        = items;
        hold_cycles    = hold;
        period_cycles  = period;
        stream_length  = length;
        answers_held   = held;
        pair_channel   = first_channel;
        single_channel = (first_channel + 4) % 8;
        random_state   = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
        value_seed     = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);

        power_on(real'(random_range(0, 1110)) / 1000.0);

        // Plane count 2 on every die (3.3); credit limits stay at 16
        for (int die = 0; die < 64; die++) begin
            send({2'b01, 3'd1, 6'(die), 101'd0, 16'd2});
        end
        repeat (20) @(posedge core_clk);

        $display("RUN %s: pattern %s, pairs from channel %0d, completions held in core cycles 0 to %0d of every %0d, %0d cycles%s",
                 name, items, first_channel, hold - 1, period, length,
                 held ? ", answers held a quarter of the time" : "");
        stream();

        // Drain, then the reuse margin of the last answers
        waited = 0;
        while ((parents_completed < parents_sent || query_locator.size() != 0) && waited < DRAIN_WAIT) begin
            @(posedge core_clk);
            waited++;
        end
        repeat (REUSE_MARGIN + 20) @(posedge core_clk);

        $display("FIGURE cross_read_wait.%s waits north across merge %0d turn %0d local merge %0d turn %0d, south across merge %0d turn %0d local merge %0d turn %0d",
                 name, run_waits[0][0], run_waits[0][1], run_waits[0][2], run_waits[0][3], run_waits[1][0],
                 run_waits[1][1], run_waits[1][2], run_waits[1][3]);
        $display("FIGURE cross_read_wait.%s answers exact %0d loose %0d unanswered_most %0d", name, exact, loose,
                 most_unanswered);
        check("port",
              lost_cycles == 0 && unknown_cycles == 0 && stalled_at < 0,
              $sformatf("%s%0d stream cycles, %0d lost where the port must take the descriptor, %0d lost with credits, identifiers or the tracker possibly short, %0d with cpl_ready low; %0d cycles with unknown bits at the ports",
                        (stalled_at < 0) ? "" : $sformatf("stream ended by a stopped port at cycle %0d, ", stalled_at),
                        cycles_judged, lost_cycles, lost_allowed, low_ready_cycles, unknown_cycles));
        check("answers",
              answers == queries_sent && query_locator.size() == 0 && order_misses == 0 && value_misses == 0 &&
              pending_due.size() == 0 && exact >= LEAST_EXACT && worst_sighting <= REUSE_MARGIN,
              $sformatf("%0d queries, %0d answers, %0d missing, %0d out of order or of another locator, %0d with a status or map that the locator never held in its time; %0d compared exactly (at least %0d), %0d against before or after; batch to port at most %0d core cycles (margin %0d)",
                        queries_sent, answers, query_locator.size(), order_misses, value_misses, exact, LEAST_EXACT,
                        loose, worst_sighting, REUSE_MARGIN));
        check("parents",
              parents_completed == parents_sent && parent_misses == 0 && subops == ops_sent && subop_misses == 0 &&
              other_words == 0,
              $sformatf("%0d parents of %0d operations, %0d completed, %0d not as expected; %0d sub-ops, %0d not as sent; %0d other words",
                        parents_sent, ops_sent, parents_completed, parent_misses, subops, subop_misses, other_words));
    endtask

    initial begin
        core_rst_n     = 1'b0;
        chan_rst_n     = 1'b0;
        cmd_valid      = 1'b0;
        cmd_data       = '0;
        cpl_ready      = 1'b1;
        ready_state    = 32'h2545_F491;
        sub_ready      = 8'hFF;
        done_valid     = 8'd0;
        stream_running = 1'b0;
        passed         = 0;
        failed         = 0;
        for (int unit = 0; unit < 2; unit++) begin
            cross_merge[unit] = 0;
            cross_turn[unit]  = 0;
            local_merge[unit] = 0;
            local_turn[unit]  = 0;
        end
        for (int channel = 0; channel < 8; channel++) begin
            done_data[channel] = 40'd0;
        end

        // Bursts of four reads at one bank, the halves in turn, the first
        // half changing from one burst of a bank to the next
        for (int seed = 1; seed <= 3; seed++) begin
            run($sformatf("turns_%0d", seed), seed, "PP0202PP2020PP1313PP3131", 30, 60, seed, 3000, 1'b0);
        end
        for (int seed = 1; seed <= 2; seed++) begin
            run($sformatf("turns_short_%0d", seed), 10 + seed, "P0202P2020P1313P3131", 40, 80, 3 * seed - 3, 3000, 1'b0);
        end

        // Both banks in one burst, and random halves and banks
        for (int seed = 1; seed <= 2; seed++) begin
            run($sformatf("banks_%0d", seed), 20 + seed, "PP0213PP2031PP1302PP3120", 30, 60, 2, 3000, 1'b0);
            run($sformatf("random_%0d", seed), 30 + seed, "PPxxxxPSxxxx", 20, 40, 4, 3000, 1'b0);
        end

        // Answers held back at the completion port
        for (int seed = 1; seed <= 2; seed++) begin
            run($sformatf("held_%0d", seed), 40 + seed, "PP0202PP2020PP1313PP3131", 30, 60, seed, 3000, 1'b1);
        end

        run_name = "all";
        check("north_waits",
              cross_merge[0] >= LEAST_WAITS && cross_turn[0] >= LEAST_WAITS && local_merge[0] >= LEAST_WAITS &&
              local_turn[0] >= LEAST_WAITS,
              $sformatf("north reads toward bank 1 waited %0d cycles behind a merge and %0d behind a south read with the turn, toward bank 0 %0d and %0d (at least %0d each)",
                        cross_merge[0], cross_turn[0], local_merge[0], local_turn[0], LEAST_WAITS));
        check("south_waits",
              cross_merge[1] >= LEAST_WAITS && cross_turn[1] >= LEAST_WAITS && local_merge[1] >= LEAST_WAITS &&
              local_turn[1] >= LEAST_WAITS,
              $sformatf("south reads toward bank 0 waited %0d cycles behind a merge and %0d behind a north read with the turn, toward bank 1 %0d and %0d (at least %0d each)",
                        cross_merge[1], cross_turn[1], local_merge[1], local_turn[1], LEAST_WAITS));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Time-out
    initial begin
        #(1000000);
        $display("FAIL cross_read_wait: time-out");
        $finish;
    end

endmodule

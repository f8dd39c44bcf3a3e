// ==========================================================================
// query_mixed_tb.sv : status queries among page operations at the command port
// ==========================================================================

`timescale 1ns/1ps

module query_mixed_tb;

    localparam int  WINDOW_START  = 1000;
    localparam int  WINDOW_LENGTH = 1000;
    localparam int  CREDIT_LIMIT  = 16;
    localparam int  LARGEST_BATCH = 2;
    localparam int  IDENTIFIERS   = 128;
    localparam int  REUSE_MARGIN  = 32;
    localparam int  DRAIN_WAIT    = 6000;
    localparam int  RUN_CHECKED   = 25;
    localparam int  ALL_CHECKED   = 2500;
    localparam real CORE_PERIOD   = 1.111;
    localparam real CORE_HIGH     = 0.555;
    localparam real CORE_LOW      = 0.556;
    localparam real CHAN_HALF     = 1.111;

    logic          core_clk = 1'b0;
    logic          chan_clk = 1'b0;
    logic          core_rst_n;
    logic          chan_rst_n;
    logic          cmd_valid;
    wire           cmd_ready;
    logic [127:0]  cmd_data;
    wire           cpl_valid;
    wire  [63:0]   cpl_data;
    wire  [7:0]    sub_valid;
    logic [7:0]    sub_ready;
    wire  [127:0]  sub_data [8];
    logic [7:0]    done_valid;
    wire  [7:0]    done_ready;
    logic [39:0]   done_data [8];
    wire  [15:0]   scan_out;

    // Default build, queues six deep
    smolyan_mps dut (
        .core_clk       (core_clk),
        .chan_clk       (chan_clk),
        .core_rst_n     (core_rst_n),
        .chan_rst_n     (chan_rst_n),
        .cmd_valid      (cmd_valid),
        .cmd_ready      (cmd_ready),
        .cmd_data       (cmd_data),
        .cpl_valid      (cpl_valid),
        .cpl_ready      (1'b1),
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

    // Core clock exact to 1 ps. The channel clock stays in a ratio of
    // two; each run stretches one of its low phases while both resets are
    // low, which moves the channel edges against the core edges.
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

    // The host's generator, seeded by each run. Every descriptor of the
    // pattern takes the same number of draws whatever the block does, so
    // the stream does not move with the block's timing.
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

    // Status, ECC and retry count that the controller returns for an
    // operation, a hash of its serial number, so that they do not depend
    // on when the sub-op reaches its port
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
    int           query_half;
    int           query_bank;
    int           first_pair;

    // Stream cycle k is sampled at the (k+1)th core edge after the first
    // offer; -1 outside the stream.
    int           stream_cycle;
    bit           stream_running;

    // Operations by serial number, carried in host context [31:0]
    logic [127:0] sent_op       [int];
    logic [39:0]  op_completion [int];
    bit           op_returned   [int];
    int           op_batch      [int];
    int           op_slot       [int];
    int           op_generation [int];
    realtime      op_accepted   [int];

    // Parents by tag
    bit           parent_active  [512];
    int           parent_count   [512];
    int           parent_serials [512][$];
    int           tag_locators   [512][$];
    int           free_tags      [$];

    // Batches by {half, batch identifier} as seen at the channel ports
    int           batch_generation [256];
    int           batch_size       [256];
    realtime      batch_left       [256][4];
    logic [46:0]  last_written     [1024];
    int           done_batches     [2][$];
    realtime      batch_closings   [256][$];
    int           batch_named      [256];

    // Channel controllers
    logic [39:0]  done_queue    [8][$];
    int           chan_open     [8];
    int           chan_taken    [8];
    int           chan_returned [8];
    int           half_open     [2];

    // Queries in the order accepted
    int           query_locator    [$];
    bit           query_checkable  [$];
    int           query_generation [$];
    logic [46:0]  query_expected   [$];
    bit           query_in_size    [$];
    realtime      query_accepted   [$];
    int           unanswered       [1024];

    // Answer checks that wait for the reuse margin
    int           pending_locator    [$];
    int           pending_generation [$];
    logic [46:0]  pending_expected   [$];
    bit           pending_in_size    [$];
    logic [63:0]  pending_answer     [$];
    realtime      pending_left       [$];
    realtime      pending_due        [$];

    // Counts of a run
    int           ops_sent;
    int           subops;
    int           subop_misses;
    int           parents_sent;
    int           parents_completed;
    int           parent_misses;
    int           queries_sent;
    int           answers;
    int           answer_misses;
    int           value_checked;
    int           zero_checked;
    int           value_misses;
    int           never_written;
    int           still_open;
    int           reused;
    int           other_words;
    int           window_accepted;
    int           worst_sighting;
    int           most_credits;
    int           most_identifiers;
    int           lost_cycles;
    int           lost_short;
    int           lost_on_query;
    int           lost_queries_open [9];
    int           most_unanswered;
    int           shortest_answer;
    int           longest_answer;

    // Over all runs
    int           total_checked;
    int           total_zero;
    int           runs;

    // Verdicts
    int           passed;
    int           failed;

    task automatic check(input string name, input bit condition, input string text);
        if (condition) begin
            passed++;
        end else begin
            failed++;
        end
        $display("%s query_mixed %s.%s: %s", condition ? "PASS" : "FAIL", run_name, name, text);
    endtask

    // ======================================================================
    // Channel controllers
    // ======================================================================

    // Each takes every sub-op at once and returns one completion for it,
    // in the order taken. A completion is offered from the edge that took
    // its sub-op, but only while the stream's core cycle lies in the
    // release part of the hold period; once offered it stays offered
    // until taken.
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
        logic [15:0]  status;
        logic [7:0]   ecc;
        logic [6:0]   retry;
        realtime      latest;
        int           sighting_delay;

        subops++;
        chan_taken[channel]++;
        serial     = int'(subop[31:0]);
        identifier = int'(subop[92:86]);
        slot       = int'(subop[85:84]);
        size       = int'(subop[83:82]) + 1;
        batch      = (channel / 4) * 128 + identifier;
        locator    = batch * 4 + slot;

        // Its completion, whatever the checks below find
        {status, ecc, retry} = completion_value(serial);
        done_queue[channel].push_back({subop[92:86], subop[85:84], status, ecc, retry});

        if (!sent_op.exists(serial) || op_batch.exists(serial)) begin
            subop_misses++;
            $display("MISMATCH %s channel %0d sub-op %h of no operation sent, or sent twice", run_name, channel, subop);
            return;
        end
        op = sent_op[serial];

        // A pair is one batch of two, plane 0 in slot 0; a single is a
        // batch of one (section 4.1)
        want_size = int'(op[83:77]);
        want_slot = (want_size == 2) ? int'(op[116:115]) : 0;
        if (subop[127:93] != op[127:93] || subop[76:0] != op[76:0] || subop[81:77] != 5'd0 ||
            int'(op[122:120]) != channel || slot != want_slot || size != want_size) begin
            subop_misses++;
            $display("MISMATCH %s channel %0d sub-op %h for operation %h", run_name, channel, subop, op);
        end

        // A new batch at this identifier starts with its slot 0. Its start,
        // and so its map write, comes after the operation that closed it
        // was accepted, so the time from that operation to slot 0 at the
        // port bounds the time from the map write to the port.
        if (slot == 0) begin
            latest = op_accepted[serial];
            if (size == 2 && op_accepted.exists(serial + 1)) begin
                latest = op_accepted[serial + 1];
            end
            sighting_delay = int'(($realtime - latest) / CORE_PERIOD + 0.5);
            if (sighting_delay > worst_sighting) begin
                worst_sighting = sighting_delay;
            end
            batch_generation[batch]++;
            batch_size[batch] = size;
            batch_closings[batch].push_back(latest);
            batch_named[batch] = 0;
            for (int entry = 0; entry < 4; entry++) begin
                batch_left[batch][entry] = -1.0;
            end
            if (size % 2 == 1) begin
                last_written[batch * 4 + size] = 47'd0;
            end
            for (int index = done_batches[channel / 4].size() - 1; index >= 0; index--) begin
                if (done_batches[channel / 4][index] == identifier) begin
                    done_batches[channel / 4].delete(index);
                end
            end
        end else if (batch_generation[batch] == 0 || batch_size[batch] != size) begin
            subop_misses++;
            $display("MISMATCH %s channel %0d sub-op %h: slot %0d without its batch's slot 0", run_name, channel,
                     subop, slot);
        end

        // What the locator holds once this sub-op has completed (5.2)
        last_written[locator]  = {op[92:84], op[83:77], status, ecc, retry};
        op_completion[serial]  = {subop[92:86], subop[85:84], status, ecc, retry};
        op_batch[serial]       = batch;
        op_slot[serial]        = slot;
        op_generation[serial]  = batch_generation[batch];
        tag_locators[int'(op[92:84])].push_back(locator);
    endtask

    // Completions in flight from the controllers, by serial
    int done_serial [8][$];
    bit offered     [8];

    always @(posedge chan_clk) begin
        for (int channel = 0; channel < 8; channel++) begin
            if (chan_rst_n && done_valid[channel] && done_ready[channel]) begin
                void'(done_queue[channel].pop_front());
                op_returned[done_serial[channel].pop_front()] = 1'b1;
                chan_returned[channel]++;
                offered[channel] = 1'b0;
            end
            if (chan_rst_n && sub_valid[channel] && sub_ready[channel]) begin
                done_serial[channel].push_back(int'(sub_data[channel][31:0]));
                take_subop(channel, sub_data[channel]);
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

    // The answer that a locator's last contents give (section 5.2)
    function automatic logic [63:0] answer_word(input int locator, input logic [46:0] contents);
        return {2'b01, 1'b0, contents, 10'(locator), 4'd0};
    endfunction

    // Every slot of the batch last seen at this identifier has had its
    // parent completion leave, at this moment or before
    function automatic bit batch_done(input int batch);
        if (batch_generation[batch] == 0) begin
            return 1'b0;
        end
        for (int slot = 0; slot < batch_size[batch]; slot++) begin
            if (batch_left[batch][slot] < 0.0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic parent_word(input logic [63:0] word);
        int          tag;
        int          serial;
        int          worst;
        int          severity;
        bit          locator_worst;
        bit          all_returned;
        logic [39:0] completion;

        tag = int'(word[61:53]);
        if (!parent_active[tag]) begin
            parent_misses++;
            $display("MISMATCH %s parent completion %h with no parent of tag %0d outstanding", run_name, word, tag);
            return;
        end

        // Worst severity of the sub-ops, and the locator of one with it
        worst         = 0;
        all_returned  = 1'b1;
        locator_worst = 1'b0;
        for (int index = 0; index < parent_serials[tag].size(); index++) begin
            serial = parent_serials[tag][index];
            if (!op_returned.exists(serial) || !op_batch.exists(serial)) begin
                all_returned = 1'b0;
            end else begin
                completion = op_completion[serial];
                severity   = int'(completion[30:23]);
                if (severity > worst) begin
                    worst = severity;
                end
            end
        end
        for (int index = 0; index < parent_serials[tag].size(); index++) begin
            serial = parent_serials[tag][index];
            if (op_batch.exists(serial)) begin
                completion = op_completion[serial];
                if (int'(completion[30:23]) == worst && int'(word[37:28]) == op_batch[serial] * 4 + op_slot[serial]) begin
                    locator_worst = 1'b1;
                end
            end
        end
        if (!all_returned || int'(word[52:46]) != parent_count[tag] ||
            parent_serials[tag].size() != parent_count[tag] || int'(word[45:38]) != worst ||
            !locator_worst || word[27:0] != 28'd0) begin
            parent_misses++;
            $display("MISMATCH %s parent completion %h for tag %0d: count %0d, worst severity %02h, %s", run_name, word,
                     tag, parent_count[tag], worst, all_returned ? "every sub-op returned" : "a sub-op not returned");
        end

        // The parent has left: its locators become checkable
        for (int index = 0; index < parent_serials[tag].size(); index++) begin
            serial = parent_serials[tag][index];
            chan_open[int'(sent_op[serial][122:120])]--;
            half_open[int'(sent_op[serial][122])]--;
            if (op_batch.exists(serial) && batch_generation[op_batch[serial]] == op_generation[serial]) begin
                batch_left[op_batch[serial]][op_slot[serial]] = $realtime;
                if (batch_done(op_batch[serial])) begin
                    done_batches[op_batch[serial] / 128].push_back(op_batch[serial] % 128);
                end
            end
        end
        parent_active[tag] = 1'b0;
        parents_completed++;
        free_tags.push_back(tag);
    endtask

    task automatic answer(input logic [63:0] word);
        int locator;
        int wait_cycles;
        answers++;
        if (query_locator.size() == 0) begin
            answer_misses++;
            $display("MISMATCH %s answer %h with no query waiting", run_name, word);
            return;
        end
        locator = query_locator.pop_front();
        unanswered[locator]--;
        wait_cycles = int'(($realtime - query_accepted.pop_front()) / CORE_PERIOD + 0.5);
        if (wait_cycles < shortest_answer) begin
            shortest_answer = wait_cycles;
        end
        if (wait_cycles > longest_answer) begin
            longest_answer = wait_cycles;
        end
        if (word[61] != 1'b0 || int'(word[13:4]) != locator || word[3:0] != 4'd0) begin
            answer_misses++;
            $display("MISMATCH %s answer %h for a status query of locator %03h", run_name, word, locator);
        end
        if (query_checkable[0]) begin
            pending_locator.push_back(locator);
            pending_generation.push_back(query_generation[0]);
            pending_expected.push_back(query_expected[0]);
            pending_in_size.push_back(query_in_size[0]);
            pending_answer.push_back(word);
            pending_left.push_back($realtime);
            pending_due.push_back($realtime + REUSE_MARGIN * CORE_PERIOD);
        end
        void'(query_checkable.pop_front());
        void'(query_generation.pop_front());
        void'(query_expected.pop_front());
        void'(query_in_size.pop_front());
    endtask

    // An answer is compared once the reuse margin has passed, unless a
    // new batch at its identifier, seen at the channel ports, had its
    // last operation accepted at or before the edge at which the answer
    // left. A batch is dispatched, and its map written, only after its
    // last operation is accepted, so a later one cannot have changed the
    // answer; its first sub-op reaches its port inside the margin.
    function automatic bit taken_again(input int batch, input int generation, input realtime left);
        for (int later = generation; later < batch_generation[batch]; later++) begin
            if (batch_closings[batch][later] <= left) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic settle_answers();
        int          locator;
        logic [63:0] expected;
        while (pending_due.size() != 0 && pending_due[0] <= $realtime) begin
            locator = pending_locator[0];
            if (taken_again(locator / 4, pending_generation[0], pending_left[0])) begin
                reused++;
            end else begin
                expected = answer_word(locator, pending_expected[0]);
                if (pending_answer[0] !== expected) begin
                    value_misses++;
                    $display("MISMATCH %s answer %h for locator %03h, expected %h", run_name, pending_answer[0], locator,
                             expected);
                end else if (pending_in_size[0]) begin
                    value_checked++;
                end else begin
                    zero_checked++;
                end
            end
            void'(pending_locator.pop_front());
            void'(pending_generation.pop_front());
            void'(pending_expected.pop_front());
            void'(pending_in_size.pop_front());
            void'(pending_answer.pop_front());
            void'(pending_left.pop_front());
            void'(pending_due.pop_front());
        end
    endtask

    always @(posedge core_clk) begin
        if (core_rst_n && cpl_valid) begin
            case (cpl_data[63:62])
                2'b00:   parent_word(cpl_data);
                2'b01:   answer(cpl_data);
                default: begin
                    other_words++;
                    $display("MISMATCH %s word %h of neither a parent nor an answer", run_name, cpl_data);
                end
            endcase
        end
        settle_answers();
    end

    // Queries taken and not yet answered, after the transfers of each edge
    always @(posedge core_clk) begin
        #(0.05);
        if (query_locator.size() > most_unanswered) begin
            most_unanswered = query_locator.size();
        end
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

    // Every query takes four draws, in the run's half and bank where
    // given. Half the queries name any locator. The others name a batch
    // whose parent completions have all left and whose identifier has not
    // been seen again: half of these the batch done last that has been
    // named fewer than twice, its last slot and then the other slot of
    // that pair, since its status may still wait at its bank, and half a
    // batch drawn from all, in any slot up to the one beyond its size.
    function automatic int query_target();
        logic [31:0] kind;
        logic [31:0] pick;
        logic [31:0] place;
        logic [31:0] lane;
        int          half;
        int          identifier;
        int          batch;
        int          choices [$];

        kind  = random_word();
        pick  = random_word();
        place = random_word();
        lane  = random_word();
        if (query_half >= 0) begin
            half = query_half;
        end else begin
            half = int'(place[31]);
        end
        identifier = int'(place[6:0]);
        if (query_bank >= 0) begin
            identifier = (identifier & ~1) | query_bank;
        end
        if (kind[0]) begin
            return half * 512 + identifier * 4 + int'(lane[1:0]);
        end

        for (int index = 0; index < done_batches[half].size(); index++) begin
            if (query_bank < 0 || done_batches[half][index] % 2 == query_bank) begin
                choices.push_back(done_batches[half][index]);
            end
        end
        if (choices.size() == 0) begin
            return half * 512 + identifier * 4 + int'(lane[1:0]);
        end
        if (kind[2]) begin
            for (int index = choices.size() - 1; index >= 0; index--) begin
                batch = half * 128 + choices[index];
                if (batch_named[batch] < 2) begin
                    batch_named[batch]++;
                    return batch * 4 + ((batch_named[batch] == 1) ? batch_size[batch] - 1 : batch_size[batch] % 2);
                end
            end
        end
        batch = half * 128 + choices[int'(pick % 32'(choices.size()))];
        return batch * 4 + int'(lane % 32'(batch_size[batch] + 1));
    endfunction

    // Sub-op status query (3.4); the bits that a query ignores are random
    function automatic logic [127:0] status_query(input int locator);
        return {2'b10, 1'b0, 10'(locator), 19'(random_word()), random_word(), random_word(), random_word()};
    endfunction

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
        return status_query(query_target());
    endfunction

    // A descriptor taken at the core edge of this moment
    task automatic accept(input logic [127:0] descriptor);
        int          serial;
        int          tag;
        int          locator;
        int          batch;
        bit          done;
        logic [46:0] contents;

        if (descriptor[127:126] == 2'b00) begin
            ops_sent++;
            serial          = int'(descriptor[31:0]);
            tag             = int'(descriptor[92:84]);
            sent_op[serial]     = descriptor;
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

        // A status query is checkable when every sub-op of the batch last
        // seen at its identifier has had its parent completion leave
        // before this edge (5.2).
        queries_sent++;
        locator = int'(descriptor[124:115]);
        batch   = locator / 4;
        unanswered[locator]++;
        query_locator.push_back(locator);
        query_accepted.push_back($realtime);
        done = 1'b0;
        if (batch_generation[batch] == 0) begin
            never_written++;
        end else begin
            done = 1'b1;
            for (int slot = 0; slot < batch_size[batch]; slot++) begin
                if (batch_left[batch][slot] < 0.0 || batch_left[batch][slot] >= $realtime) begin
                    done = 1'b0;
                end
            end
            if (!done) begin
                still_open++;
            end
        end
        contents = last_written[locator];
        query_checkable.push_back(done);
        query_generation.push_back(batch_generation[batch]);
        query_expected.push_back(contents);
        query_in_size.push_back((locator % 4) < batch_size[batch]);
    endtask

    // What the ports show at a cycle the command port did not take: the
    // page operations of each channel whose parent has not completed (an
    // upper bound of its credits in use), the sub-ops at its controller
    // (a lower bound), the operations of each half whose parent has not
    // completed (an upper bound of its identifiers in use), and the
    // queries not yet answered.
    task automatic lost_cycle(input int cycle);
        string credits;
        string controllers;
        bit    short_credit;
        bit    short_identifier;
        int    open;

        lost_cycles++;
        credits      = "";
        controllers  = "";
        short_credit = 1'b0;
        for (int channel = 0; channel < 8; channel++) begin
            credits     = {credits, $sformatf(" %0d", chan_open[channel])};
            controllers = {controllers, $sformatf(" %0d", chan_taken[channel] - chan_returned[channel])};
            if (chan_open[channel] > CREDIT_LIMIT - LARGEST_BATCH) begin
                short_credit = 1'b1;
            end
        end
        short_identifier = (half_open[0] >= IDENTIFIERS) || (half_open[1] >= IDENTIFIERS);
        if (short_credit || short_identifier) begin
            lost_short++;
        end
        if (cmd_data[127:126] == 2'b10) begin
            lost_on_query++;
        end
        open = query_locator.size();
        lost_queries_open[(open > 8) ? 8 : open]++;
        $display("LOST %s cycle %0d offered %s: credits in use at most%s of %0d (at the controllers%s), identifiers at most %0d north %0d south of %0d, %0d queries unanswered, sub-ops waiting at the ports of channels 7 to 0 %08b: %s",
                 run_name, cycle, (cmd_data[127:126] == 2'b10) ? "query" : "page operation", credits, CREDIT_LIMIT,
                 controllers, half_open[0], half_open[1], IDENTIFIERS, open, sub_valid,
                 short_credit ? "credits possibly short" :
                 short_identifier ? "identifiers possibly short" : "credits and identifiers not short");
    endtask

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

    // The stream: one descriptor offered in every core cycle, until the
    // window has ended and the pattern is at its start again
    task automatic stream();
        int cycle;
        bit taken;
        pattern_index  = 0;
        pair_pending   = 1'b0;
        pair_channel   = first_pair;
        single_channel = (first_pair + 4) % 8;
        cycle          = 0;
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
            end
            if (cycle >= WINDOW_START && cycle < WINDOW_START + WINDOW_LENGTH) begin
                for (int channel = 0; channel < 8; channel++) begin
                    if (chan_open[channel] > most_credits) begin
                        most_credits = chan_open[channel];
                    end
                end
                for (int half = 0; half < 2; half++) begin
                    if (half_open[half] > most_identifiers) begin
                        most_identifiers = half_open[half];
                    end
                end
                if (taken) begin
                    window_accepted++;
                end else begin
                    lost_cycle(cycle);
                end
            end
            cycle++;
            #(0.1);
            stream_cycle = cycle;
            if (taken) begin
                if (cycle >= WINDOW_START + WINDOW_LENGTH && pattern_index == 0 && !pair_pending) begin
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
        op_completion.delete();
        op_returned.delete();
        op_batch.delete();
        op_slot.delete();
        op_generation.delete();
        op_accepted.delete();
        free_tags.delete();
        for (int tag = 0; tag < 512; tag++) begin
            parent_active[tag] = 1'b0;
            parent_count[tag]  = 0;
            parent_serials[tag].delete();
            tag_locators[tag].delete();
            free_tags.push_back(tag);
        end
        for (int batch = 0; batch < 256; batch++) begin
            batch_generation[batch] = 0;
            batch_size[batch]       = 0;
            batch_named[batch]      = 0;
            batch_closings[batch].delete();
            for (int slot = 0; slot < 4; slot++) begin
                batch_left[batch][slot] = -1.0;
            end
        end
        for (int locator = 0; locator < 1024; locator++) begin
            last_written[locator] = 47'd0;
            unanswered[locator]   = 0;
        end
        done_batches[0].delete();
        done_batches[1].delete();
        for (int channel = 0; channel < 8; channel++) begin
            chan_open[channel]     = 0;
            chan_taken[channel]    = 0;
            chan_returned[channel] = 0;
        end
        half_open[0] = 0;
        half_open[1] = 0;
        query_locator.delete();
        query_checkable.delete();
        query_generation.delete();
        query_expected.delete();
        query_in_size.delete();
        query_accepted.delete();
        pending_locator.delete();
        pending_generation.delete();
        pending_expected.delete();
        pending_in_size.delete();
        pending_answer.delete();
        pending_left.delete();
        pending_due.delete();
        for (int open = 0; open < 9; open++) begin
            lost_queries_open[open] = 0;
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
        answer_misses     = 0;
        value_checked     = 0;
        zero_checked      = 0;
        value_misses      = 0;
        never_written     = 0;
        still_open        = 0;
        reused            = 0;
        other_words       = 0;
        window_accepted   = 0;
        worst_sighting    = 0;
        most_credits      = 0;
        most_identifiers  = 0;
        lost_cycles       = 0;
        lost_short        = 0;
        lost_on_query     = 0;
        most_unanswered   = 0;
        shortest_answer   = DRAIN_WAIT;
        longest_answer    = 0;
    endtask

    // Power-on: both resets together, the channel clock moved while they
    // are low, then the clear sweep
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

    // Phase of the channel clock's rising edge after a core edge, in ps
    function automatic int edge_phase();
        realtime now;
        now = $realtime;
        return int'((now - CORE_LOW) * 1000.0) % 1111;
    endfunction

    task automatic run(input string name, input longint seed, input string items, input int hold, input int period,
                       input int half, input int bank, input int first_channel, input int least_checked);
        int    waited;
        int    phase;
        string open_counts;

        run_name      = name;
        pattern       = items;
        hold_cycles   = hold;
        period_cycles = period;
        query_half    = half;
        query_bank    = bank;
        first_pair    = first_channel;
        random_state  = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
        value_seed    = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);

        power_on(real'(random_range(0, 1110)) / 1000.0);
        @(posedge chan_clk);
        phase = edge_phase();

        // Plane count 2 on every die (3.3); credit limits stay at 16
        for (int die = 0; die < 64; die++) begin
            send({2'b01, 3'd1, 6'(die), 101'd0, 16'd2});
        end
        repeat (20) @(posedge core_clk);

        $display("RUN %s: pattern %s, pairs from channel %0d, completions held in core cycles 0 to %0d of every %0d, queries to %s, channel edge %0d ps after a core edge",
                 name, items, first_channel, hold - 1, period,
                 (half < 0 && bank < 0) ? "any locator" :
                 $sformatf("half %0d, batch identifier bit 0 at %0d", half, bank), phase);
        stream();

        // Drain, then the reuse margin of the last answers
        waited = 0;
        while ((parents_completed < parents_sent || query_locator.size() != 0) && waited < DRAIN_WAIT) begin
            @(posedge core_clk);
            waited++;
        end
        repeat (REUSE_MARGIN + 20) @(posedge core_clk);

        open_counts = "";
        for (int open = 0; open < 9; open++) begin
            open_counts = {open_counts, $sformatf(" %0d", lost_queries_open[open])};
        end
        $display("FIGURE query_mixed.%s accepted_per_kcycle %0d", name, window_accepted);
        $display("FIGURE query_mixed.%s lost %0d on_query %0d short %0d unanswered_0_to_8%s", name, lost_cycles,
                 lost_on_query, lost_short, open_counts);
        $display("FIGURE query_mixed.%s unanswered_most %0d answer_cycles_least %0d most %0d", name, most_unanswered,
                 shortest_answer, longest_answer);
        check("rate", window_accepted == WINDOW_LENGTH,
              $sformatf("%0d of %0d descriptors taken in core cycles %0d to %0d; %0d cycles lost, %0d of them with credits or identifiers possibly short; in the window credits in use at most %0d of %0d on a channel, identifiers at most %0d of %0d in a half",
                        window_accepted, WINDOW_LENGTH, WINDOW_START, WINDOW_START + WINDOW_LENGTH - 1, lost_cycles,
                        lost_short, most_credits, CREDIT_LIMIT, most_identifiers, IDENTIFIERS));
        check("answers",
              answers == queries_sent && query_locator.size() == 0 && answer_misses == 0 && value_misses == 0 &&
              pending_due.size() == 0 && value_checked >= least_checked && worst_sighting <= REUSE_MARGIN,
              $sformatf("%0d queries, %0d answers, %0d out of order or of another locator; %0d checked against the controller's completion (at least %0d), %0d checked as 0 beyond the batch size, %0d not as expected; not checked: %0d of no batch yet, %0d with a parent in flight, %0d reused; batch to port at most %0d core cycles (margin %0d)",
                        queries_sent, answers, answer_misses, value_checked, least_checked, zero_checked, value_misses,
                        never_written, still_open, reused, worst_sighting, REUSE_MARGIN));
        total_checked += value_checked;
        total_zero    += zero_checked;
        runs++;
        check("parents",
              parents_completed == parents_sent && parent_misses == 0 && subops == ops_sent && subop_misses == 0 &&
              other_words == 0,
              $sformatf("%0d parents of %0d operations, %0d completed once as expected, %0d not as expected; %0d sub-ops, %0d not as sent; %0d other words",
                        parents_sent, ops_sent, parents_completed, parent_misses, subops, subop_misses, other_words));
    endtask

    initial begin
        core_rst_n    = 1'b0;
        chan_rst_n    = 1'b0;
        cmd_valid     = 1'b0;
        cmd_data      = '0;
        sub_ready     = 8'hFF;
        done_valid    = 8'd0;
        passed        = 0;
        failed        = 0;
        total_checked = 0;
        total_zero    = 0;
        runs          = 0;
        for (int channel = 0; channel < 8; channel++) begin
            done_data[channel] = 40'd0;
        end

        // The case of section 6.5 at four seeds: pairs, then three queries
        for (int seed = 1; seed <= 4; seed++) begin
            run($sformatf("base_%0d", seed), seed, "PQQQ", 40, 80, -1, -1, 0, RUN_CHECKED);
        end

        // Every query to one status bank of one half, each bank of each half
        for (int seed = 1; seed <= 2; seed++) begin
            run($sformatf("north_bank_0_%0d", seed), 10 + seed, "PQQQ", 40, 80, 0, 0, 0, 0);
            run($sformatf("north_bank_1_%0d", seed), 20 + seed, "PQQQ", 40, 80, 0, 1, 0, 0);
            run($sformatf("south_bank_0_%0d", seed), 30 + seed, "PQQQ", 40, 80, 1, 0, 0, 0);
            run($sformatf("south_bank_1_%0d", seed), 40 + seed, "PQQQ", 40, 80, 1, 1, 0, 0);
        end

        // The same with bursts held 60 of 120 cycles and the queried half's
        // pairs second in the rotation, so that a burst's completions still
        // wait at their bank when their parents leave
        for (int seed = 1; seed <= 2; seed++) begin
            run($sformatf("north_bank_0_burst_%0d", seed), 110 + seed, "PQQQ", 60, 120, 0, 0, 4, 0);
            run($sformatf("north_bank_1_burst_%0d", seed), 120 + seed, "PQQQ", 60, 120, 0, 1, 4, 0);
            run($sformatf("south_bank_0_burst_%0d", seed), 130 + seed, "PQQQ", 60, 120, 1, 0, 0, 0);
            run($sformatf("south_bank_1_burst_%0d", seed), 140 + seed, "PQQQ", 60, 120, 1, 1, 0, 0);
        end

        // Other burst shapes, single-operation parents beside the pairs,
        // and queries at other shares of the stream
        for (int seed = 1; seed <= 4; seed++) begin
            run($sformatf("burst_20_40_%0d", seed), 50 + seed, "PQQQ", 20, 40, -1, -1, 0, RUN_CHECKED);
            run($sformatf("burst_60_120_%0d", seed), 60 + seed, "PQQQ", 60, 120, -1, -1, 0, RUN_CHECKED);
            run($sformatf("singles_%0d", seed), 70 + seed, "PQQSQ", 40, 80, -1, -1, 0, RUN_CHECKED);
            run($sformatf("share_1_2_%0d", seed), 80 + seed, "PQQ", 40, 80, -1, -1, 0, RUN_CHECKED);
            run($sformatf("share_3_4_%0d", seed), 90 + seed, "PQQQQQQ", 40, 80, -1, -1, 0, RUN_CHECKED);
            run($sformatf("share_7_8_%0d", seed), 100 + seed, "PQQQQQQQQQQQQQQ", 40, 80, -1, -1, 0, RUN_CHECKED);
        end

        run_name = "all";
        check("checked", total_checked >= ALL_CHECKED,
              $sformatf("%0d answers of %0d runs checked against the controller's completion (at least %0d), %0d checked as 0 beyond the batch size",
                        total_checked, runs, ALL_CHECKED, total_zero));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Time-out
    initial begin
        #(2000000);
        $display("FAIL query_mixed: time-out");
        $finish;
    end

endmodule

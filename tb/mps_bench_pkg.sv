// ==========================================================================
// mps_bench_pkg.sv : channel controller model, scoreboard and reporting
// ==========================================================================

package mps_bench_pkg;

    import mps_model_pkg::*;

    // ======================================================================
    // Reporting
    // ======================================================================

    int      failures;
    realtime report_time;

    localparam int FAILURE_LIMIT = 20;

    function automatic void fail(string message);
        failures++;
        if (failures <= FAILURE_LIMIT) begin
            $display("ERROR at %0.3f ns: %s", report_time, message);
        end
    endfunction

    function automatic void note(string message);
        $display("NOTE  at %0.3f ns: %s", report_time, message);
    endfunction

    // ======================================================================
    // Random numbers
    // ======================================================================

    // An own generator, so that the stimulus is the same in every
    // simulator and does not move when the design reseeds its own.
    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic void seed_random(int unsigned seed);
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
        if (random_state == 0) begin
            random_state = 1;
        end
    endfunction

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[47:16];
    endfunction

    // A number from low to high, both included
    function automatic int random_range(int low, int high);
        if (high <= low) begin
            return low;
        end
        return low + int'(random_word() % (high - low + 1));
    endfunction

    function automatic bit random_percent(int percent);
        return random_range(0, 99) < percent;
    endfunction

    // ======================================================================
    // Channel controller model
    // ======================================================================

    typedef struct {
        logic [39:0] data;
        longint      due;
        int unsigned serial;
        bit          cancelled;
        bit          bogus;
        bit          held;
    } pending_completion_t;

    // What one channel edge produced for the scoreboard
    typedef struct {
        bit          valid;
        int unsigned serial;
        bit          stale;
        bit          bogus;
        bit          cancelled;
        logic [39:0] data;
    } done_event_t;

    class mps_channel;
        int index;

        // Controls
        bit hold;
        bit hold_new;
        int delay_min;
        int delay_max;
        int ready_percent;
        int accept_budget;
        pending_completion_t bogus_queue[$];

        // Controller state
        pending_completion_t pending[$];
        pending_completion_t current;
        bit                  presenting;
        int                  outstanding;
        int                  stale;
        bit                  in_batch;
        bit                  batch_cut;
        int                  batch_identifier;
        int                  batch_size;
        int                  next_slot;
        longint              cycle;

        // Port history
        bit           last_valid;
        bit           last_ready;
        logic [127:0] last_data;
        int           accepted;
        int           cancelled_seen;

        function new(int channel_index);
            index         = channel_index;
            hold          = 1'b0;
            hold_new      = 1'b0;
            delay_min     = 2;
            delay_max     = 6;
            ready_percent = 100;
            accept_budget = -1;
            cycle         = 0;
            forget();
            last_valid       = 1'b0;
            last_ready       = 1'b0;
            last_data        = '0;
            accepted         = 0;
            cancelled_seen   = 0;
        endfunction

        // A channel reset resets the controller too
        function void forget();
            pending.delete();
            bogus_queue.delete();
            presenting  = 1'b0;
            outstanding = 0;
            stale       = 0;
            in_batch    = 1'b0;
            batch_cut   = 1'b0;
        endfunction

        function bit idle();
            return pending.size() == 0 && !presenting && bogus_queue.size() == 0;
        endfunction

        // At a core reset every sub-op at the controller becomes stale,
        // and a batch accepted in part must be finished by cancelled ones.
        function void core_reset();
            stale = outstanding;
            if (in_batch) begin
                batch_cut = 1'b1;
            end
        endfunction

        function void inject_bogus(logic [39:0] data);
            pending_completion_t entry;
            entry.data      = data;
            entry.due       = 0;
            entry.serial    = 0;
            entry.cancelled = 1'b0;
            entry.bogus     = 1'b1;
            entry.held      = 1'b0;
            bogus_queue.push_back(entry);
        endfunction

        // Completions of sub-ops accepted under hold_new wait for this
        function void release_held();
            foreach (pending[i]) begin
                pending[i].held = 1'b0;
            end
        endfunction

        // ------------------------------------------------------------------
        // Sub-op accepted
        // ------------------------------------------------------------------

        function void accept(logic [127:0] data, int limit);
            pending_completion_t entry;
            int identifier;
            int slot;
            int size;
            bit cancelled;
            identifier = int'(data[92:86]);
            slot       = int'(data[85:84]);
            size       = int'(data[83:82]) + 1;
            cancelled  = data[81];
            accepted++;

            // Batch integrity
            if (cancelled) begin
                cancelled_seen++;
                if (!batch_cut) begin
                    fail($sformatf("channel %0d: cancelled descriptor (batch %0d slot %0d) with no batch cut by a core reset",
                                   index, identifier, slot));
                end
                if (data[127:93] != '0 || data[80:77] != '0 || data[76:0] != '0) begin
                    fail($sformatf("channel %0d: cancelled descriptor with fields not 0: %h", index, data));
                end
            end else if (batch_cut) begin
                fail($sformatf("channel %0d: new descriptor before the batch cut by a core reset was finished",
                               index));
            end
            if (in_batch) begin
                if (identifier != batch_identifier || slot != next_slot || size != batch_size) begin
                    fail($sformatf("channel %0d: batch %0d broken: got batch %0d slot %0d size %0d, expected slot %0d size %0d",
                                   index, batch_identifier, identifier, slot, size, next_slot, batch_size));
                end
            end else if (slot != 0) begin
                fail($sformatf("channel %0d: batch %0d starts at slot %0d", index, identifier, slot));
            end
            in_batch         = slot + 1 < size;
            batch_identifier = identifier;
            batch_size       = size;
            next_slot        = slot + 1;
            if (!in_batch) begin
                batch_cut = 1'b0;
            end

            // Stale completions first, credits always
            if (cancelled) begin
                stale++;
            end else if (stale > 0) begin
                fail($sformatf("channel %0d: new sub-op sent while %0d stale completions are outstanding",
                               index, stale));
            end
            outstanding++;
            if (!cancelled && outstanding > limit) begin
                fail($sformatf("channel %0d: %0d sub-ops outstanding at the controller, limit %0d",
                               index, outstanding, limit));
            end

            // Completion to return
            entry.serial    = context_serial(data);
            entry.cancelled = cancelled;
            entry.bogus     = 1'b0;
            entry.held      = hold_new;
            entry.due       = cycle + random_range(delay_min, delay_max) + context_delay(data);
            if (cancelled) begin
                entry.data = sub_completion(identifier, slot, 16'h0, 8'h0, 7'h0);
            end else begin
                entry.data = sub_completion(identifier, slot, context_status(data),
                                            context_ecc(data), context_retry(data));
            end
            pending.push_back(entry);
        endfunction

        // ------------------------------------------------------------------
        // One channel clock edge
        // ------------------------------------------------------------------

        // Samples the ports as they were at the edge and returns what to
        // drive after it. Handshakes at this edge are taken first.
        function done_event_t edge_step(bit sub_valid, logic [127:0] sub_data, bit sub_ready,
                                        bit done_ready, bit in_reset, bit ports_off,
                                        int limit, output bit next_sub_ready,
                                        output bit next_done_valid, output logic [39:0] next_done_data);
            done_event_t result;
            result.valid = 1'b0;
            result.serial = 0;
            result.stale = 1'b0;
            result.bogus = 1'b0;
            result.cancelled = 1'b0;
            result.data = '0;
            cycle++;

            // Ports off in reset
            if (ports_off && (sub_valid !== 1'b0 || done_ready !== 1'b0)) begin
                fail($sformatf("channel %0d: sub_valid %b, done_ready %b while its logic is in reset or in the clear sweep",
                               index, sub_valid, done_ready));
            end

            // Handshake rules
            if (last_valid && !last_ready && !in_reset && !ports_off) begin
                if (sub_valid !== 1'b1) begin
                    fail($sformatf("channel %0d: sub_valid dropped before the transfer", index));
                end else if (sub_data !== last_data) begin
                    fail($sformatf("channel %0d: sub_data changed while valid", index));
                end
            end
            last_valid = sub_valid === 1'b1;
            last_ready = sub_ready;
            last_data  = sub_data;

            // Transfers
            if (sub_valid === 1'b1 && sub_ready) begin
                accept(sub_data, limit);
                if (accept_budget > 0) begin
                    accept_budget--;
                end
            end
            if (presenting && done_ready === 1'b1) begin
                result.valid     = 1'b1;
                result.serial    = current.serial;
                result.bogus     = current.bogus;
                result.cancelled = current.cancelled;
                result.data      = current.data;
                if (!current.bogus) begin
                    outstanding--;
                    if (stale > 0) begin
                        result.stale = 1'b1;
                        stale--;
                    end
                end
                presenting = 1'b0;
            end

            // Next completion
            if (!presenting && bogus_queue.size() > 0) begin
                current    = bogus_queue.pop_front();
                presenting = 1'b1;
            end
            if (!presenting && !hold) begin
                int choice;
                int due_count;
                choice    = -1;
                due_count = 0;
                foreach (pending[i]) begin
                    if (pending[i].due <= cycle && !pending[i].held) begin
                        due_count++;
                        if (choice < 0 || random_range(1, due_count) == 1) begin
                            choice = i;
                        end
                    end
                end
                if (choice >= 0) begin
                    current = pending[choice];
                    pending.delete(choice);
                    presenting = 1'b1;
                end
            end
            next_done_valid = presenting;
            next_done_data  = presenting ? current.data : '0;
            if (accept_budget == 0) begin
                next_sub_ready = 1'b0;
            end else begin
                next_sub_ready = random_percent(ready_percent);
            end
            return result;
        endfunction
    endclass

    // ======================================================================
    // Scoreboard
    // ======================================================================

    localparam int RECENT_COMPLETIONS = 6;

    class mps_scoreboard;
        mps_model model;

        // Batches by channel: closed and not started, and the one being sent
        mps_batch waiting[CHANNELS][$];
        mps_batch sending[CHANNELS];

        // Batch holding each identifier, as seen at the ports
        mps_batch holder[2][IDENTIFIERS];

        // Operations accepted and not yet seen at their channel
        int unseen[CHANNELS];

        // Credit limit that the port count is held to
        int effective_limit[CHANNELS];
        int lowered_limit[CHANNELS];
        bit lowering[CHANNELS];

        // Last completions per channel, which a channel reset may lose
        mps_op recent[CHANNELS][$];

        longint chan_reset_cycle;
        bit     chan_reset_seen;

        // Latency at the ports
        bit      check_latency;
        realtime latency_bound_ns;
        realtime worst_latency_ns;
        int      latency_batches;

        // Results for the tests
        int          freed_tags[$];
        logic [15:0] counter_value[COUNTERS];
        int          answers_seen;
        logic [63:0] last_answer;
        int          page_ops;
        int          sub_ops;
        int          completions;
        int          parents_done;
        int          errors_seen;
        int          aborted_parents;
        int          aborted_at_controller;
        int          aborted_unsent;
        int          kept_after_reset;
        logic [63:0] last_parent_word[int];

        // Batch size of each operation as sent, by serial
        bit          record_sent;
        int          sent_size[int unsigned];

        function new();
            model = new();
            check_latency    = 1'b0;
            latency_bound_ns = 0.0;
            worst_latency_ns = 0.0;
            latency_batches  = 0;
            answers_seen     = 0;
            page_ops         = 0;
            sub_ops          = 0;
            completions      = 0;
            parents_done     = 0;
            errors_seen      = 0;
            aborted_parents  = 0;
            aborted_at_controller = 0;
            aborted_unsent   = 0;
            kept_after_reset = 0;
            record_sent      = 1'b0;
            chan_reset_seen  = 1'b0;
            chan_reset_cycle = 0;
            foreach (counter_value[i]) begin
                counter_value[i] = '0;
            end
            clear_ports();
        endfunction

        function void clear_ports();
            foreach (waiting[c]) begin
                waiting[c].delete();
                sending[c]         = null;
                unseen[c]          = 0;
                effective_limit[c] = RESET_CREDITS;
                lowering[c]        = 1'b0;
                recent[c].delete();
            end
            foreach (holder[h, i]) begin
                holder[h][i] = null;
            end
        endfunction

        // ------------------------------------------------------------------
        // Command port
        // ------------------------------------------------------------------

        function void on_command(logic [127:0] word, longint cycle, realtime at_ns);
            mps_op op;
            int    limits_before[CHANNELS];
            foreach (limits_before[c]) begin
                limits_before[c] = model.credit_limit[c];
            end
            if (word[127:126] == KIND_PAGE && model.ops.exists(context_serial(word))) begin
                fail($sformatf("bench: serial %0d sent twice", context_serial(word)));
            end
            op = model.command(word, cycle, at_ns);
            if (op != null) begin
                unseen[op.channel]++;
                page_ops++;
            end
            foreach (limits_before[c]) begin
                if (model.credit_limit[c] >= effective_limit[c]) begin
                    effective_limit[c] = model.credit_limit[c];
                    lowering[c]        = 1'b0;
                end else if (model.credit_limit[c] != limits_before[c] || lowering[c]) begin
                    lowering[c]      = 1'b1;
                    lowered_limit[c] = model.credit_limit[c];
                end
            end
            collect_closed();
        endfunction

        function void advance(longint cycle);
            model.expire(cycle);
            collect_closed();

            // A lower limit binds once nothing sent under the old one is left
            foreach (lowering[c]) begin
                if (lowering[c] && unseen[c] == 0 && sending[c] == null) begin
                    effective_limit[c] = lowered_limit[c];
                    lowering[c]        = 1'b0;
                end
            end
        endfunction

        function void collect_closed();
            while (model.closed_batches.size() > 0) begin
                mps_batch batch;
                int       position;
                batch = model.closed_batches.pop_front();
                if (chan_reset_seen && batch.close_cycle < chan_reset_cycle + CHAN_RESET_MARGIN) begin
                    batch.state = BATCH_MAYBE_ABORTED;
                end
                position = waiting[batch.channel].size();
                while (position > 0) begin
                    if (waiting[batch.channel][position - 1].close_cycle <= batch.close_cycle) begin
                        break;
                    end
                    position--;
                end
                waiting[batch.channel].insert(position, batch);
            end
        endfunction

        // ------------------------------------------------------------------
        // Channel ports
        // ------------------------------------------------------------------

        function void on_sub(int channel, logic [127:0] data, realtime at_ns);
            mps_op        op;
            mps_batch     batch;
            int           identifier;
            logic [127:0] expected;
            if (data[81]) begin
                return;
            end
            sub_ops++;
            identifier = int'(data[92:86]);
            if (record_sent) begin
                sent_size[context_serial(data)] = int'(data[83:82]) + 1;
            end
            if (!model.ops.exists(context_serial(data))) begin
                fail($sformatf("channel %0d: descriptor of no accepted operation: %h", channel, data));
                return;
            end
            op    = model.ops[context_serial(data)];
            batch = op.batch;
            if (op.state != OP_WAITING) begin
                fail($sformatf("channel %0d: operation %0d sent again", channel, op.serial));
                return;
            end
            if (batch.state == BATCH_OPEN) begin
                fail($sformatf("channel %0d: operation %0d sent while the model holds its batch open (slot %0d)",
                               channel, op.serial, op.slot));
                return;
            end
            if (batch.state == BATCH_ABORTED) begin
                fail($sformatf("channel %0d: operation %0d sent after its batch was aborted", channel, op.serial));
                return;
            end
            if (op.channel != channel) begin
                fail($sformatf("channel %0d: operation %0d belongs to channel %0d", channel, op.serial,
                               op.channel));
            end

            // First descriptor of a batch
            if (batch.seen == 0) begin
                start_batch(channel, batch, identifier, at_ns);
            end else if (identifier != batch.identifier) begin
                fail($sformatf("channel %0d: batch %0d continues as %0d", channel, batch.identifier, identifier));
            end

            // Fields
            expected = model.expected_descriptor(op, batch.identifier);
            if (data !== expected) begin
                fail($sformatf("channel %0d: descriptor of operation %0d\n      got      %h\n      expected %h",
                               channel, op.serial, data, expected));
            end
            if (op.slot != batch.seen) begin
                fail($sformatf("channel %0d: operation %0d of slot %0d sent as descriptor %0d of its batch",
                               channel, op.serial, op.slot, batch.seen));
            end
            if (batch.seen == 2) begin
                model.second_pair_sent(batch);
            end
            batch.seen++;
            op.state = OP_AT_CONTROLLER;
            unseen[channel]--;
            if (batch.seen == batch.size()) begin
                batch.state      = BATCH_SENT;
                sending[channel] = null;
            end
        endfunction

        function void start_batch(int channel, mps_batch batch, int identifier, realtime at_ns);
            mps_batch previous;

            // Start order follows close order
            while (waiting[channel].size() > 0 && waiting[channel][0] != batch) begin
                mps_batch earlier;
                earlier = waiting[channel][0];
                if (earlier.close_cycle < batch.close_cycle && earlier.state != BATCH_MAYBE_ABORTED) begin
                    fail($sformatf("channel %0d: batch of operation %0d (closed in cycle %0d) started before the batch of operation %0d (closed in cycle %0d)",
                                   channel, batch.ops[0].serial, batch.close_cycle,
                                   earlier.ops[0].serial, earlier.close_cycle));
                    break;
                end
                if (earlier.close_cycle == batch.close_cycle) begin
                    break;
                end
                abort_batch(earlier);
            end
            for (int i = 0; i < waiting[channel].size(); i++) begin
                if (waiting[channel][i] == batch) begin
                    waiting[channel].delete(i);
                    break;
                end
            end
            if (sending[channel] != null) begin
                fail($sformatf("channel %0d: batch %0d started inside batch %0d", channel, identifier,
                               sending[channel].identifier));
            end

            // Identifier free at the ports
            if (batch.state == BATCH_MAYBE_ABORTED) begin
                kept_after_reset++;
            end
            previous = holder[batch.half()][identifier];
            if (previous != null) begin
                if (previous.finished < previous.size()) begin
                    fail($sformatf("channel %0d: identifier %0d of half %0d reused while %0d of its sub-ops are outstanding",
                                   channel, identifier, batch.half(), previous.size() - previous.finished));
                end
            end
            holder[batch.half()][identifier] = batch;
            batch.identifier    = identifier;
            batch.state         = BATCH_SENDING;
            batch.first_seen_ns = at_ns;
            sending[channel]    = batch;
            model.write_map(batch);

            // Fill latency at the ports
            if (check_latency && batch.cause == CLOSE_COUNT) begin
                realtime latency;
                latency = at_ns - batch.fill_ns;
                latency_batches++;
                if (latency > worst_latency_ns) begin
                    worst_latency_ns = latency;
                end
                if (latency > latency_bound_ns) begin
                    fail($sformatf("channel %0d: first descriptor %0.3f ns after the filling operation, bound %0.3f ns",
                                   channel, latency, latency_bound_ns));
                end
            end
        endfunction

        function void on_done(int channel, done_event_t event_data);
            mps_op op;
            if (event_data.stale || event_data.cancelled) begin
                return;
            end
            if (event_data.bogus) begin
                model.count_dropped(channel / 4);
                return;
            end
            completions++;
            if (!model.ops.exists(event_data.serial)) begin
                fail($sformatf("channel %0d: completion of unknown operation %0d", channel, event_data.serial));
                return;
            end
            op = model.ops[event_data.serial];
            if (op.state != OP_AT_CONTROLLER) begin
                fail($sformatf("channel %0d: completion of operation %0d in state %s", channel, op.serial,
                               op.state.name()));
                return;
            end
            op.state = OP_COMPLETED;
            op.batch.finished++;
            model.complete_op(op, event_data.data[30:15], event_data.data[14:7], event_data.data[6:0], '1);
            recent[channel].push_back(op);
            if (recent[channel].size() > RECENT_COMPLETIONS) begin
                void'(recent[channel].pop_front());
            end
        endfunction

        // ------------------------------------------------------------------
        // Completion port
        // ------------------------------------------------------------------

        function void on_cpl(logic [63:0] word);
            case (word[63:62])
                WORD_PARENT : on_parent(word);
                WORD_ANSWER : on_answer(word);
                WORD_ERROR  : on_error(word);
                default     : fail($sformatf("completion word of kind 11: %h", word));
            endcase
        endfunction

        function void on_parent(logic [63:0] word);
            mps_parent          parent;
            completion_choice_t choices[$];
            string              problem;
            int                 tag;
            int                 severity;
            int                 locator;
            bit                 matched;
            tag      = int'(word[61:53]);
            severity = int'(word[45:38]);
            locator  = int'(word[37:28]);
            if (!model.parents.exists(tag)) begin
                fail($sformatf("parent completion for tag %0d, which has no parent outstanding: %h", tag, word));
                return;
            end
            parent = model.parents[tag];
            if (int'(word[52:46]) != parent.count || word[27:0] != '0) begin
                fail($sformatf("parent %0d completion word %h has count %0d, expected %0d", tag, word,
                               word[52:46], parent.count));
            end
            problem = model.completion_choices(parent, choices);
            if (problem != "") begin
                fail($sformatf("parent %0d completed early: %s", tag, problem));
                return;
            end
            matched = 1'b0;
            foreach (choices[i]) begin
                if (choices[i].severity == severity && choices[i].locator[9] == locator[9] &&
                    choices[i].locator[1:0] == locator[1:0] &&
                    (!choices[i].identifier_known || choices[i].locator == locator)) begin
                    matched = 1'b1;
                end
            end
            if (!matched) begin
                string options;
                options = "";
                foreach (choices[i]) begin
                    options = {options, $sformatf(" %02h@%03h", choices[i].severity, choices[i].locator)};
                end
                fail($sformatf("parent %0d completed with severity %02h at locator %03h; allowed:%s",
                               tag, severity, locator, options));
            end

            // Batches whose fate was open were aborted
            foreach (parent.ops[i]) begin
                if (parent.ops[i].state == OP_WAITING) begin
                    abort_batch(parent.ops[i].batch);
                end
            end
            if (severity == ABORT_SEVERITY) begin
                aborted_parents++;
            end
            last_parent_word[tag] = word;
            foreach (parent.ops[i]) begin
                model.settle_op(parent.ops[i]);
                model.ops.delete(parent.ops[i].serial);
            end
            model.parents.delete(tag);
            freed_tags.push_back(tag);
            parents_done++;
        endfunction

        function void on_answer(logic [63:0] word);
            logic [63:0] expected;
            logic [63:0] mask;
            answers_seen++;
            last_answer = word;
            if (model.expected_answers.size() == 0) begin
                fail($sformatf("query answer with no query outstanding: %h", word));
                return;
            end
            model.next_answer(expected, mask);
            if ((word & mask) !== (expected & mask)) begin
                fail($sformatf("query answer\n      got      %h\n      expected %h\n      mask     %h",
                               word, expected, mask));
            end
            if (word[61] == 1'b1) begin
                counter_value[word[60:58]] = word[15:0];
            end
        endfunction

        function void on_error(logic [63:0] word);
            foreach (model.expected_errors[i]) begin
                if (model.expected_errors[i] === word) begin
                    model.expected_errors.delete(i);
                    errors_seen++;
                    return;
                end
            end
            fail($sformatf("error word not expected: %h", word));
        endfunction

        // ------------------------------------------------------------------
        // Resets
        // ------------------------------------------------------------------

        function void abort_batch(mps_batch batch);
            batch.state = BATCH_ABORTED;
            foreach (batch.ops[i]) begin
                if (batch.ops[i].state == OP_WAITING) begin
                    aborted_unsent++;
                    batch.ops[i].state = OP_ABORTED;
                    unseen[batch.channel]--;
                    batch.finished++;
                    if (batch.identifier >= 0) begin
                        model.complete_op(batch.ops[i], ABORT_STATUS, 8'h0, 7'h0, {16'hFFFF, 15'h0});
                    end
                end
            end
            for (int i = 0; i < waiting[batch.channel].size(); i++) begin
                if (waiting[batch.channel][i] == batch) begin
                    waiting[batch.channel].delete(i);
                    break;
                end
            end
            if (sending[batch.channel] == batch) begin
                sending[batch.channel] = null;
            end
        endfunction

        function void core_reset();
            foreach (model.parents[tag]) begin
                freed_tags.push_back(tag);
            end
            model.reset_state();
            clear_ports();
        endfunction

        function void chan_reset(longint cycle);
            chan_reset_seen  = 1'b1;
            chan_reset_cycle = cycle;

            // Sub-ops at the controllers
            foreach (model.ops[serial]) begin
                mps_op op;
                op = model.ops[serial];
                if (op.state == OP_AT_CONTROLLER) begin
                    aborted_at_controller++;
                    op.state = OP_ABORTED;
                    op.batch.finished++;
                    model.complete_op(op, ABORT_STATUS, 8'h0, 7'h0, {16'hFFFF, 15'h0});
                end
            end

            // Completions that may still sit in a completion FIFO
            foreach (recent[c]) begin
                for (int i = 0; i < recent[c].size(); i++) begin
                    mps_op op;
                    op = recent[c][i];
                    if (op.state == OP_COMPLETED) begin
                        op.state = OP_COMPLETED_OR_ABORTED;
                        model.blur_op(op);
                    end
                end
                recent[c].delete();
            end

            // Batches in part at the ports lose the rest, others may be lost
            foreach (sending[c]) begin
                if (sending[c] != null) begin
                    abort_batch(sending[c]);
                end
                for (int i = 0; i < waiting[c].size(); i++) begin
                    waiting[c][i].state = BATCH_MAYBE_ABORTED;
                end
            end
        endfunction

        // ------------------------------------------------------------------
        // End of a run
        // ------------------------------------------------------------------

        function bit settled();
            return model.parents.size() == 0 && model.expected_answers.size() == 0 &&
                   model.expected_errors.size() == 0 && model.open_batches() == 0;
        endfunction

        function void final_check();
            foreach (model.parents[tag]) begin
                mps_parent parent;
                int        states[5];
                parent = model.parents[tag];
                foreach (states[i]) begin
                    states[i] = 0;
                end
                foreach (parent.ops[i]) begin
                    states[int'(parent.ops[i].state)]++;
                end
                fail($sformatf("parent %0d never completed: %0d of %0d sent, %0d waiting, %0d at a controller, %0d completed, %0d aborted",
                               tag, parent.ops.size(), parent.count, states[0], states[1],
                               states[2] + states[3], states[4]));
            end
            if (model.expected_answers.size() > 0) begin
                fail($sformatf("%0d query answers never came", model.expected_answers.size()));
            end
            foreach (model.expected_errors[i]) begin
                fail($sformatf("error word never came: %h", model.expected_errors[i]));
            end
        endfunction
    endclass

endpackage

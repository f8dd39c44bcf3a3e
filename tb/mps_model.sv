// ==========================================================================
// mps_model.sv : reference model of batching, completions and resets
// ==========================================================================

package mps_model_pkg;

    // ======================================================================
    // Sizes and codes
    // ======================================================================

    localparam int CHANNELS       = 8;
    localparam int DIES           = 64;
    localparam int WINDOW_CLASSES = 4;
    localparam int IDENTIFIERS    = 128;
    localparam int COUNTERS       = 8;

    localparam logic [1:0] KIND_PAGE     = 2'b00;
    localparam logic [1:0] KIND_CONFIG   = 2'b01;
    localparam logic [1:0] KIND_QUERY    = 2'b10;
    localparam logic [1:0] KIND_RESERVED = 2'b11;

    localparam logic [1:0] WORD_PARENT = 2'b00;
    localparam logic [1:0] WORD_ANSWER = 2'b01;
    localparam logic [1:0] WORD_ERROR  = 2'b10;

    localparam logic [15:0] ABORT_STATUS   = 16'hFFFF;
    localparam logic [7:0]  ABORT_SEVERITY = 8'hFF;

    // A locator's entry as a query answer shows it, bits [60:14]: tag and
    // count from the batch map, then status, ECC and retry counts
    localparam logic [46:0] MAP_FIELDS    = {16'hFFFF, 31'h0};
    localparam logic [46:0] STATUS_FIELDS = {16'h0, 31'h7FFF_FFFF};

    localparam int RESET_WINDOW      = 16;
    localparam int RESET_PLANE_COUNT = 4;
    localparam int RESET_CREDITS     = 16;
    localparam bit RESET_CHAIN       = 1'b1;

    // A batch that closes this many core cycles after a channel reset is
    // asserted may still have taken an identifier before the dispatcher
    // was held, so it may be aborted or sent later.
    localparam int CHAN_RESET_MARGIN = 8;

    typedef enum int {
        OP_WAITING,
        OP_AT_CONTROLLER,
        OP_COMPLETED,
        OP_COMPLETED_OR_ABORTED,
        OP_ABORTED
    } op_state_e;

    typedef enum int {
        SHAPE_SINGLE,
        SHAPE_MULTI_PLANE,
        SHAPE_CHAIN
    } batch_shape_e;

    typedef enum int {
        BATCH_OPEN,
        BATCH_CLOSED,
        BATCH_MAYBE_ABORTED,
        BATCH_SENDING,
        BATCH_SENT,
        BATCH_ABORTED
    } batch_state_e;

    typedef enum int {
        CLOSE_COUNT,
        CLOSE_MISMATCH,
        CLOSE_WINDOW,
        CLOSE_CONFIG
    } close_cause_e;

    // ======================================================================
    // Descriptor fields
    // ======================================================================

    // The bench keeps its own record in the host context, which the block
    // passes through unchanged: a serial number that names the operation,
    // and the completion that the channel controller is to return for it.
    function automatic logic [76:0] host_context(int unsigned serial, logic [15:0] status,
                                                 logic [7:0] ecc, logic [6:0] retry,
                                                 int delay, logic [1:0] filler);
        logic [76:0] value;
        value        = '0;
        value[31:0]  = serial;
        value[47:32] = status;
        value[55:48] = ecc;
        value[62:56] = retry;
        value[74:63] = delay[11:0];
        value[76:75] = filler;
        return value;
    endfunction

    function automatic int unsigned context_serial(logic [127:0] word);
        return word[31:0];
    endfunction

    function automatic logic [15:0] context_status(logic [127:0] word);
        return word[47:32];
    endfunction

    function automatic logic [7:0] context_ecc(logic [127:0] word);
        return word[55:48];
    endfunction

    function automatic logic [6:0] context_retry(logic [127:0] word);
        return word[62:56];
    endfunction

    function automatic int context_delay(logic [127:0] word);
        return int'(word[74:63]);
    endfunction

    function automatic logic [127:0] page_operation(int opcode, int channel, int die, int plane,
                                                    int block, int page, int tag, int count,
                                                    logic [76:0] host_bits);
        logic [127:0] word;
        word            = '0;
        word[127:126]   = KIND_PAGE;
        word[125:123]   = opcode[2:0];
        word[122:120]   = channel[2:0];
        word[119:117]   = die[2:0];
        word[116:115]   = plane[1:0];
        word[114:103]   = block[11:0];
        word[102:93]    = page[9:0];
        word[92:84]     = tag[8:0];
        word[83:77]     = count[6:0];
        word[76:0]      = host_bits;
        return word;
    endfunction

    function automatic logic [127:0] config_packet(int select, int index, int value,
                                                   logic [100:0] ignored);
        logic [127:0] word;
        word            = '0;
        word[127:126]   = KIND_CONFIG;
        word[125:123]   = select[2:0];
        word[122:117]   = index[5:0];
        word[116:16]    = ignored;
        word[15:0]      = value[15:0];
        return word;
    endfunction

    function automatic logic [127:0] status_query(int locator);
        logic [127:0] word;
        word            = '0;
        word[127:126]   = KIND_QUERY;
        word[125]       = 1'b0;
        word[124:115]   = locator[9:0];
        return word;
    endfunction

    function automatic logic [127:0] counter_query(int select);
        logic [127:0] word;
        word            = '0;
        word[127:126]   = KIND_QUERY;
        word[125]       = 1'b1;
        word[124:122]   = select[2:0];
        return word;
    endfunction

    function automatic int make_locator(int half, int identifier, int slot);
        return (half << 9) | (identifier << 2) | slot;
    endfunction

    function automatic logic [39:0] sub_completion(int identifier, int slot, logic [15:0] status,
                                                   logic [7:0] ecc, logic [6:0] retry);
        logic [39:0] word;
        word[39:33] = identifier[6:0];
        word[32:31] = slot[1:0];
        word[30:15] = status;
        word[14:7]  = ecc;
        word[6:0]   = retry;
        return word;
    endfunction

    function automatic int window_class(int opcode);
        if (opcode == 4) begin
            return 3;
        end
        return opcode;
    endfunction

    function automatic logic [63:0] error_word(int select, int index, bit reserved_kind, int value);
        logic [63:0] word;
        word        = '0;
        word[63:62] = WORD_ERROR;
        word[61:59] = select[2:0];
        word[58:53] = index[5:0];
        word[52]    = reserved_kind;
        word[15:0]  = value[15:0];
        return word;
    endfunction

    function automatic logic [63:0] zero_count_word(int opcode, int die_index, int tag);
        logic [63:0] word;
        word        = '0;
        word[63:62] = WORD_ERROR;
        word[61:59] = opcode[2:0];
        word[58:53] = die_index[5:0];
        word[51]    = 1'b1;
        word[8:0]   = tag[8:0];
        return word;
    endfunction

    // ======================================================================
    // Records
    // ======================================================================

    typedef class mps_batch;

    class mps_op;
        int unsigned  serial;
        logic [127:0] command;
        int           opcode;
        int           channel;
        int           die;
        int           die_index;
        int           plane;
        int           block;
        int           page;
        int           tag;
        int           count;
        longint       handshake_cycle;
        realtime      handshake_ns;
        mps_batch     batch;
        int           slot;
        op_state_e    state;
        logic [15:0]  status;
        logic [7:0]   ecc;
        logic [6:0]   retry;
        logic [30:0]  entry_known;

        function new(logic [127:0] word, longint cycle, realtime at_ns);
            command         = word;
            serial          = context_serial(word);
            opcode          = int'(word[125:123]);
            channel         = int'(word[122:120]);
            die             = int'(word[119:117]);
            die_index       = channel * 8 + die;
            plane           = int'(word[116:115]);
            block           = int'(word[114:103]);
            page            = int'(word[102:93]);
            tag             = int'(word[92:84]);
            count           = int'(word[83:77]);
            handshake_cycle = cycle;
            handshake_ns    = at_ns;
            batch           = null;
            slot            = -1;
            state           = OP_WAITING;
            status          = '0;
            ecc             = '0;
            retry           = '0;
            entry_known     = '0;
        endfunction

        function int half();
            return channel / 4;
        endfunction

        function int locator();
            return make_locator(half(), batch.identifier, slot);
        endfunction

        function int severity();
            return int'(status[15:8]);
        endfunction
    endclass

    class mps_batch;
        int           number;
        int           channel;
        int           die_index;
        int           opcode;
        batch_shape_e shape;
        batch_state_e state;
        close_cause_e cause;
        mps_op        ops[$];
        longint       open_cycle;
        longint       expiry_cycle;
        longint       close_cycle;
        longint       fill_cycle;
        realtime      fill_ns;
        int           identifier;
        int           seen;
        int           finished;
        realtime      first_seen_ns;

        function new(int batch_number, mps_op first, longint decided, int window);
            number       = batch_number;
            channel      = first.channel;
            die_index    = first.die_index;
            opcode       = first.opcode;
            shape        = SHAPE_SINGLE;
            state        = BATCH_OPEN;
            cause        = CLOSE_MISMATCH;
            open_cycle   = decided;
            expiry_cycle = (first.opcode >= 5) ? -1 : decided + window;
            close_cycle  = -1;
            fill_cycle   = -1;
            identifier   = -1;
            seen         = 0;
            finished     = 0;
            add(first);
        endfunction

        function void add(mps_op op);
            op.batch = this;
            op.slot  = ops.size();
            ops.push_back(op);
        endfunction

        function int size();
            return ops.size();
        endfunction

        function bit holds_plane(int plane);
            foreach (ops[i]) begin
                if (ops[i].plane == plane) begin
                    return 1'b1;
                end
            end
            return 1'b0;
        endfunction

        function int half();
            return channel / 4;
        endfunction
    endclass

    class mps_parent;
        int    tag;
        int    count;
        mps_op ops[$];

        function new(int parent_tag, int parent_count);
            tag   = parent_tag;
            count = parent_count;
        endfunction
    endclass

    // One way in which a parent may legally complete
    typedef struct {
        int severity;
        int locator;
        bit identifier_known;
    } completion_choice_t;

    // ======================================================================
    // Model
    // ======================================================================

    class mps_model;

        // Configuration registers
        int window_length[WINDOW_CLASSES];
        int plane_count[DIES];
        int credit_limit[CHANNELS];

        // Cache chain enable. Only a core reset sets it back to 1, so a
        // channel reset leaves it as written.
        bit chain_enable;

        // Batching state
        mps_batch open_batch[DIES];
        mps_batch closed_batches[$];
        int       batch_numbers;

        // Operations and parents
        mps_op     ops[int unsigned];
        mps_parent parents[int];

        // Words expected on the completion port
        logic [63:0] expected_errors[$];
        logic [63:0] expected_answers[$];
        logic [63:0] answer_masks[$];
        int          answer_locators[$];

        // Block counters
        int error_count;
        int dropped_count[2];

        // Map and status entries by locator, and the bits of each that a
        // query must show exactly
        logic [46:0] entry_value[int];
        logic [46:0] entry_known[int];

        // Batch most recently dispatched with each identifier
        mps_batch identifier_batch[2][IDENTIFIERS];

        function new();
            batch_numbers = 0;
            reset_state();
        endfunction

        // ------------------------------------------------------------------
        // Core reset: every core register, batch, parent and entry goes
        // ------------------------------------------------------------------

        function void reset_state();
            foreach (window_length[i]) begin
                window_length[i] = RESET_WINDOW;
            end
            foreach (plane_count[i]) begin
                plane_count[i] = RESET_PLANE_COUNT;
            end
            foreach (credit_limit[i]) begin
                credit_limit[i] = RESET_CREDITS;
            end
            chain_enable = RESET_CHAIN;
            foreach (open_batch[i]) begin
                open_batch[i] = null;
            end
            closed_batches.delete();
            ops.delete();
            parents.delete();
            expected_errors.delete();
            expected_answers.delete();
            answer_masks.delete();
            answer_locators.delete();
            error_count      = 0;
            dropped_count[0] = 0;
            dropped_count[1] = 0;
            entry_value.delete();
            entry_known.delete();
            foreach (identifier_batch[h, i]) begin
                identifier_batch[h][i] = null;
            end
        endfunction

        // ------------------------------------------------------------------
        // Window expiry: a batch opened in cycle t closes at the end of t+W
        // ------------------------------------------------------------------

        function void expire(longint cycle);
            foreach (open_batch[i]) begin
                if (open_batch[i] != null) begin
                    if (open_batch[i].expiry_cycle >= 0 && open_batch[i].expiry_cycle <= cycle) begin
                        close(open_batch[i], open_batch[i].expiry_cycle, CLOSE_WINDOW);
                    end
                end
            end
        endfunction

        function void close(mps_batch batch, longint cycle, close_cause_e cause);
            batch.state       = BATCH_CLOSED;
            batch.close_cycle = cycle;
            batch.cause       = cause;
            open_batch[batch.die_index] = null;
            closed_batches.push_back(batch);
        endfunction

        function void close_all(longint cycle);
            foreach (open_batch[i]) begin
                if (open_batch[i] != null) begin
                    close(open_batch[i], cycle, CLOSE_CONFIG);
                end
            end
        endfunction

        function int open_batches();
            int total;
            total = 0;
            foreach (open_batch[i]) begin
                if (open_batch[i] != null) begin
                    total++;
                end
            end
            return total;
        endfunction

        // ------------------------------------------------------------------
        // Append rules
        // ------------------------------------------------------------------

        function bit joins_multi_plane(mps_batch batch, mps_op op);
            if (batch.shape == SHAPE_CHAIN) begin
                return 1'b0;
            end
            if (op.opcode != batch.opcode || batch.holds_plane(op.plane)) begin
                return 1'b0;
            end
            if (op.page != batch.ops[0].page) begin
                return 1'b0;
            end
            return batch.size() < plane_count[batch.die_index];
        endfunction

        function bit joins_chain(mps_batch batch, mps_op op);
            mps_op last;
            if (!chain_enable) begin
                return 1'b0;
            end
            if (op.opcode != 3 && op.opcode != 4) begin
                return 1'b0;
            end
            if (op.opcode != batch.opcode || batch.shape == SHAPE_MULTI_PLANE) begin
                return 1'b0;
            end
            last = batch.ops[batch.size() - 1];
            if (op.plane != last.plane || op.block != last.block) begin
                return 1'b0;
            end
            if (op.page != last.page + 1) begin
                return 1'b0;
            end
            return batch.size() < 4;
        endfunction

        function bit full_by_count(mps_batch batch);
            if (batch.opcode >= 5) begin
                return 1'b1;
            end
            case (batch.shape)
                SHAPE_MULTI_PLANE : return batch.size() >= plane_count[batch.die_index];
                SHAPE_CHAIN       : return batch.size() >= 4;
                default           : return batch.opcode <= 2 && plane_count[batch.die_index] == 1;
            endcase
        endfunction

        // ------------------------------------------------------------------
        // Command decision, in order, in cycle 2 after the handshake
        // ------------------------------------------------------------------

        function mps_op command(logic [127:0] word, longint cycle, realtime at_ns);
            longint decided;
            decided = cycle + 2;
            expire(decided);
            if (word[127:126] == KIND_PAGE && word[83:77] == 7'd0) begin
                zero_count_command(word);
                return null;
            end
            case (word[127:126])
                KIND_PAGE     : return page_command(word, cycle, decided, at_ns);
                KIND_CONFIG   : config_command(word, decided);
                KIND_QUERY    : query_command(word);
                KIND_RESERVED : reserved_command(word);
            endcase
            return null;
        endfunction

        function mps_op page_command(logic [127:0] word, longint cycle, longint decided,
                                     realtime at_ns);
            mps_op    op;
            mps_batch batch;
            int       window;
            bit       appends;
            op = new(word, cycle, at_ns);
            ops[op.serial] = op;

            // Parent
            if (!parents.exists(op.tag)) begin
                mps_parent parent;
                parent = new(op.tag, op.count);
                parents[op.tag] = parent;
            end
            parents[op.tag].ops.push_back(op);

            // Append or close. The null test stands alone because a
            // simulator may evaluate both sides of && when neither has a
            // side effect.
            batch   = open_batch[op.die_index];
            appends = 1'b0;
            if (batch != null) begin
                if (op.opcode < 5 && batch.opcode < 5) begin
                    if (joins_multi_plane(batch, op)) begin
                        batch.shape = SHAPE_MULTI_PLANE;
                        appends     = 1'b1;
                    end else if (joins_chain(batch, op)) begin
                        batch.shape = SHAPE_CHAIN;
                        appends     = 1'b1;
                    end
                end
            end
            if (appends) begin
                batch.add(op);
            end else begin
                if (batch != null) begin
                    close(batch, decided, CLOSE_MISMATCH);
                end
                window = window_length[window_class(op.opcode)];
                batch  = new(batch_numbers, op, decided, window);
                batch_numbers++;
                open_batch[op.die_index] = batch;
            end

            // Close by count
            if (full_by_count(batch)) begin
                batch.fill_cycle = cycle;
                batch.fill_ns    = at_ns;
                close(batch, decided, CLOSE_COUNT);
            end
            return op;
        endfunction

        function bit config_legal(int select, int index, int value);
            case (select)
                0       : return index < WINDOW_CLASSES && value <= 255;
                1       : return value >= 1 && value <= 4;
                2       : return index < CHANNELS && value >= 4 && value <= 16;
                3       : return index == 0 && value <= 1;
                default : return 1'b0;
            endcase
        endfunction

        function void config_command(logic [127:0] word, longint decided);
            int select;
            int index;
            int value;
            select = int'(word[125:123]);
            index  = int'(word[122:117]);
            value  = int'(word[15:0]);
            if (!config_legal(select, index, value)) begin
                expected_errors.push_back(error_word(select, index, 1'b0, value));
                count_error();
                return;
            end
            case (select)
                0 : begin
                    close_all(decided);
                    window_length[index] = value;
                end
                1 : begin
                    close_all(decided);
                    plane_count[index] = value;
                end
                2 : credit_limit[index] = value;

                // Chain enable closes no open batch
                3 : chain_enable = value[0];
            endcase
        endfunction

        // Dropped at ingress: no batch, no parent, open batches stay open
        function void zero_count_command(logic [127:0] word);
            expected_errors.push_back(zero_count_word(int'(word[125:123]), int'(word[122:117]),
                                                      int'(word[92:84])));
            count_error();
        endfunction

        function void reserved_command(logic [127:0] word);
            expected_errors.push_back(error_word(int'(word[125:123]), int'(word[122:117]), 1'b1,
                                                 int'(word[15:0])));
            count_error();
        endfunction

        function void count_error();
            if (error_count < 16'hFFFF) begin
                error_count++;
            end
        endfunction

        function void count_dropped(int half);
            if (dropped_count[half] < 16'hFFFF) begin
                dropped_count[half]++;
            end
        endfunction

        // ------------------------------------------------------------------
        // Queries: the answer holds what the block last wrote
        // ------------------------------------------------------------------

        function void query_command(logic [127:0] word);
            logic [63:0] answer;
            logic [63:0] mask;
            int          locator;
            answer  = '0;
            mask    = '1;
            locator = -1;
            answer[63:62] = WORD_ANSWER;
            answer[61]    = word[125];
            if (word[125] == 1'b0) begin
                locator = int'(word[124:115]);
                if (entry_value.exists(locator)) begin
                    answer[60:14] = entry_value[locator];
                    mask[60:14]   = entry_known[locator];
                end else begin
                    mask[60:14]   = STATUS_FIELDS;
                end
                answer[13:4] = locator[9:0];
            end else begin
                int select;
                select = int'(word[124:122]);
                answer[60:58] = select[2:0];
                case (select)
                    0       : answer[15:0] = dropped_count[0][15:0];
                    1       : answer[15:0] = dropped_count[1][15:0];
                    2       : mask[15:0]   = '0;
                    3       : answer[15:0] = error_count[15:0];
                    default : answer[15:0] = '0;
                endcase
            end
            expected_answers.push_back(answer);
            answer_masks.push_back(mask);
            answer_locators.push_back(locator);
        endfunction

        function void next_answer(output logic [63:0] answer, output logic [63:0] mask);
            answer = expected_answers.pop_front();
            mask   = answer_masks.pop_front();
            void'(answer_locators.pop_front());
        endfunction

        // ------------------------------------------------------------------
        // Map and status entries
        // ------------------------------------------------------------------

        // The ports do not show when the block writes an entry, so a write
        // is first taken as possible: the entry may then read the old or
        // the new value, and only the bits in which they agree stay known.
        // A query already accepted may also read either.
        function void write_entry(int locator, logic [46:0] fields, logic [46:0] value,
                                  logic [46:0] known, bit done);
            logic [46:0] old_value;
            logic [46:0] old_known;
            logic [46:0] agree;
            old_value = entry_value.exists(locator) ? entry_value[locator] : '0;
            old_known = entry_known.exists(locator) ? entry_known[locator] : STATUS_FIELDS;
            agree     = known & ~(old_value ^ value);
            entry_value[locator] = (old_value & ~fields) | (value & fields);
            if (done) begin
                entry_known[locator] = (old_known & ~fields) | (known & fields);
            end else begin
                entry_known[locator] = (old_known & ~fields) | (old_known & agree & fields);
            end
            foreach (answer_locators[i]) begin
                if (answer_locators[i] == locator) begin
                    logic [46:0] shown;
                    shown = answer_masks[i][60:14];
                    shown &= ~fields | (known & ~(expected_answers[i][60:14] ^ value));
                    answer_masks[i][60:14] = shown;
                end
            end
        endfunction

        // A write taken as possible is now known to be done
        function void settle_entry(int locator, logic [46:0] fields, logic [46:0] value,
                                   logic [46:0] known);
            entry_value[locator] = (entry_value[locator] & ~fields) | (value & fields);
            entry_known[locator] = (entry_known[locator] & ~fields) | (known & fields);
        endfunction

        // Slot pairs 0-1 and 2-3 are written whole. A slot beyond the
        // batch's size in the pair of its last slot reads tag and count 0,
        // and a pair with no slot of the batch keeps what an earlier batch
        // wrote, or 0 since the core reset.
        function void write_map(mps_batch batch);
            mps_batch previous;
            previous = identifier_batch[batch.half()][batch.identifier];

            // The earlier batch with this identifier has completed every slot
            if (previous != null && previous != batch) begin
                foreach (previous.ops[i]) begin
                    settle_op(previous.ops[i]);
                end
            end
            identifier_batch[batch.half()][batch.identifier] = batch;

            // The first pair is written before the first descriptor leaves,
            // the second may follow it
            for (int slot = 0; slot < 4; slot++) begin
                int locator;
                locator = make_locator(batch.half(), batch.identifier, slot);
                if (slot < batch.size()) begin
                    write_entry(locator, MAP_FIELDS, {batch.ops[slot].tag[8:0], batch.ops[slot].count[6:0], 31'h0},
                                MAP_FIELDS, slot < 2);
                end else if (slot / 2 == (batch.size() - 1) / 2) begin
                    write_entry(locator, MAP_FIELDS, '0, MAP_FIELDS, slot < 2);
                end else if (!entry_value.exists(locator)) begin
                    write_entry(locator, MAP_FIELDS, '0, MAP_FIELDS, 1'b1);
                end
            end
        endfunction

        // The second pair of a batch is written once its first descriptor
        // has left
        function void second_pair_sent(mps_batch batch);
            for (int slot = 2; slot < 4; slot++) begin
                int locator;
                locator = make_locator(batch.half(), batch.identifier, slot);
                if (slot < batch.size()) begin
                    settle_entry(locator, MAP_FIELDS, {batch.ops[slot].tag[8:0], batch.ops[slot].count[6:0], 31'h0},
                                 MAP_FIELDS);
                end else begin
                    settle_entry(locator, MAP_FIELDS, '0, MAP_FIELDS);
                end
            end
        endfunction

        // The completion of a sub-op, real or abort, writes its status
        // entry, and the last slot of a batch of one or three clears the
        // slot beyond it in the same word. Bits of known 0 are not checked.
        function void complete_op(mps_op op, logic [15:0] status, logic [7:0] ecc,
                                  logic [6:0] retry, logic [30:0] known);
            op.status      = status;
            op.ecc         = ecc;
            op.retry       = retry;
            op.entry_known = known;
            write_entry(op.locator(), STATUS_FIELDS, {16'h0, status, ecc, retry}, {16'h0, known}, 1'b0);
            if (op.slot == op.batch.size() - 1 && op.batch.size() % 2 == 1) begin
                write_entry(op.locator() + 1, STATUS_FIELDS, '0, STATUS_FIELDS, 1'b0);
            end
        endfunction

        // A completion that a channel reset may have lost: its status or
        // the abort status
        function void blur_op(mps_op op);
            op.entry_known = '0;
            write_entry(op.locator(), STATUS_FIELDS, '0, '0, 1'b0);
        endfunction

        // Once the parent's completion has left, or the identifier has
        // been given again, the entries of a completed sub-op are written
        function void settle_op(mps_op op);
            mps_batch batch;
            batch = op.batch;
            if (batch == null) begin
                return;
            end
            if (batch.identifier < 0) begin
                return;
            end
            if (identifier_batch[batch.half()][batch.identifier] != batch) begin
                return;
            end
            if (op.state == OP_WAITING || op.state == OP_AT_CONTROLLER) begin
                return;
            end
            settle_entry(op.locator(), STATUS_FIELDS, {16'h0, op.status, op.ecc, op.retry},
                         {16'h0, op.entry_known});
            if (op.slot == batch.size() - 1 && batch.size() % 2 == 1) begin
                settle_entry(op.locator() + 1, STATUS_FIELDS, '0, STATUS_FIELDS);
            end
        endfunction

        // ------------------------------------------------------------------
        // Sub-op descriptor of an operation in a closed batch
        // ------------------------------------------------------------------

        function logic [127:0] expected_descriptor(mps_op op, int identifier);
            logic [127:0] word;
            word          = op.command;
            word[92:86]   = identifier[6:0];
            word[85:84]   = op.slot[1:0];
            word[83:82]   = op.batch.size() - 1;
            word[81]      = 1'b0;
            word[80:77]   = 4'b0;
            return word;
        endfunction

        // ------------------------------------------------------------------
        // Parent completion: which words may legally leave
        // ------------------------------------------------------------------

        // Returns an empty string when every operation of the parent has
        // an outcome, and fills the choices of severity and locator.
        function string completion_choices(mps_parent parent, ref completion_choice_t choices[$]);
            int forced;
            bit may_abort;
            choices.delete();
            if (parent.ops.size() != parent.count) begin
                return $sformatf("only %0d of %0d operations were sent", parent.ops.size(),
                                 parent.count);
            end
            forced    = 0;
            may_abort = 1'b0;
            foreach (parent.ops[i]) begin
                mps_op op;
                op = parent.ops[i];
                case (op.state)
                    OP_COMPLETED : begin
                        forced = (op.severity() > forced) ? op.severity() : forced;
                    end
                    OP_COMPLETED_OR_ABORTED : begin
                        forced    = (op.severity() > forced) ? op.severity() : forced;
                        may_abort = 1'b1;
                    end
                    OP_ABORTED : begin
                        forced = ABORT_SEVERITY;
                    end
                    OP_WAITING : begin
                        if (op.batch == null) begin
                            return $sformatf("operation %0d has not been sent", op.serial);
                        end
                        if (op.batch.state != BATCH_MAYBE_ABORTED) begin
                            return $sformatf("operation %0d has not been sent", op.serial);
                        end
                        forced = ABORT_SEVERITY;
                    end
                    default : begin
                        return $sformatf("operation %0d is still at its controller", op.serial);
                    end
                endcase
            end

            // Severity and locator pairs
            foreach (parent.ops[i]) begin
                mps_op              op;
                completion_choice_t choice;
                op = parent.ops[i];
                choice.identifier_known = op.batch.identifier >= 0;
                choice.locator = make_locator(op.half(), (op.batch.identifier >= 0) ?
                                              op.batch.identifier : 0, op.slot);
                if (op.state == OP_COMPLETED || op.state == OP_COMPLETED_OR_ABORTED) begin
                    choice.severity = op.severity();
                    if (choice.severity == forced) begin
                        choices.push_back(choice);
                    end
                end
                if (op.state != OP_COMPLETED) begin
                    choice.severity = ABORT_SEVERITY;
                    if (forced == ABORT_SEVERITY || may_abort) begin
                        choices.push_back(choice);
                    end
                end
            end
            return "";
        endfunction

    endclass

endpackage

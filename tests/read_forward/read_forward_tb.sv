// ==========================================================================
// read_forward_tb.sv : status read lanes taken from the status queues
// ==========================================================================

`timescale 1ns/1ps

module read_forward_unit #(
    parameter int HALF = 0
) (
    input  logic core_clk,
    output logic finished
);

    localparam int    SWEEP      = 256;
    localparam int    DEPTH      = 6;
    localparam int    ROUNDS     = 4;
    localparam int    LOCAL      = HALF;
    localparam int    CROSS      = 1 - HALF;
    localparam string NAME       = (HALF == 0) ? "north" : "south";
    localparam int    WAIT_LIMIT = 400;

    localparam logic  OP_WRITE   = 1'b0;
    localparam logic  OP_MERGE   = 1'b1;

    // What decides the lane of a read
    localparam int    KIND_NONE        = 0;
    localparam int    KIND_OWN_WRITE   = 1;
    localparam int    KIND_OWN_MERGE   = 2;
    localparam int    KIND_OTHER_WRITE = 3;
    localparam int    NO_POSITION      = 15;

    typedef struct packed {
        logic        op;
        logic [6:0]  id;
        logic [1:0]  slot;
        logic [30:0] status;
    } queued_word_t;

    typedef struct packed {
        logic [6:0]  id;
        logic [1:0]  slot;
        logic        forwarded;
        logic [30:0] lane;
        logic [30:0] answer;
        logic [2:0]  base;
        logic [3:0]  position;
        logic [1:0]  kind;
        logic [2:0]  skipped;
        logic [2:0]  older;
    } read_due_t;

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
    wire  [33:0]  update_data;
    wire          cross_valid;
    logic         cross_ready;
    wire  [40:0]  cross_data;
    wire          peer_ready;
    wire          cross_read_valid;
    logic         cross_read_ready;
    wire  [39:0]  cross_read_data;
    logic         peer_read_valid;
    wire          peer_read_ready;
    logic [39:0]  peer_read_data;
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
        .update_ready        (1'b1),
        .update_data         (update_data),
        .cross_valid         (cross_valid),
        .cross_ready         (cross_ready),
        .cross_data          (cross_data),
        .peer_valid          (1'b0),
        .peer_ready          (peer_ready),
        .peer_data           (41'd0),
        .cross_read_valid    (cross_read_valid),
        .cross_read_ready    (cross_read_ready),
        .cross_read_data     (cross_read_data),
        .peer_read_valid     (peer_read_valid),
        .peer_read_ready     (peer_read_ready),
        .peer_read_data      (peer_read_data),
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

    // ======================================================================
    // Reference state
    // ======================================================================

    // Words of each status queue, oldest first, and the words written to
    // each queue since reset, whose count modulo the depth is the read
    // pointer once the queue has drained
    queued_word_t queue_word   [2][$];
    int           queue_pushes [2];

    // Both lanes of every word of each bank for this half; the sweep
    // clears them
    logic [30:0]  bank_lane [2][256][2];

    read_due_t    read_due [2][$];
    read_due_t    peer_due [$];
    bit           id_free  [128];

    // Bench controls
    bit           running;
    bit           cross_hold;
    bit           peer_hold;
    bit           pop_taken;
    bit           lookup_taken;
    bit           peer_taken;

    // Counts and misses
    int           read_checks     [2];
    int           forward_checks  [2];
    int           read_misses     [2];
    int           drained_checks;
    int           drained_misses;
    int           peer_checks;
    int           peer_misses;
    int           model_misses;
    int           flow_misses;
    int           cross_pops;
    int           scenarios;
    int           forward_count [2][DEPTH][DEPTH];
    int           state_count   [2][DEPTH][DEPTH];
    int           kind_count    [2][4];
    int           skipped_count [2];
    int           older_count   [2];
    bit           drained_phase;

    function automatic logic [7:0] bank_address(input logic half, input logic [6:0] id, input logic [1:0] slot);
        return {half, id[6:1], slot[1]};
    endfunction

    // Expected read of a lane from the queue toward its bank, by the rule
    // of the youngest deciding word, checked against the bank as it
    // holds after every queued word
    function automatic read_due_t expect_read(input logic [6:0] id, input logic [1:0] slot);
        read_due_t    read;
        int           bank;
        int           size;
        int           position;
        int           skipped;
        int           older;
        int           kind;
        logic [7:0]   address;
        logic [30:0]  lanes [2];
        queued_word_t word;

        bank     = id[0];
        size     = queue_word[bank].size();
        position = -1;
        skipped  = 0;
        older    = 0;
        kind     = KIND_NONE;
        read     = '0;
        read.id  = id;
        read.slot = slot;
        for (int index = size - 1; index >= 0; index--) begin
            word = queue_word[bank][index];
            if (word.id == id && word.slot[1] == slot[1]) begin
                if (word.slot[0] == slot[0] || word.op == OP_WRITE) begin
                    if (position < 0) begin
                        position       = index;
                        read.forwarded = 1'b1;
                        read.lane      = (word.slot[0] == slot[0]) ? word.status : 31'd0;
                        kind           = (word.slot[0] != slot[0]) ? KIND_OTHER_WRITE :
                                         (word.op == OP_WRITE)     ? KIND_OWN_WRITE : KIND_OWN_MERGE;
                    end else begin
                        older++;
                    end
                end else if (position < 0) begin
                    skipped++;
                end
            end
        end

        address  = bank_address(1'(HALF), id, slot);
        lanes[0] = bank_lane[bank][address][0];
        lanes[1] = bank_lane[bank][address][1];
        for (int index = 0; index < size; index++) begin
            word = queue_word[bank][index];
            if (word.id == id && word.slot[1] == slot[1]) begin
                if (word.op == OP_WRITE) begin
                    lanes[!word.slot[0]] = 31'd0;
                end
                lanes[word.slot[0]] = word.status;
            end
        end
        read.answer = read.forwarded ? read.lane : bank_lane[bank][address][slot[0]];
        if (lanes[slot[0]] !== read.answer) begin
            model_misses++;
            $display("MISMATCH %s model: id %0d slot %0d, rule gives %h, the queue applied gives %h",
                     NAME, id, slot, read.answer, lanes[slot[0]]);
        end

        read.base     = 3'(queue_pushes[bank] % DEPTH);
        read.position = (position < 0) ? 4'(NO_POSITION) : 4'(position);
        read.kind     = 2'(kind);
        read.skipped  = 3'(skipped);
        read.older    = 3'(older);
        return read;
    endfunction

    // Reads checked against the forwarding cases they exercise
    function automatic void count_read(input int bank, input read_due_t read);
        read_checks[bank]++;
        kind_count[bank][read.kind]++;
        if (read.forwarded) begin
            forward_checks[bank]++;
            forward_count[bank][read.base][read.position]++;
        end
        if (read.skipped != 0) skipped_count[bank]++;
        if (read.older != 0) older_count[bank]++;
    endfunction

    function automatic void apply_word(input int bank, input queued_word_t word);
        logic [7:0] address;
        address = bank_address(1'(HALF), word.id, word.slot);
        if (word.op == OP_WRITE) begin
            bank_lane[bank][address][!word.slot[0]] = 31'd0;
        end
        bank_lane[bank][address][word.slot[0]] = word.status;
    endfunction

    // ======================================================================
    // The other unit: its reads of this unit's bank, and its bank, which
    // grants reads of this unit three cycles in four
    // ======================================================================

    always @(posedge core_clk) begin
        #(0.1);
        if (peer_taken) begin
            peer_taken      = 1'b0;
            peer_read_valid = peer_hold;
            peer_read_data  = {6'($urandom), 2'($urandom), 1'($urandom), 31'($urandom)};
        end else if (!peer_read_valid && peer_hold) begin
            peer_read_valid = 1'b1;
            peer_read_data  = {6'($urandom), 2'($urandom), 1'($urandom), 31'($urandom)};
        end
        cross_read_ready = ($urandom_range(1, 4) != 1);
        cross_ready      = !cross_hold;
    end

    // ======================================================================
    // Checks, on values sampled at the falling edge of each cycle
    // ======================================================================

    always @(negedge core_clk) begin
        read_due_t    read;
        queued_word_t word;
        logic [7:0]   address;

        if (running) begin
            for (int f = 0; f < 4; f++) begin
                if (pop_valid[f] && pop_ready[f]) begin
                    pop_taken = 1'b1;
                end
            end

            if (lookup_valid && lookup_ready) begin
                lookup_taken = 1'b1;
                read = expect_read(lookup_entry[8:2], lookup_entry[1:0]);
                read_due[lookup_entry[2]].push_back(read);
            end

            // Reads toward the bank across, as the other unit's bank sees them
            if (cross_read_valid && cross_read_ready) begin
                if (read_due[CROSS].size() == 0) begin
                    read_misses[CROSS]++;
                    $display("MISMATCH %s read toward bank %0d: %h with no read due", NAME, CROSS, cross_read_data);
                end else begin
                    read = read_due[CROSS].pop_front();
                    if (drained_phase) begin
                        drained_checks++;
                    end else begin
                        count_read(CROSS, read);
                    end
                    if (cross_read_data[39:34] !== read.id[6:1] || cross_read_data[33:32] !== read.slot ||
                        cross_read_data[31] !== read.forwarded ||
                        (read.forwarded && cross_read_data[30:0] !== read.lane)) begin
                        if (drained_phase) drained_misses++;
                        else read_misses[CROSS]++;
                        $display("MISMATCH %s read toward bank %0d: got id[6:1] %0d slot %0d forwarded %b lane %h, expected id %0d slot %0d forwarded %b lane %h (read pointer %0d, position %0d)",
                                 NAME, CROSS, cross_read_data[39:34], cross_read_data[33:32], cross_read_data[31],
                                 cross_read_data[30:0], read.id, read.slot, read.forwarded, read.lane, read.base,
                                 read.position);
                    end
                end
            end

            // Answers of the local bank, to this unit's reads or the other's
            if (status_answer_valid) begin
                if (status_answer_tag == {1'(LOCAL), 1'(HALF)}) begin
                    if (read_due[LOCAL].size() == 0) begin
                        read_misses[LOCAL]++;
                        $display("MISMATCH %s answer of bank %0d: %h with no read due", NAME, LOCAL, status_answer_data);
                    end else begin
                        read = read_due[LOCAL].pop_front();
                        if (drained_phase) begin
                            drained_checks++;
                        end else begin
                            count_read(LOCAL, read);
                        end
                        if (status_answer_data !== read.answer) begin
                            if (drained_phase) drained_misses++;
                            else read_misses[LOCAL]++;
                            $display("MISMATCH %s answer of bank %0d: id %0d slot %0d got %h, expected %h (forwarded %b, read pointer %0d, position %0d)",
                                     NAME, LOCAL, read.id, read.slot, status_answer_data, read.answer,
                                     read.forwarded, read.base, read.position);
                        end
                    end
                end else if (status_answer_tag == {1'(LOCAL), 1'(!HALF)}) begin
                    peer_checks++;
                    if (peer_due.size() == 0) begin
                        peer_misses++;
                        $display("MISMATCH %s answer to the other unit: %h with no read due", NAME, status_answer_data);
                    end else begin
                        read = peer_due.pop_front();
                        if (status_answer_data !== read.answer) begin
                            peer_misses++;
                            $display("MISMATCH %s answer to the other unit: id %0d slot %0d got %h, expected %h",
                                     NAME, read.id, read.slot, status_answer_data, read.answer);
                        end
                    end
                end else begin
                    flow_misses++;
                    $display("MISMATCH %s answer with tag %b", NAME, status_answer_tag);
                end
            end

            // The other unit's reads of this bank: its own lane when it
            // forwards, else the bank, whose words of that half stay cleared
            if (peer_read_valid && peer_read_ready) begin
                peer_taken     = 1'b1;
                read           = '0;
                read.id        = {peer_read_data[39:34], 1'(LOCAL)};
                read.slot      = peer_read_data[33:32];
                read.forwarded = peer_read_data[31];
                address        = bank_address(1'(!HALF), read.id, read.slot);
                read.answer    = read.forwarded ? peer_read_data[30:0] : bank_lane[LOCAL][address][read.slot[0]];
                peer_due.push_back(read);
            end

            // Writes and merges that leave toward the bank across
            if (cross_valid && cross_ready) begin
                cross_pops++;
                if (queue_word[CROSS].size() == 0) begin
                    flow_misses++;
                    $display("MISMATCH %s status queue toward bank %0d: a word left with none queued", NAME, CROSS);
                end else begin
                    word = queue_word[CROSS].pop_front();
                    apply_word(CROSS, word);
                end
            end

            if (id_free_valid) begin
                if (id_free[id_free_id]) begin
                    flow_misses++;
                    $display("MISMATCH %s identifier %0d freed twice", NAME, id_free_id);
                end
                id_free[id_free_id] = 1'b1;
            end

            if (hold || drop_count != 16'd0) begin
                flow_misses++;
                if (flow_misses < 4) begin
                    $display("MISMATCH %s hold %b, drop count %0d", NAME, hold, drop_count);
                end
            end
        end
    end

    // ======================================================================
    // Sequence
    // ======================================================================

    task automatic tick();
        @(posedge core_clk);
        #(0.1);
    endtask

    task automatic wait_for(input string what, ref bit flag);
        int waited;
        waited = 0;
        while (!flag && waited < WAIT_LIMIT) begin
            tick();
            waited++;
        end
        if (!flag) begin
            flow_misses++;
            $display("MISMATCH %s time-out waiting for %s", NAME, what);
        end
    endtask

    // One batch, its map, then its completions one at a time in the given
    // order. A gap after each pop keeps the queue order that of the pops.
    task automatic send_batch(input logic [6:0] id, input int size, input logic [1:0] order [$]);
        int           chan;
        int           waited;
        logic [15:0]  field [4];
        logic [3:0]   completed;
        logic [1:0]   slot;
        logic [30:0]  status;
        logic         op;

        waited = 0;
        while (!id_free[id] && waited < WAIT_LIMIT) begin
            tick();
            waited++;
        end
        if (!id_free[id]) begin
            flow_misses++;
            $display("MISMATCH %s identifier %0d never freed", NAME, id);
        end
        id_free[id] = 1'b0;
        chan        = $urandom_range(0, 3);
        completed   = 4'd0;
        for (int index = 0; index < 4; index++) begin
            field[index] = (index < size) ? {9'($urandom), 7'($urandom_range(1, 127))} : 16'd0;
        end

        alloc_valid  = 1'b1;
        alloc_id     = id;
        alloc_size   = 3'(size);
        alloc_chan   = 2'(chan);
        map_wr_valid = 1'b1;
        map_wr_id    = id;
        map_wr_pair  = 1'b0;
        map_wr_data  = {field[1], field[0]};
        tick();
        alloc_valid  = 1'b0;
        map_wr_valid = (size > 2);
        map_wr_pair  = 1'b1;
        map_wr_data  = {field[3], field[2]};
        tick();
        map_wr_valid = 1'b0;
        tick();

        foreach (order[index]) begin
            slot   = order[index];
            op     = ((2'(slot ^ 2'd1) < size) && completed[slot ^ 2'd1]) ? OP_MERGE : OP_WRITE;
            status = {16'($urandom), 8'($urandom), 7'($urandom_range(1, 127))};
            pop_taken                = 1'b0;
            pop_valid[chan]          = 1'b1;
            pop_data[chan*40 +: 40]  = {id, slot, status};
            tick();
            wait_for("a completion to leave its FIFO", pop_taken);
            pop_valid[chan]          = 1'b0;
            pop_data[chan*40 +: 40]  = 40'd0;
            queue_word[id[0]].push_back({op, id, slot, status});
            queue_pushes[id[0]]++;
            completed[slot] = 1'b1;
            tick();
        end
    endtask

    task automatic send_lookup(input logic [6:0] id, input logic [1:0] slot);
        lookup_taken = 1'b0;
        lookup_valid = 1'b1;
        lookup_entry = {id, slot};
        lookup_tag   = {id[0], 1'(HALF)};
        tick();
        wait_for("a lookup to be taken", lookup_taken);
        lookup_valid = 1'b0;
    endtask

    task automatic wait_reads(input int bank);
        int waited;
        waited = 0;
        while ((read_due[bank].size() != 0 || lookup_valid) && waited < WAIT_LIMIT) begin
            tick();
            waited++;
        end
        if (read_due[bank].size() != 0) begin
            read_misses[bank]++;
            $display("MISMATCH %s %0d reads toward bank %0d never answered", NAME, read_due[bank].size(), bank);
            read_due[bank].delete();
        end
    endtask

    task automatic hold_bank(input int bank);
        if (bank == CROSS) begin
            cross_hold = 1'b1;
        end else begin
            peer_hold = 1'b1;
        end
        repeat (2) tick();
    endtask

    // Releases a bank and lets its status queue drain. The bank across
    // shows each word that leaves; the local bank writes within a few
    // cycles once no read is offered.
    task automatic drain_bank(input int bank);
        int waited;
        int words;
        waited = 0;
        if (bank == CROSS) begin
            cross_hold = 1'b0;
            while (queue_word[CROSS].size() != 0 && waited < WAIT_LIMIT) begin
                tick();
                waited++;
            end
            if (queue_word[CROSS].size() != 0) begin
                flow_misses++;
                $display("MISMATCH %s status queue toward bank %0d still holds %0d words", NAME, CROSS,
                         queue_word[CROSS].size());
                queue_word[CROSS].delete();
            end
        end else begin
            peer_hold = 1'b0;
            while ((peer_read_valid || peer_due.size() != 0) && waited < WAIT_LIMIT) begin
                tick();
                waited++;
            end
            words = queue_word[LOCAL].size();
            repeat (3 * words + 16) tick();
            while (queue_word[LOCAL].size() != 0) begin
                apply_word(LOCAL, queue_word[LOCAL].pop_front());
            end
        end
    endtask

    function automatic logic [6:0] bank_id(input int bank);
        return {6'($urandom), 1'(bank)};
    endfunction

    // Single-slot batches toward a free bank until its read pointer
    // stands at the given position
    task automatic set_read_pointer(input int bank, input int base);
        logic [1:0] order [$];
        order.push_back(2'd0);
        while (queue_pushes[bank] % DEPTH != base) begin
            send_batch(bank_id(bank), 1, order);
        end
        drain_bank(bank);
    endtask

    // One state of a status queue: the bank held, the queue filled with
    // the given number of words of three batches' identifiers, every lane
    // of those read, and a lane that nothing queued decides
    task automatic scenario(input int bank, input int base, input int words);
        logic [6:0]  pool [3];
        logic [6:0]  untouched;
        logic [8:0]  reads [$];
        logic [1:0]  order [$];
        int          remaining;
        int          size;
        int          draw;
        logic [6:0]  id;

        set_read_pointer(bank, base);
        pool[0] = bank_id(bank);
        do pool[1] = bank_id(bank); while (pool[1] == pool[0]);
        do pool[2] = bank_id(bank); while (pool[2] == pool[0] || pool[2] == pool[1]);
        do untouched = bank_id(bank); while (untouched == pool[0] || untouched == pool[1] || untouched == pool[2]);

        hold_bank(bank);
        remaining = words;
        while (remaining > 0) begin
            draw = $urandom_range(1, 100);
            size = (draw <= 20) ? 1 : (draw <= 65) ? 2 : (draw <= 80) ? 3 : 4;
            if (size > remaining) size = remaining;
            draw = $urandom_range(1, 10);
            id   = (draw <= 5) ? pool[0] : (draw <= 8) ? pool[1] : pool[2];
            order.delete();
            for (int slot = 0; slot < size; slot++) begin
                order.push_back(2'(slot));
            end
            order.shuffle();
            send_batch(id, size, order);
            remaining -= size;
        end
        repeat (8) tick();
        if (queue_word[bank].size() == words && queue_pushes[bank] % DEPTH == (base + words) % DEPTH) begin
            state_count[bank][base][words - 1]++;
        end

        for (int index = 0; index < 3; index++) begin
            for (int slot = 0; slot < 4; slot++) begin
                reads.push_back({pool[index], 2'(slot)});
            end
        end
        reads.push_back({untouched, 2'($urandom)});
        reads.shuffle();
        foreach (reads[index]) begin
            send_lookup(reads[index][8:2], reads[index][1:0]);
        end
        wait_reads(bank);

        // The same lanes once the queue has drained, from the bank alone
        drain_bank(bank);
        drained_phase = 1'b1;
        foreach (reads[index]) begin
            send_lookup(reads[index][8:2], reads[index][1:0]);
        end
        wait_reads(bank);
        drained_phase = 1'b0;
        scenarios++;
    endtask

    task automatic report(input string check, input int misses, input string detail);
        $display("%s read_forward %s_%s: %s, %0d misses", (misses == 0) ? "PASS" : "FAIL", NAME, check, detail, misses);
    endtask

    task automatic report_coverage(input int bank);
        int    holes;
        int    kinds;
        string line;
        holes = 0;
        for (int base = 0; base < DEPTH; base++) begin
            line = "";
            for (int position = 0; position < DEPTH; position++) begin
                line = {line, $sformatf(" %3d", forward_count[bank][base][position])};
                if (forward_count[bank][base][position] == 0) holes++;
                if (state_count[bank][base][position] == 0) holes++;
            end
            $display("FIGURE read_forward %s bank %0d (%s) read pointer %0d, forwarded reads checked by position 0..5:%s",
                     NAME, bank, (bank == LOCAL) ? "local" : "across", base, line);
        end
        $display("FIGURE read_forward %s bank %0d cases: own-lane write %0d, own-lane merge %0d, other-lane write %0d, none %0d, other-lane merges passed %0d, older deciding words behind %0d",
                 NAME, bank, kind_count[bank][KIND_OWN_WRITE], kind_count[bank][KIND_OWN_MERGE],
                 kind_count[bank][KIND_OTHER_WRITE], kind_count[bank][KIND_NONE], skipped_count[bank],
                 older_count[bank]);
        kinds = 0;
        for (int kind = 0; kind < 4; kind++) begin
            if (kind_count[bank][kind] == 0) kinds++;
        end
        if (skipped_count[bank] == 0) kinds++;
        if (older_count[bank] == 0) kinds++;
        report($sformatf("coverage_bank_%0d", bank), holes + kinds,
               $sformatf("every read pointer 0..5 with 1 to 6 words and a forwarded read from each position 0..5 (%0d holes), every case kind (%0d missing)",
                         holes, kinds));
    endtask

    initial begin
        // Each unit draws its own stream
        process::self().srandom(17 + 1000 * HALF);
        finished        = 1'b0;
        running         = 1'b0;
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
        lookup_valid    = 1'b0;
        lookup_entry    = 9'd0;
        lookup_tag      = 2'd0;
        peer_read_valid = 1'b0;
        peer_read_data  = 40'd0;
        cross_ready     = 1'b1;
        cross_read_ready = 1'b1;
        cross_hold      = 1'b0;
        peer_hold       = 1'b0;
        pop_taken       = 1'b0;
        lookup_taken    = 1'b0;
        peer_taken      = 1'b0;
        drained_phase   = 1'b0;
        for (int id = 0; id < 128; id++) begin
            id_free[id] = 1'b1;
        end
        for (int bank = 0; bank < 2; bank++) begin
            queue_pushes[bank] = 0;
            for (int address = 0; address < 256; address++) begin
                bank_lane[bank][address][0] = 31'd0;
                bank_lane[bank][address][1] = 31'd0;
            end
        end

        // Reset, then the clear sweep of the batch table and the bank
        repeat (4) @(posedge core_clk);
        #(0.1);
        core_rst_sync_n = 1'b1;
        sweep_busy      = 1'b1;
        for (int step = 0; step < SWEEP; step++) begin
            sweep_addr = 8'(step);
            tick();
        end
        sweep_busy = 1'b0;
        sweep_addr = 8'd0;
        repeat (4) tick();
        running = 1'b1;

        // Every read pointer with 1 to 6 words, in each queue
        for (int round = 0; round < ROUNDS; round++) begin
            for (int bank = 0; bank < 2; bank++) begin
                for (int words = 1; words <= DEPTH; words++) begin
                    for (int base = 0; base < DEPTH; base++) begin
                        scenario(bank, base, words);
                    end
                end
            end
        end
        repeat (20) tick();
        running = 1'b0;

        $display("FIGURE read_forward %s scenarios %0d in %0d cycles, words to bank 0 %0d, to bank 1 %0d, words out to bank %0d %0d",
                 NAME, scenarios, int'($time / 1.111), queue_pushes[0], queue_pushes[1], CROSS, cross_pops);
        for (int bank = 0; bank < 2; bank++) begin
            report_coverage(bank);
        end
        report("reads_across", read_misses[CROSS],
               $sformatf("%0d reads toward bank %0d checked at the read channel, %0d forwarded", read_checks[CROSS], CROSS,
                         forward_checks[CROSS]));
        report("reads_local", read_misses[LOCAL],
               $sformatf("%0d answers of bank %0d checked, %0d forwarded", read_checks[LOCAL], LOCAL, forward_checks[LOCAL]));
        report("reads_drained", drained_misses,
               $sformatf("%0d reads with the queue drained, unforwarded toward the bank across, from the bank at the local one",
                         drained_checks));
        report("reads_other_unit", peer_misses,
               $sformatf("%0d answers to the other unit's reads of bank %0d", peer_checks, LOCAL));
        report("reference", model_misses, "the rule of the youngest deciding word agrees with the queue applied to the bank");
        report("flow", flow_misses, "every completion, lookup and read taken, words out in queue order, no hold, no drop");
        finished = 1'b1;
    end

endmodule

module read_forward_tb;

    localparam int TIME_LIMIT = 400000;

    logic core_clk = 1'b0;
    wire  north_finished;
    wire  south_finished;

    // Core clock at the sign-off period
    always #(1.111 / 2.0) core_clk = ~core_clk;

    read_forward_unit #(
        .HALF (0)
    ) north (
        .core_clk (core_clk),
        .finished (north_finished)
    );

    read_forward_unit #(
        .HALF (1)
    ) south (
        .core_clk (core_clk),
        .finished (south_finished)
    );

    initial begin
        wait (north_finished && south_finished);
        #(1.0);
        $finish;
    end

    // Time-out
    initial begin
        #(TIME_LIMIT * 1.111);
        $display("FAIL read_forward time_out: still running after %0d cycles", TIME_LIMIT);
        $finish;
    end

endmodule

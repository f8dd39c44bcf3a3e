// ==========================================================================
// query_start_tb.sv : status queries across batch starts at the command port
// ==========================================================================

`timescale 1ns/1ps

module query_start_tb #(
    parameter int QUEUE_DEPTH = 6
);

    localparam int  OPERATIONS   = 32;
    localparam int  QUERIES      = 80;
    localparam int  WINDOW       = 40;
    localparam int  NEVER_USED   = 127;
    localparam int  ANSWER_WAIT  = 400;
    localparam int  PARENT_WAIT  = 2000;
    localparam real CORE_PERIOD  = 1.111;
    localparam real CORE_HIGH    = 0.555;
    localparam real CORE_LOW     = 0.556;
    localparam real CHAN_HALF    = 1.111;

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

    smolyan_mps #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) dut (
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

    // Each run stretches one low phase of the channel clock while both
    // resets are low, which moves the channel edges against the core edges.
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
    // Run settings and state
    // ======================================================================

    string        run_name;
    int           run_half;
    int           run_offset;
    int           run_slot;
    int           stall_first;
    int           stall_period;
    int           run_index;

    // Operations by index i: channel i mod 4 of the half, die i div 4
    logic [127:0] op_descriptor [OPERATIONS];
    realtime      op_accepted   [OPERATIONS];
    realtime      op_at_port    [OPERATIONS];
    int           op_identifier [OPERATIONS];
    int           identifier_op [128];
    int           start_order   [$];

    // Queries in the order accepted, and the answers in the order left
    int           query_locator  [$];
    realtime      query_accepted [$];
    int           answer_locator  [$];
    realtime      answer_accepted [$];
    realtime      answer_left     [$];
    logic [63:0]  answer_data     [$];

    // Channel controllers
    logic [39:0]  done_queue [8][$];
    bit           offered    [8];
    bit           returning;
    bit           all_ready;
    int           stall_edges;

    // Counts of a run
    int           ops_taken;
    int           queries_taken;
    int           lost_on_op;
    int           lost_on_query;
    int           query_cycles;
    int           subops;
    int           subop_misses;
    int           parents_completed;
    int           parent_misses;
    bit           parent_done [OPERATIONS];
    int           other_words;
    int           unknown_words;
    int           track_most;
    bit           stream_running;
    realtime      stream_start;

    // Verdicts
    int           passed;
    int           failed;

    task automatic check(input string name, input bit condition, input string text);
        if (condition) begin
            passed++;
        end else begin
            failed++;
        end
        $display("%s query_start %s.%s: %s", condition ? "PASS" : "FAIL", run_name, name, text);
    endtask

    // Bits that the block ignores or passes on, fixed by run and index
    function automatic logic [31:0] mixed_word(input int index, input int lane);
        logic [63:0] mixed;
        mixed = 64'h9E37_79B9_7F4A_7C15 * 64'(run_index * 1024 + index * 4 + lane + 1);
        mixed = (mixed ^ (mixed >> 29)) * 64'hBF58_476D_1CE4_E5B9;
        return mixed[63:32] ^ mixed[31:0];
    endfunction

    // ======================================================================
    // Descriptors
    // ======================================================================

    function automatic int op_tag(input int index);
        return (130 + 11 * index) % 512;
    endfunction

    // Read, plane 0, its own parent of one; the serial is context [31:0]
    function automatic logic [127:0] page_op(input int index);
        int channel;
        int die;
        channel = run_half * 4 + index % 4;
        die     = index / 4;
        return {2'b00, 3'd0, 3'(channel), 3'(die), 2'd0, 12'(mixed_word(index, 0)), 10'(mixed_word(index, 1)),
                9'(op_tag(index)), 7'd1, 13'(mixed_word(index, 2)), mixed_word(index, 3), 32'(index)};
    endfunction

    function automatic int query_identifier(input int number);
        int identifier;
        identifier = 2 * number - run_offset;
        return (identifier < 0 || identifier >= OPERATIONS) ? NEVER_USED : identifier;
    endfunction

    function automatic int query_slot(input int number);
        return (run_slot >= 0) ? run_slot : (number % 4);
    endfunction

    // Sub-op status query (interface 3.4); ignored bits are filled
    function automatic logic [127:0] status_query(input int number);
        int locator;
        locator = run_half * 512 + query_identifier(number) * 4 + query_slot(number);
        return {2'b10, 1'b0, 10'(locator), 19'(mixed_word(64 + number, 0)), mixed_word(64 + number, 1),
                mixed_word(64 + number, 2), mixed_word(64 + number, 3)};
    endfunction

    // Answer from a locator's contents {tag, count, status, ECC, retry}
    function automatic logic [63:0] answer_word(input int locator, input logic [46:0] contents);
        return {2'b01, 1'b0, contents, 10'(locator), 4'd0};
    endfunction

    // ======================================================================
    // Channel controllers
    // ======================================================================

    // Each takes a sub-op whenever its ready is high and keeps the
    // completion until the case is over. In a stalled run ready is high
    // at one channel edge in every stall_period, from stall_first on.
    function automatic bit ready_at(input int edges);
        if (all_ready || stall_period == 0) begin
            return 1'b1;
        end
        return (edges >= stall_first) && ((edges - stall_first) % stall_period == 0);
    endfunction

    task automatic take_subop(input int channel, input logic [127:0] subop);
        int           index;
        int           identifier;
        logic [127:0] op;
        logic [15:0]  status;

        subops++;
        index      = int'(subop[31:0]);
        identifier = int'(subop[92:86]);
        status     = {8'(index % 5), 8'(mixed_word(index, 4))};
        done_queue[channel].push_back({subop[92:86], subop[85:84], status, 8'(index), 7'(index % 3)});

        if (index < 0 || index >= OPERATIONS || op_identifier[index] >= 0 || identifier_op[identifier] >= 0) begin
            subop_misses++;
            $display("MISMATCH %s channel %0d sub-op %h of no operation sent, twice, or on a taken identifier",
                     run_name, channel, subop);
            return;
        end
        op = op_descriptor[index];

        // A batch of one in slot 0 (interface 4.1)
        if (subop[127:93] != op[127:93] || subop[76:0] != op[76:0] || subop[85:77] != 9'd0 ||
            int'(op[122:120]) != channel) begin
            subop_misses++;
            $display("MISMATCH %s channel %0d sub-op %h for operation %h", run_name, channel, subop, op);
        end
        op_identifier[index]      = identifier;
        op_at_port[index]         = $realtime;
        identifier_op[identifier] = index;
        start_order.push_back(index);
    endtask

    always @(posedge chan_clk) begin
        for (int channel = 0; channel < 8; channel++) begin
            if (chan_rst_n && done_valid[channel] && done_ready[channel]) begin
                void'(done_queue[channel].pop_front());
                offered[channel] = 1'b0;
            end
            if (chan_rst_n && sub_valid[channel] && sub_ready[channel]) begin
                take_subop(channel, sub_data[channel]);
            end
        end
        if (stream_running) begin
            stall_edges++;
        end
        #(0.1);
        for (int channel = 0; channel < 8; channel++) begin
            if (!chan_rst_n) begin
                done_queue[channel].delete();
                offered[channel] = 1'b0;
            end else if (!offered[channel] && done_queue[channel].size() != 0 && returning) begin
                offered[channel] = 1'b1;
            end
            done_valid[channel] = offered[channel];
            done_data[channel]  = offered[channel] ? done_queue[channel][0] : 40'd0;
            sub_ready[channel]  = ready_at(stall_edges);
        end
    end

    // ======================================================================
    // Completion port
    // ======================================================================

    task automatic parent_word(input logic [63:0] word);
        int          index;
        logic [63:0] expected;
        index = -1;
        if ($isunknown(word)) begin
            unknown_words++;
            return;
        end
        for (int op = 0; op < OPERATIONS; op++) begin
            if (op_tag(op) == int'(word[61:53])) begin
                index = op;
            end
        end
        if (index < 0 || parent_done[index] || op_identifier[index] < 0) begin
            parent_misses++;
            $display("MISMATCH %s parent completion %h of no parent outstanding", run_name, word);
            return;
        end
        expected = {2'b00, 9'(op_tag(index)), 7'd1, 8'(index % 5), 10'(run_half * 512 + op_identifier[index] * 4),
                    28'd0};
        if (word !== expected) begin
            parent_misses++;
            $display("MISMATCH %s parent completion %h, expected %h", run_name, word, expected);
        end
        parent_done[index] = 1'b1;
        parents_completed++;
    endtask

    task automatic answer(input logic [63:0] word);
        if (query_locator.size() == 0) begin
            other_words++;
            $display("MISMATCH %s answer %h with no query waiting", run_name, word);
            return;
        end
        answer_locator.push_back(query_locator.pop_front());
        answer_accepted.push_back(query_accepted.pop_front());
        answer_left.push_back($realtime);
        answer_data.push_back(word);
    endtask

    // An answer with unknown bits is judged with the answers; any other
    // unknown valid or data bit counts against the parents check.
    always @(posedge core_clk) begin
        if (core_rst_n && cpl_valid !== 1'b0) begin
            if ($isunknown(cpl_data)) begin
                $display("MISMATCH %s unknown bits at the completion port: valid %b data %h", run_name, cpl_valid,
                         cpl_data);
            end
            if (cpl_valid !== 1'b1 || $isunknown(cpl_data[63:62])) begin
                unknown_words++;
            end else begin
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
    end

    // Query tracker occupancy, a probe for the FIGURE line alone
    always @(posedge core_clk) begin
        if (stream_running && dut.u_cpl_egress.track_count > track_most) begin
            track_most = dut.u_cpl_egress.track_count;
        end
    end

    // ======================================================================
    // Host
    // ======================================================================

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

    // One descriptor offered in every core cycle: the page operations,
    // then the queries
    task automatic stream();
        int  offer;
        int  first_query_cycle;
        int  cycle;
        bit  taken;
        offer = 0;
        cycle = 0;
        @(posedge core_clk);
        stream_start = $realtime;
        #(0.1);
        stream_running = 1'b1;
        cmd_valid      = 1'b1;
        cmd_data       = page_op(0);
        forever begin
            @(posedge core_clk);
            taken = cmd_ready;
            if (taken) begin
                if (offer < OPERATIONS) begin
                    op_accepted[offer] = $realtime;
                    ops_taken++;
                end else begin
                    query_locator.push_back(int'(cmd_data[124:115]));
                    query_accepted.push_back($realtime);
                    queries_taken++;
                end
                offer++;
                if (offer == OPERATIONS) begin
                    first_query_cycle = cycle + 1;
                end
            end else if (offer < OPERATIONS) begin
                lost_on_op++;
            end else begin
                lost_on_query++;
            end
            cycle++;
            #(0.1);
            if (offer == OPERATIONS + QUERIES) begin
                cmd_valid    = 1'b0;
                query_cycles = cycle - first_query_cycle;
                break;
            end
            if (taken) begin
                cmd_data = (offer < OPERATIONS) ? page_op(offer) : status_query(offer - OPERATIONS);
            end
        end
    endtask

    // ======================================================================
    // Runs
    // ======================================================================

    task automatic clear_state();
        for (int index = 0; index < OPERATIONS; index++) begin
            op_descriptor[index] = page_op(index);
            op_accepted[index]   = -1.0;
            op_at_port[index]    = -1.0;
            op_identifier[index] = -1;
            parent_done[index]   = 1'b0;
        end
        for (int identifier = 0; identifier < 128; identifier++) begin
            identifier_op[identifier] = -1;
        end
        start_order.delete();
        query_locator.delete();
        query_accepted.delete();
        answer_locator.delete();
        answer_accepted.delete();
        answer_left.delete();
        answer_data.delete();
        returning         = 1'b0;
        all_ready         = 1'b0;
        stall_edges       = 0;
        stream_running    = 1'b0;
        ops_taken         = 0;
        queries_taken     = 0;
        lost_on_op        = 0;
        lost_on_query     = 0;
        query_cycles      = 0;
        subops            = 0;
        subop_misses      = 0;
        parents_completed = 0;
        parent_misses     = 0;
        other_words       = 0;
        unknown_words     = 0;
        track_most        = 0;
    endtask

    // Power-on: both resets together, the channel clock moved while they
    // are low, then the clear sweep
    task automatic power_on(input real shift);
        cmd_valid = 1'b0;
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

    // The answers judged against the map from before and after the start
    // of the batch at the queried identifier (interface 5.2, 6.6). Before
    // its start every field reads 0. After it, slot 0 holds the tag and a
    // count of 1 and slots 1 to 3 read 0; the status reads 0 in every slot
    // while no completion returns. An answer that left before the
    // operation's window could end must be the former, and one whose
    // query was accepted once the batch's sub-op had been taken at its
    // port the latter.
    task automatic judge_answers(output int misses, output int early, output int late, output int met_before,
                                 output int met_after, output int never, output int unknown);
        int          locator;
        int          identifier;
        int          index;
        logic [63:0] map_before;
        logic [63:0] map_after;
        bit          before_only;
        bit          after_only;

        misses     = 0;
        early      = 0;
        late       = 0;
        met_before = 0;
        met_after  = 0;
        never      = 0;
        unknown    = 0;
        for (int number = 0; number < answer_data.size(); number++) begin
            locator    = answer_locator[number];
            identifier = (locator / 4) % 128;
            index      = identifier_op[identifier];
            map_before = answer_word(locator, 47'd0);
            map_after  = map_before;
            if (index >= 0 && locator % 4 == 0) begin
                map_after = answer_word(locator, {9'(op_tag(index)), 7'd1, 31'd0});
            end
            before_only = 1'b0;
            after_only  = 1'b0;
            if (identifier == NEVER_USED || index < 0) begin
                never++;
                before_only = 1'b1;
            end else if (answer_left[number] <= op_accepted[index] + WINDOW * CORE_PERIOD) begin
                early++;
                before_only = 1'b1;
            end else if (answer_accepted[number] >= op_at_port[index]) begin
                late++;
                after_only = 1'b1;
            end
            if ($isunknown(answer_data[number])) begin
                unknown++;
            end
            if (int'(answer_data[number][13:4]) !== locator || (after_only && answer_data[number] !== map_after) ||
                (before_only && answer_data[number] !== map_before) ||
                (answer_data[number] !== map_before && answer_data[number] !== map_after)) begin
                misses++;
                $display("MISMATCH %s answer %0d %h for locator %03h, expected %s", run_name, number,
                         answer_data[number], locator,
                         before_only ? $sformatf("%h", map_before) :
                         after_only ? $sformatf("%h", map_after) :
                         $sformatf("%h or %h", map_before, map_after));
            end else if (!before_only && !after_only && locator % 4 == 0) begin
                if (answer_data[number] === map_before) begin
                    met_before++;
                end else begin
                    met_after++;
                end
            end
        end
    endtask

    // Lowest free identifier (specification 5.2 item 9): nothing returns
    // during the case, so the batches take identifiers 0 to 31 in the
    // order they start. With ready always high they start in the order
    // they closed, which is the order of their operations; in a stalled
    // run the batches of each channel still start in that order.
    function automatic bit identifiers_as_given(output string text);
        bit taken [OPERATIONS];
        int last  [8];
        bit good;
        good = 1'b1;
        for (int identifier = 0; identifier < OPERATIONS; identifier++) begin
            taken[identifier] = 1'b0;
        end
        for (int channel = 0; channel < 8; channel++) begin
            last[channel] = -1;
        end
        for (int index = 0; index < OPERATIONS; index++) begin
            if (op_identifier[index] < 0 || op_identifier[index] >= OPERATIONS || taken[op_identifier[index]]) begin
                good = 1'b0;
            end else begin
                taken[op_identifier[index]] = 1'b1;
                if (stall_period == 0 && op_identifier[index] != index) begin
                    good = 1'b0;
                end
                if (op_identifier[index] < last[index % 4]) begin
                    good = 1'b0;
                end
                last[index % 4] = op_identifier[index];
            end
        end
        text = "";
        for (int index = 0; index < OPERATIONS; index++) begin
            text = {text, $sformatf(" %0d", op_identifier[index])};
        end
        return good;
    endfunction

    task automatic run(input string name, input int half, input int offset, input int slot, input int first,
                       input int period);
        int    waited;
        int    misses;
        int    early;
        int    late;
        int    met_before;
        int    met_after;
        int    never;
        int    unknown;
        string identifiers;
        bit    identifiers_good;
        int    first_port;
        int    last_port;
        int    port_cycle;

        run_name     = name;
        run_half     = half;
        run_offset   = offset;
        run_slot     = slot;
        stall_first  = first;
        stall_period = period;
        run_index++;
        power_on(real'((run_index * 389) % 1111) / 1000.0);

        // Plane count 4 on the dies used, a window of 40 for reads
        for (int die = 0; die < 32; die++) begin
            send({2'b01, 3'd1, 6'(half * 32 + die), 101'd0, 16'd4});
        end
        send({2'b01, 3'd0, 6'd0, 101'd0, 16'(WINDOW)});
        repeat (20) @(posedge core_clk);

        $display("RUN %s: queue depth %0d, %s half, query j names identifier 2j - %0d, slot %s, %s", name,
                 QUEUE_DEPTH, half ? "south" : "north", offset, (slot < 0) ? "j mod 4" : $sformatf("%0d", slot),
                 (period == 0) ? "sub_ready high" :
                 $sformatf("sub_ready high at one channel edge in %0d from edge %0d", period, first));
        stream();

        // Every answer, then every sub-op taken, then the completions
        waited = 0;
        while (query_locator.size() != 0 && waited < ANSWER_WAIT) begin
            @(posedge core_clk);
            waited++;
        end
        stream_running = 1'b0;
        all_ready      = 1'b1;
        repeat (40) @(posedge core_clk);
        returning = 1'b1;
        waited    = 0;
        while (parents_completed < OPERATIONS && waited < PARENT_WAIT) begin
            @(posedge core_clk);
            waited++;
        end
        repeat (20) @(posedge core_clk);

        judge_answers(misses, early, late, met_before, met_after, never, unknown);
        first_port = -1;
        last_port  = -1;
        for (int index = 0; index < OPERATIONS; index++) begin
            port_cycle = (op_at_port[index] < 0.0) ? -1 : int'((op_at_port[index] - stream_start) / CORE_PERIOD + 0.5);
            if (port_cycle >= 0 && (first_port < 0 || port_cycle < first_port)) begin
                first_port = port_cycle;
            end
            if (port_cycle > last_port) begin
                last_port = port_cycle;
            end
        end
        identifiers_good = identifiers_as_given(identifiers);

        $display("FIGURE query_start.%s lost %0d on_operation %0d on_query %0d query_cycles %0d tracker_most %0d",
                 name, lost_on_op + lost_on_query, lost_on_op, lost_on_query, query_cycles, track_most);
        $display("FIGURE query_start.%s sub-ops at the ports from core cycle %0d to %0d of the stream", name,
                 first_port, last_port);
        $display("FIGURE query_start.%s answers early %0d late %0d met_before %0d met_after %0d never_used %0d unknown %0d",
                 name, early, late, met_before, met_after, never, unknown);
        check("rate", ops_taken == OPERATIONS && queries_taken == QUERIES && lost_on_op == 0 && lost_on_query == 0,
              $sformatf("%0d of %0d page operations and %0d of %0d queries taken, the queries in %0d core cycles; %0d cycles lost on operations, %0d on queries; query tracker at most %0d entries",
                        ops_taken, OPERATIONS, queries_taken, QUERIES, query_cycles, lost_on_op, lost_on_query,
                        track_most));
        check("identifiers", identifiers_good && subops == OPERATIONS && subop_misses == 0,
              $sformatf("%0d sub-ops, %0d not as sent; identifiers of operations 0 to 31:%s", subops, subop_misses,
                        identifiers));
        check("answers", answer_data.size() == QUERIES && query_locator.size() == 0 && misses == 0 && unknown == 0,
              $sformatf("%0d answers of %0d queries, %0d not in order or not as the map before or after the start; %0d with unknown bits; %0d before the window ended, %0d after the sub-op reached its port, slot 0 at the start %0d before and %0d after, %0d of an identifier no batch took",
                        answer_data.size(), QUERIES, misses, unknown, early, late, met_before, met_after, never));
        check("parents", parents_completed == OPERATIONS && parent_misses == 0 && other_words == 0 &&
                         unknown_words == 0,
              $sformatf("%0d of %0d parents completed once as expected, %0d not as expected; %0d other words, %0d with unknown bits",
                        parents_completed, OPERATIONS, parent_misses, other_words, unknown_words));
    endtask

    initial begin
        core_rst_n = 1'b0;
        chan_rst_n = 1'b0;
        cmd_valid  = 1'b0;
        cmd_data   = '0;
        sub_ready  = 8'hFF;
        done_valid = 8'd0;
        passed     = 0;
        failed     = 0;
        run_index  = 0;
        for (int channel = 0; channel < 8; channel++) begin
            done_data[channel] = 40'd0;
        end

        // Slots j mod 4, each half, every offset
        for (int offset = 22; offset <= 49; offset++) begin
            run($sformatf("north_k%0d", offset), 0, offset, -1, 0, 0);
        end
        for (int offset = 22; offset <= 49; offset++) begin
            run($sformatf("south_k%0d", offset), 1, offset, -1, 0, 0);
        end

        // Slot 0, whose answer tells the two maps apart, and slot 1, the
        // other lane of the written pair
        for (int offset = 22; offset <= 49; offset++) begin
            run($sformatf("north_slot0_k%0d", offset), 0, offset, 0, 0, 0);
        end
        for (int offset = 22; offset <= 49; offset += 3) begin
            run($sformatf("south_slot0_k%0d", offset), 1, offset, 0, 0, 0);
            run($sformatf("north_slot1_k%0d", offset), 0, offset, 1, 0, 0);
        end

        // Batches that start as queue room returns
        if (QUEUE_DEPTH == 2) begin
            for (int offset = 22; offset <= 49; offset++) begin
                run($sformatf("north_stall_k%0d", offset), 0, offset, 0, 30, 3);
            end
            for (int offset = 22; offset <= 49; offset += 3) begin
                run($sformatf("south_stall_k%0d", offset), 1, offset, -1, 40, 2);
            end
        end

        run_name = "all";
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Time-out
    initial begin
        #(5000000);
        $display("FAIL query_start: time-out");
        $finish;
    end

endmodule

// Queues two deep
module query_start_depth_2_tb;

    query_start_tb #(
        .QUEUE_DEPTH (2)
    ) bench ();

endmodule

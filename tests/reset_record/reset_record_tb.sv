// ==========================================================================
// reset_record_tb.sv : half-accepted batch across each reset alone
// ==========================================================================

`timescale 1ns/1ps

module reset_record_tb;

    localparam int QUEUE_DEPTH = 6;

    // Channels and parents
    localparam int CHANNEL      = 2;
    localparam int FILL_CHANNEL = 3;
    localparam int TAG_HALF     = 10;
    localparam int TAG_FILL     = 100;
    localparam int TAG_SINGLE   = 20;
    localparam int TAG_IDLE     = 21;
    localparam int TAG_LATE     = 120;
    localparam int CREDITS      = 16;
    localparam int UNLIMITED    = -1;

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

    // Clocks at the sign-off periods, the channel clock 0.4% slow so that
    // its phase against the core clock moves during the run
    always #(1.111 / 2.0) core_clk = ~core_clk;

    initial begin
        #(0.37);
        forever #(2.230 / 2.0) chan_clk = ~chan_clk;
    end

    int core_cycle;

    always @(posedge core_clk) begin
        core_cycle++;
    end

    // ======================================================================
    // Channel controllers
    // ======================================================================

    // Each takes as many sub-ops as accept_left allows and returns as many
    // completions as release_left allows, one per sub-op in the order
    // taken, cancelled ones included. A channel reset clears it, a core
    // reset does not (interface specification, sections 4.2 and 6.8).
    logic [127:0] taken      [8][$];
    int           taken_time [8][$];
    logic [39:0]  held       [8][$];
    int           accept_left  [8];
    int           release_left [8];
    int           returned     [8];

    always @(posedge chan_clk) begin
        for (int channel = 0; channel < 8; channel++) begin
            if (!chan_rst_n) begin
                held[channel].delete();
            end else begin
                if (done_valid[channel] && done_ready[channel]) begin
                    void'(held[channel].pop_front());
                    returned[channel]++;
                    if (release_left[channel] > 0) begin
                        release_left[channel]--;
                    end
                end
                if (sub_valid[channel] && sub_ready[channel]) begin
                    $display("NOTE  %0.3f ns channel %0d took batch %0d slot %0d size %0d%s, parent %0d", $realtime, channel,
                             sub_data[channel][92:86], sub_data[channel][85:84], sub_data[channel][83:82] + 1,
                             sub_data[channel][81] ? " cancelled" : "", sub_data[channel][8:0]);
                    taken[channel].push_back(sub_data[channel]);
                    taken_time[channel].push_back(core_cycle);
                    held[channel].push_back({sub_data[channel][92:86], sub_data[channel][85:84], 16'd0, 8'd0, 7'd0});
                    if (accept_left[channel] > 0) begin
                        accept_left[channel]--;
                    end
                end
            end
        end
        #(0.1);
        for (int channel = 0; channel < 8; channel++) begin
            sub_ready[channel]  = chan_rst_n && (accept_left[channel] != 0);
            done_valid[channel] = chan_rst_n && (held[channel].size() != 0) && (release_left[channel] != 0);
            done_data[channel]  = done_valid[channel] ? held[channel][0] : 40'd0;
        end
    end

    // ======================================================================
    // Completion port
    // ======================================================================

    int          parent_count [int];
    logic [7:0]  parent_worst [int];
    int          parent_time  [int];
    logic [15:0] counter_answer;
    int          answers;
    int          error_words;

    always @(posedge core_clk) begin
        if (core_rst_n && cpl_valid) begin
            if (cpl_data[63:62] == 2'b00) begin
                int tag;
                tag = cpl_data[61:53];
                parent_count[tag] = parent_count.exists(tag) ? parent_count[tag] + 1 : 1;
                parent_worst[tag] = cpl_data[45:38];
                parent_time[tag]  = core_cycle;
                $display("NOTE  %0.3f ns parent %0d completed, count %0d, worst severity %02h", $realtime, tag,
                         cpl_data[52:46], cpl_data[45:38]);
            end else if (cpl_data[63:62] == 2'b01 && cpl_data[61]) begin
                answers++;
                counter_answer = cpl_data[15:0];
            end else begin
                error_words++;
            end
        end
    end

    // ======================================================================
    // Ports closed in reset and the first command after it
    // ======================================================================

    // A port is judged from the second edge of its clock with the reset
    // low, since the reset pins are asynchronous (section 6.10).
    int closed_faults;
    bit core_low_before;
    bit chan_low_before;
    bit wait_first;
    int first_ready_cycle;
    bit first_taken;

    always @(posedge core_clk) begin
        if (!core_rst_n && core_low_before && (cmd_ready || cpl_valid)) begin
            closed_faults++;
            $display("MISMATCH %0.3f ns: cmd_ready %b cpl_valid %b during a core reset", $realtime, cmd_ready, cpl_valid);
        end
        core_low_before = !core_rst_n;
        if (!core_rst_n) begin
            wait_first = 1'b1;
        end else if (wait_first && cmd_ready) begin
            wait_first        = 1'b0;
            first_ready_cycle = core_cycle;
            first_taken       = cmd_valid;
        end
    end

    always @(posedge chan_clk) begin
        if (chan_low_before && (!core_rst_n || !chan_rst_n) && ((sub_valid != 8'd0) || (done_ready != 8'd0))) begin
            closed_faults++;
            $display("MISMATCH %0.3f ns: sub_valid %b done_ready %b during a reset", $realtime, sub_valid, done_ready);
        end
        chan_low_before = !core_rst_n || !chan_rst_n;
    end

    // ======================================================================
    // Commands
    // ======================================================================

    // Edges that the last command waited, 1 when taken at once
    int send_edges;

    task automatic send(input logic [127:0] descriptor);
        @(posedge core_clk);
        #(0.1);
        cmd_valid  = 1'b1;
        cmd_data   = descriptor;
        send_edges = 0;
        do begin
            @(posedge core_clk);
            send_edges++;
        end while (!cmd_ready);
        #(0.1);
        cmd_valid = 1'b0;
    endtask

    // Page operation; the host context carries a mark and the tag
    function automatic logic [127:0] page_op(input logic [2:0] opcode, input logic [2:0] channel, input logic [2:0] die,
                                             input logic [1:0] plane, input logic [8:0] tag, input logic [6:0] count,
                                             input logic [7:0] mark);
        return {2'b00, opcode, channel, die, plane, 12'd40, 10'd9, tag, count, 60'd0, mark, tag};
    endfunction

    // Four reads of one page on the four planes of a die: one parent of
    // four operations, a batch of four closed by count
    task automatic send_batch(input int channel, input int die, input int tag, input int mark);
        for (int plane = 0; plane < 4; plane++) begin
            send(page_op(3'd0, 3'(channel), 3'(die), 2'(plane), 9'(tag), 7'd4, 8'(mark)));
        end
    endtask

    // Opcode 5 is always a batch of one
    task automatic send_single(input int channel, input int die, input int tag, input int mark);
        send(page_op(3'd5, 3'(channel), 3'(die), 2'd0, 9'(tag), 7'd1, 8'(mark)));
    endtask

    task automatic query_counter(input logic [2:0] select);
        answers = 0;
        send({2'b10, 1'b1, select, 122'd0});
        repeat (20) @(posedge core_clk);
    endtask

    // ======================================================================
    // Checks
    // ======================================================================

    int passed;
    int failed;

    task automatic check(input string name, input bit condition, input string text);
        $display("%s reset_record %s: %s", condition ? "PASS" : "FAIL", name, text);
        if (condition) begin
            passed++;
        end else begin
            failed++;
        end
    endtask

    // A sub-op as the interface specification, section 4.1, gives it
    function automatic bit is_sub_op(input logic [127:0] word, input int channel, input int die, input int tag,
                                     input int slot, input int size, input int mark);
        return word[127:126] == 2'b00 && word[122:120] == 3'(channel) && word[119:117] == 3'(die) &&
               word[85:84] == 2'(slot) && word[83:82] == 2'(size - 1) && word[81:77] == 5'd0 &&
               word[76:0] == {60'd0, 8'(mark), 9'(tag)};
    endfunction

    // A cancelled descriptor: batch identifier, slot and size, all else 0
    function automatic bit is_cancel(input logic [127:0] word, input logic [6:0] batch, input int slot, input int size);
        return word == {35'd0, batch, 2'(slot), 2'(size - 1), 1'b1, 81'd0};
    endfunction

    function automatic int cancelled_count(input int channel, input int from);
        int count;
        count = 0;
        for (int index = from; index < taken[channel].size(); index++) begin
            count += taken[channel][index][81];
        end
        return count;
    endfunction

    function automatic int cancelled_all(input int from [8]);
        int count;
        count = 0;
        for (int channel = 0; channel < 8; channel++) begin
            count += cancelled_count(channel, from[channel]);
        end
        return count;
    endfunction

    task automatic wait_taken(input int channel, input int count, input int cycles);
        for (int cycle = 0; cycle < cycles && taken[channel].size() < count; cycle++) begin
            @(posedge core_clk);
        end
    endtask

    task automatic wait_parent(input int tag, input int cycles);
        for (int cycle = 0; cycle < cycles && !parent_count.exists(tag); cycle++) begin
            @(posedge core_clk);
        end
    endtask

    function automatic bit completed_once(input int tag, input logic [7:0] worst);
        return parent_count.exists(tag) && parent_count[tag] == 1 && parent_worst[tag] == worst;
    endfunction

    function automatic string parent_text(input int tag);
        if (!parent_count.exists(tag)) begin
            return $sformatf("parent %0d not completed", tag);
        end
        return $sformatf("parent %0d completed %0d times, worst severity %02h", tag, parent_count[tag], parent_worst[tag]);
    endfunction

    // Marks of the host context, one for each step
    localparam int MARK_SETUP_A = 1;
    localparam int MARK_CHAN_A  = 2;
    localparam int MARK_CORE_A  = 3;
    localparam int MARK_SETUP_B = 4;
    localparam int MARK_CORE_B  = 5;
    localparam int MARK_IDLE    = 6;

    // ======================================================================
    // Half-accepted batch
    // ======================================================================

    // FILL singles held at the fill channel take the lowest identifiers,
    // so that the batch of the test channel takes a nonzero one. The
    // controller of the test channel then takes slots 0 and 1 and no more.
    logic [6:0] half_batch;

    task automatic half_accept(input string name, input int fill, input int mark);
        int first;
        int fill_first;
        bit shaped;
        first                      = taken[CHANNEL].size();
        fill_first                 = taken[FILL_CHANNEL].size();
        accept_left[FILL_CHANNEL]  = UNLIMITED;
        release_left[FILL_CHANNEL] = 0;
        accept_left[CHANNEL]       = 2;
        release_left[CHANNEL]      = 0;
        parent_count.delete();
        for (int index = 0; index < fill; index++) begin
            send_single(FILL_CHANNEL, 0, TAG_FILL + index, mark);
        end
        wait_taken(FILL_CHANNEL, fill_first + fill, 200);
        send_batch(CHANNEL, 1, TAG_HALF, mark);
        wait_taken(CHANNEL, first + 2, 200);
        repeat (40) @(posedge core_clk);
        shaped = taken[CHANNEL].size() == first + 2 && taken[FILL_CHANNEL].size() == fill_first + fill;
        if (shaped) begin
            half_batch = taken[CHANNEL][first][92:86];
            shaped     = is_sub_op(taken[CHANNEL][first], CHANNEL, 1, TAG_HALF, 0, 4, mark) &&
                         is_sub_op(taken[CHANNEL][first + 1], CHANNEL, 1, TAG_HALF, 1, 4, mark) &&
                         taken[CHANNEL][first + 1][92:86] == half_batch && half_batch != 7'd0 &&
                         sub_valid[CHANNEL] && sub_data[CHANNEL][85:84] == 2'd2;
        end
        check({name, "_case_reached"}, shaped,
              $sformatf("channel %0d took slots 0 and 1 of four-slot batch %0d, slot 2 waits at the port; %0d singles held at channel %0d",
                        CHANNEL, half_batch, taken[FILL_CHANNEL].size() - fill_first, FILL_CHANNEL));
    endtask

    // ======================================================================
    // Credits after a reset
    // ======================================================================

    // Four batches of four take the 16 credits of the reset value of the
    // credit limit while the controller holds every completion, and a
    // single waits until a credit returns (sections 3.3 and 6.4).
    task automatic credit_check(input string name, input int mark);
        int  first;
        bit  written;
        int  sent_before;
        first                 = taken[CHANNEL].size();
        accept_left[CHANNEL]  = UNLIMITED;
        release_left[CHANNEL] = 0;
        for (int batch = 0; batch < 4; batch++) begin
            send_batch(CHANNEL, 1 + batch, TAG_HALF + 1 + batch, mark);
        end
        send_single(CHANNEL, 5, TAG_SINGLE, mark);
        wait_taken(CHANNEL, first + CREDITS, 400);
        repeat (100) @(posedge core_clk);
        sent_before = taken[CHANNEL].size() - first;
        written     = sent_before == CREDITS;
        for (int index = 0; written && index < CREDITS; index++) begin
            written = is_sub_op(taken[CHANNEL][first + index], CHANNEL, 1 + index / 4, TAG_HALF + 1 + index / 4,
                                index % 4, 4, mark) &&
                      taken[CHANNEL][first + index][92:86] == taken[CHANNEL][first + index - index % 4][92:86];
        end
        check({name, "_credits"}, written,
              $sformatf("channel %0d sent %0d sub-ops with no completion returned, %0d expected as written, single held",
                        CHANNEL, sent_before, CREDITS));

        release_left[CHANNEL] = UNLIMITED;
        for (int batch = 0; batch < 4; batch++) begin
            wait_parent(TAG_HALF + 1 + batch, 400);
        end
        wait_parent(TAG_SINGLE, 400);
        written = taken[CHANNEL].size() == first + CREDITS + 1 &&
                  is_sub_op(taken[CHANNEL][first + CREDITS], CHANNEL, 5, TAG_SINGLE, 0, 1, mark) &&
                  completed_once(TAG_SINGLE, 8'h00);
        for (int batch = 0; batch < 4; batch++) begin
            written &= completed_once(TAG_HALF + 1 + batch, 8'h00);
        end
        check({name, "_credits_return"}, written,
              $sformatf("the single went after the credits returned; %s; %s", parent_text(TAG_HALF + 4), parent_text(TAG_SINGLE)));
    endtask

    // ======================================================================
    // Sequence
    // ======================================================================

    int from [8];

    task automatic mark_from;
        for (int channel = 0; channel < 8; channel++) begin
            from[channel] = taken[channel].size();
        end
    endtask

    task automatic core_reset_with(input logic [127:0] first_command, input int cycles);
        @(posedge core_clk);
        #(0.2);
        core_rst_n = 1'b0;
        fork
            begin
                repeat (cycles) @(posedge core_clk);
                #(0.5);
                core_rst_n = 1'b1;
            end
            begin
                send(first_command);
            end
        join
    endtask

    initial begin
        int fill_first;
        int start;
        int released;
        int after_three;
        bit right;

        core_rst_n = 1'b0;
        chan_rst_n = 1'b0;
        cmd_valid  = 1'b0;
        cmd_data   = '0;
        sub_ready  = 8'd0;
        done_valid = 8'd0;
        for (int channel = 0; channel < 8; channel++) begin
            done_data[channel]    = 40'd0;
            accept_left[channel]  = UNLIMITED;
            release_left[channel] = UNLIMITED;
        end

        // Power-on reset and the clear sweep
        repeat (16) @(posedge core_clk);
        #(0.3);
        core_rst_n = 1'b1;
        chan_rst_n = 1'b1;
        wait (cmd_ready);
        repeat (4) @(posedge core_clk);

        // ==================================================================
        // Case A: channel reset alone, then core reset alone
        // ==================================================================

        half_accept("a", 5, MARK_SETUP_A);
        mark_from();

        // Channel reset alone in mid-traffic, and a single for the fill
        // channel in the first core cycle after it (section 6.9)
        @(posedge chan_clk);
        #(0.2);
        chan_rst_n = 1'b0;
        repeat (6) @(posedge chan_clk);
        #(0.5);
        chan_rst_n = 1'b1;
        accept_left[FILL_CHANNEL] = UNLIMITED;
        fill_first = taken[FILL_CHANNEL].size();
        send_single(FILL_CHANNEL, 1, TAG_LATE, MARK_CHAN_A);
        first_taken = send_edges == 1;
        wait_parent(TAG_HALF, 600);
        for (int index = 0; index < 5; index++) begin
            wait_parent(TAG_FILL + index, 200);
        end
        wait_taken(FILL_CHANNEL, fill_first + 1, 600);
        repeat (40) @(posedge core_clk);

        right = completed_once(TAG_HALF, 8'hFF);
        for (int index = 0; index < 5; index++) begin
            right &= completed_once(TAG_FILL + index, 8'hFF);
        end
        check("a_channel_reset_aborts", right,
              $sformatf("%s; parents %0d to %0d at channel %0d aborted", parent_text(TAG_HALF), TAG_FILL, TAG_FILL + 4, FILL_CHANNEL));
        check("a_no_cancel_after_channel_reset", cancelled_all(from) == 0 && taken[CHANNEL].size() == from[CHANNEL],
              $sformatf("%0d cancelled descriptors sent, %0d sub-ops sent at channel %0d after the channel reset, none expected",
                        cancelled_all(from), taken[CHANNEL].size() - from[CHANNEL], CHANNEL));
        check("a_first_after_channel_reset", first_taken && taken[FILL_CHANNEL].size() == fill_first + 1 &&
                                             is_sub_op(taken[FILL_CHANNEL][fill_first], FILL_CHANNEL, 1, TAG_LATE, 0, 1, MARK_CHAN_A),
              $sformatf("single sent in the first core cycle after the channel reset, taken at edge %0d, reached channel %0d as written",
                        send_edges, FILL_CHANNEL));

        // Core reset alone, with the fill channel's single held at its
        // controller and a batch open for channel 5, and the first
        // command of a batch for the test channel waiting at the command
        // port when it opens (sections 6.8 and 6.10)
        send(page_op(3'd0, 3'd5, 3'd2, 2'd0, 9'd60, 7'd2, 8'(MARK_CORE_A)));
        mark_from();
        accept_left[CHANNEL]  = UNLIMITED;
        release_left[CHANNEL] = 0;
        parent_count.delete();
        fill_first = taken[FILL_CHANNEL].size();
        core_reset_with(page_op(3'd0, 3'(CHANNEL), 3'd1, 2'd0, 9'(TAG_HALF + 1), 7'd4, 8'(MARK_CORE_A)), 8);
        check("a_first_after_core_reset", first_taken && first_ready_cycle > 0,
              $sformatf("command waiting at the port taken in the first cycle of cmd_ready after the core reset, cycle %0d",
                        first_ready_cycle));
        for (int plane = 1; plane < 4; plane++) begin
            send(page_op(3'd0, 3'(CHANNEL), 3'd1, 2'(plane), 9'(TAG_HALF + 1), 7'd4, 8'(MARK_CORE_A)));
        end
        for (int batch = 1; batch < 4; batch++) begin
            send_batch(CHANNEL, 1 + batch, TAG_HALF + 1 + batch, MARK_CORE_A);
        end
        send_single(CHANNEL, 5, TAG_SINGLE, MARK_CORE_A);
        send_single(FILL_CHANNEL, 2, TAG_LATE + 1, MARK_CORE_A);
        wait_taken(CHANNEL, from[CHANNEL] + CREDITS, 400);
        repeat (100) @(posedge core_clk);

        check("a_no_cancel_after_core_reset", cancelled_all(from) == 0,
              $sformatf("%0d cancelled descriptors sent after the core reset; the channel reset left no batch held in part",
                        cancelled_all(from)));
        right = taken[CHANNEL].size() - from[CHANNEL] == CREDITS;
        for (int index = 0; right && index < CREDITS; index++) begin
            right = is_sub_op(taken[CHANNEL][from[CHANNEL] + index], CHANNEL, 1 + index / 4, TAG_HALF + 1 + index / 4,
                              index % 4, 4, MARK_CORE_A);
        end
        check("a_credits", right,
              $sformatf("channel %0d sent %0d sub-ops after the core reset with no completion returned, %0d expected: no stale drain and 16 credits",
                        CHANNEL, taken[CHANNEL].size() - from[CHANNEL], CREDITS));
        check("a_fill_stale_holds", taken[FILL_CHANNEL].size() == fill_first,
              $sformatf("channel %0d sent %0d sub-ops while its one stale completion was held, 0 expected",
                        FILL_CHANNEL, taken[FILL_CHANNEL].size() - fill_first));

        // The fill channel's stale completion ends its drain
        release_left[FILL_CHANNEL] = 1;
        wait_taken(FILL_CHANNEL, fill_first + 1, 400);
        check("a_fill_stale_ends", taken[FILL_CHANNEL].size() == fill_first + 1 && returned[FILL_CHANNEL] > 0 &&
                                   is_sub_op(taken[FILL_CHANNEL][fill_first], FILL_CHANNEL, 2, TAG_LATE + 1, 0, 1, MARK_CORE_A),
              $sformatf("channel %0d sent its new single after the stale completion", FILL_CHANNEL));

        // Every completion returns; parents after the reset complete once
        release_left[CHANNEL]      = UNLIMITED;
        release_left[FILL_CHANNEL] = UNLIMITED;
        for (int batch = 0; batch < 4; batch++) begin
            wait_parent(TAG_HALF + 1 + batch, 400);
        end
        wait_parent(TAG_SINGLE, 400);
        wait_parent(TAG_LATE + 1, 400);
        repeat (40) @(posedge core_clk);
        right = completed_once(TAG_SINGLE, 8'h00) && completed_once(TAG_LATE + 1, 8'h00) && !parent_count.exists(TAG_LATE) &&
                taken[CHANNEL].size() - from[CHANNEL] == CREDITS + 1 &&
                is_sub_op(taken[CHANNEL][from[CHANNEL] + CREDITS], CHANNEL, 5, TAG_SINGLE, 0, 1, MARK_CORE_A);
        for (int batch = 0; batch < 4; batch++) begin
            right &= completed_once(TAG_HALF + 1 + batch, 8'h00);
        end
        check("a_new_traffic", right,
              $sformatf("after the core reset: %s; %s; %s; the single waited for a credit; parent %0d, cleared by the reset, %s",
                        parent_text(TAG_HALF + 1), parent_text(TAG_SINGLE), parent_text(TAG_LATE + 1), TAG_LATE,
                        parent_count.exists(TAG_LATE) ? "completed" : "never completed"));

        // ==================================================================
        // Case B: core reset alone after the half-accepted batch
        // ==================================================================

        half_accept("b", 3, MARK_SETUP_B);
        mark_from();
        accept_left[CHANNEL]  = UNLIMITED;
        release_left[CHANNEL] = 0;
        fill_first = taken[FILL_CHANNEL].size();
        parent_count.delete();
        core_reset_with(page_op(3'd0, 3'(CHANNEL), 3'd1, 2'd0, 9'(TAG_HALF), 7'd4, 8'(MARK_CORE_B)), 8);
        check("b_first_after_core_reset", first_taken,
              $sformatf("command waiting at the port taken in the first cycle of cmd_ready after the core reset, cycle %0d",
                        first_ready_cycle));
        for (int plane = 1; plane < 4; plane++) begin
            send(page_op(3'd0, 3'(CHANNEL), 3'd1, 2'(plane), 9'(TAG_HALF), 7'd4, 8'(MARK_CORE_B)));
        end
        send_single(FILL_CHANNEL, 2, TAG_LATE + 2, MARK_CORE_B);
        repeat (300) @(posedge core_clk);

        // Slots 2 and 3 leave as cancelled descriptors of the batch, and
        // nothing else while the four stale completions are held
        right = taken[CHANNEL].size() - from[CHANNEL] == 2;
        if (right) begin
            right = is_cancel(taken[CHANNEL][from[CHANNEL]], half_batch, 2, 4) &&
                    is_cancel(taken[CHANNEL][from[CHANNEL] + 1], half_batch, 3, 4);
        end
        check("b_cancelled_slots", right,
              $sformatf("channel %0d sent %0d descriptors after the core reset, %0d cancelled; cancelled slots 2 and 3 of batch %0d size 4 expected",
                        CHANNEL, taken[CHANNEL].size() - from[CHANNEL], cancelled_count(CHANNEL, from[CHANNEL]), half_batch));
        check("b_no_other_cancel", cancelled_all(from) == cancelled_count(CHANNEL, from[CHANNEL]),
              $sformatf("%0d cancelled descriptors on other channels, none expected", cancelled_all(from) - cancelled_count(CHANNEL, from[CHANNEL])));
        check("b_fill_stale_holds", taken[FILL_CHANNEL].size() == fill_first,
              $sformatf("channel %0d sent %0d sub-ops while its three stale completions were held, 0 expected",
                        FILL_CHANNEL, taken[FILL_CHANNEL].size() - fill_first));

        // Three of the four stale completions leave the drain going
        start = taken[CHANNEL].size();
        released = returned[CHANNEL];
        release_left[CHANNEL] = 3;
        repeat (150) @(posedge core_clk);
        after_three = taken[CHANNEL].size() - start;
        check("b_drain_holds", returned[CHANNEL] - released == 3 && after_three == 0,
              $sformatf("%0d stale completions returned, %0d sub-ops sent; 3 and 0 expected", returned[CHANNEL] - released, after_three));

        // The fourth ends it, and the waiting batch leaves as written
        release_left[CHANNEL] = 1;
        wait_taken(CHANNEL, start + 4, 400);
        right = taken[CHANNEL].size() - start == 4 && returned[CHANNEL] - released == 4 && !parent_count.exists(TAG_HALF);
        for (int slot = 0; right && slot < 4; slot++) begin
            right = is_sub_op(taken[CHANNEL][start + slot], CHANNEL, 1, TAG_HALF, slot, 4, MARK_CORE_B) &&
                    taken[CHANNEL][start + slot][92:86] == taken[CHANNEL][start][92:86];
        end
        check("b_drain_ends", right,
              $sformatf("after the fourth stale completion channel %0d sent %0d sub-ops, the new batch of 4 expected; %s",
                        CHANNEL, taken[CHANNEL].size() - start, parent_text(TAG_HALF)));

        // The new batch completes once, on its own completions only
        release_left[CHANNEL] = UNLIMITED;
        wait_parent(TAG_HALF, 400);
        repeat (20) @(posedge core_clk);
        check("b_new_batch", completed_once(TAG_HALF, 8'h00) && returned[CHANNEL] - released == 8,
              $sformatf("%s, %0d completions returned at channel %0d after the reset, 8 expected", parent_text(TAG_HALF),
                        returned[CHANNEL] - released, CHANNEL));

        // The fill channel's three stale completions end its drain
        release_left[FILL_CHANNEL] = UNLIMITED;
        wait_parent(TAG_LATE + 2, 400);
        check("b_fill_stale_ends", taken[FILL_CHANNEL].size() == fill_first + 1 && completed_once(TAG_LATE + 2, 8'h00) &&
                                   is_sub_op(taken[FILL_CHANNEL][fill_first], FILL_CHANNEL, 2, TAG_LATE + 2, 0, 1, MARK_CORE_B),
              $sformatf("channel %0d: %0d sub-op after the reset, the new single after its 3 stale completions; %s", FILL_CHANNEL,
                        taken[FILL_CHANNEL].size() - fill_first, parent_text(TAG_LATE + 2)));

        // Credits are back at the reset value after the drain
        parent_count.delete();
        credit_check("b", MARK_CORE_B);

        // A core reset with nothing outstanding: no cancelled descriptor
        // and no drain, so a new batch leaves with every completion held
        mark_from();
        accept_left[CHANNEL]  = UNLIMITED;
        release_left[CHANNEL] = 0;
        parent_count.delete();
        core_reset_with(page_op(3'd0, 3'(CHANNEL), 3'd1, 2'd0, 9'(TAG_IDLE), 7'd4, 8'(MARK_IDLE)), 8);
        for (int plane = 1; plane < 4; plane++) begin
            send(page_op(3'd0, 3'(CHANNEL), 3'd1, 2'(plane), 9'(TAG_IDLE), 7'd4, 8'(MARK_IDLE)));
        end
        wait_taken(CHANNEL, from[CHANNEL] + 4, 400);
        repeat (40) @(posedge core_clk);
        right = first_taken && cancelled_all(from) == 0 && taken[CHANNEL].size() - from[CHANNEL] == 4;
        for (int slot = 0; right && slot < 4; slot++) begin
            right = is_sub_op(taken[CHANNEL][from[CHANNEL] + slot], CHANNEL, 1, TAG_IDLE, slot, 4, MARK_IDLE);
        end
        check("b_outstanding_zero", right,
              $sformatf("a core reset with nothing outstanding: %0d cancelled, %0d sub-ops of the new batch sent with completions held",
                        cancelled_all(from), taken[CHANNEL].size() - from[CHANNEL]));
        release_left[CHANNEL] = UNLIMITED;
        wait_parent(TAG_IDLE, 400);

        // Dropped completions of the north half: the stale ones never
        // reach the completion units (section 6.7)
        query_counter(3'd0);
        check("no_drop", answers == 1 && counter_answer == 16'd0,
              $sformatf("north half counted %0d dropped completions", counter_answer));
        check("closed_in_reset", closed_faults == 0 && error_words == 0,
              $sformatf("%0d transfers offered on a port in reset, %0d error words", closed_faults, error_words));

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Time-out
    initial begin
        #(60000);
        $display("FAIL reset_record: time-out");
        $finish;
    end

endmodule

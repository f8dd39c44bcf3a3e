// ==========================================================================
// query_rate_tb.sv : status queries back to back at the command port
// ==========================================================================

`timescale 1ns/1ps

module query_rate_tb;

    localparam int QUEUE_DEPTH = 6;
    localparam int RUN_LENGTH  = 100;
    localparam int BATCHES     = 48;
    localparam int RESERVED    = 5;
    localparam int ANSWER_WAIT = 2000;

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

    // Clocks at the sign-off periods
    always #(1.111 / 2.0) core_clk = ~core_clk;

    initial begin
        #(0.37);
        forever #(2.222 / 2.0) chan_clk = ~chan_clk;
    end

    // ======================================================================
    // Expected contents of every locator
    // ======================================================================

    // Map part {tag, count} and status part {status, ECC, retry} of each
    // locator {half, batch identifier, slot}, 0 until written (section 5.2)
    logic [15:0]  map_part    [1024];
    logic [30:0]  status_part [1024];
    logic [127:0] sent_op     [int];
    int           subop_misses;

    // ======================================================================
    // Channel controllers
    // ======================================================================

    // Each accepts every sub-op at once and offers its completion from the
    // sixth channel edge after the one that took it, in order, with a
    // random status. The completion passes at the seventh edge at the
    // earliest.
    logic [39:0] done_queue [8][$];
    longint      done_due   [8][$];
    longint      chan_cycle;
    int          subops;

    always @(posedge chan_clk) begin
        chan_cycle++;
        for (int channel = 0; channel < 8; channel++) begin
            if (chan_rst_n && done_valid[channel] && done_ready[channel]) begin
                void'(done_queue[channel].pop_front());
                void'(done_due[channel].pop_front());
            end
            if (chan_rst_n && sub_valid[channel] && sub_ready[channel]) begin
                take_subop(channel, sub_data[channel]);
            end
        end
        #(0.1);
        for (int channel = 0; channel < 8; channel++) begin
            done_valid[channel] = chan_rst_n && (done_queue[channel].size() != 0) && (done_due[channel][0] <= chan_cycle);
            done_data[channel]  = done_valid[channel] ? done_queue[channel][0] : 40'd0;
        end
    end

    // The host context carries the serial number of the operation, so each
    // sub-op is compared with the operation it came from (section 4.1).
    task automatic take_subop(input int channel, input logic [127:0] subop);
        int          serial;
        int          slot;
        int          size;
        int          locator;
        logic [15:0] status;
        logic [7:0]  ecc;
        logic [6:0]  retry;
        logic [127:0] op;

        subops++;
        serial  = int'(subop[40:9]);
        slot    = int'(subop[85:84]);
        size    = int'(subop[83:82]) + 1;
        locator = (channel / 4) * 512 + int'(subop[92:86]) * 4 + slot;
        if (!sent_op.exists(serial)) begin
            subop_misses++;
            $display("MISMATCH channel %0d sub-op %h of no operation sent", channel, subop);
            return;
        end
        op = sent_op[serial];
        if (subop[127:93] != op[127:93] || subop[76:0] != op[76:0] || subop[81:77] != 5'd0 ||
            slot != int'(op[116:115]) || size != 4) begin
            subop_misses++;
            $display("MISMATCH channel %0d sub-op %h for operation %h", channel, subop, op);
        end

        status = 16'($urandom);
        ecc    = 8'($urandom);
        retry  = 7'($urandom);
        map_part[locator]    = op[92:77];
        status_part[locator] = {status, ecc, retry};
        done_queue[channel].push_back({subop[92:86], subop[85:84], status, ecc, retry});
        done_due[channel].push_back(chan_cycle + 6);
    endtask

    // ======================================================================
    // Completion port
    // ======================================================================

    // Answers leave in query order (section 5.4), so each is compared with
    // the head of the expected queue, under its mask.
    logic [63:0] answer_expected [$];
    logic [63:0] answer_mask     [$];
    int          answers;
    int          answer_misses;
    int          parents;
    int          errors;
    int          other_words;

    always @(posedge core_clk) begin
        if (core_rst_n && cpl_valid) begin
            case (cpl_data[63:62])
                2'b00: parents++;
                2'b10: errors++;
                2'b01: begin
                    answers++;
                    if (answer_expected.size() == 0) begin
                        answer_misses++;
                        $display("MISMATCH answer %h with no query waiting", cpl_data);
                    end else begin
                        if ((cpl_data & answer_mask[0]) !== (answer_expected[0] & answer_mask[0])) begin
                            answer_misses++;
                            $display("MISMATCH answer %h, expected %h", cpl_data, answer_expected[0]);
                        end
                        void'(answer_expected.pop_front());
                        void'(answer_mask.pop_front());
                    end
                end
                default: other_words++;
            endcase
        end
    end

    // ======================================================================
    // Commands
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

    // Sub-op status query (interface specification, section 3.4)
    function automatic logic [127:0] status_query(input int locator);
        return {2'b10, 1'b0, 10'(locator), 115'd0};
    endfunction

    function automatic logic [127:0] counter_query(input int select);
        return {2'b10, 1'b1, 3'(select), 122'd0};
    endfunction

    // Answer of section 5.2 for each query, from the expected contents
    int error_count;

    function automatic logic [63:0] expected_answer(input logic [127:0] query);
        int locator;
        int select;
        logic [15:0] value;
        if (!query[125]) begin
            locator = int'(query[124:115]);
            return {2'b01, 1'b0, map_part[locator], status_part[locator], 10'(locator), 4'd0};
        end
        select = int'(query[124:122]);
        value  = (select == 3) ? 16'(error_count) : 16'd0;
        return {2'b01, 1'b1, 3'(select), 42'd0, value};
    endfunction

    // Offers the queries on consecutive cycles, each as soon as the one
    // before is taken, and counts the core cycles from the first offer to
    // the last transfer.
    int offered_cycles;

    task automatic offer(input logic [127:0] queries [$]);
        int taken;
        taken          = 0;
        offered_cycles = 0;
        @(posedge core_clk);
        #(0.1);
        cmd_valid = 1'b1;
        cmd_data  = queries[0];
        while (taken < queries.size()) begin
            @(posedge core_clk);
            offered_cycles++;
            if (cmd_ready) begin
                answer_expected.push_back(expected_answer(queries[taken]));
                answer_mask.push_back({64{1'b1}});
                taken++;
                #(0.1);
                if (taken < queries.size()) begin
                    cmd_data = queries[taken];
                end else begin
                    cmd_valid = 1'b0;
                end
            end
        end
    endtask

    task automatic wait_answers(output int waited);
        waited = 0;
        while (answer_expected.size() != 0 && waited < ANSWER_WAIT) begin
            @(posedge core_clk);
            waited++;
        end
        repeat (20) @(posedge core_clk);
    endtask

    int passed;
    int failed;

    task automatic check(input string name, input bit condition, input string text);
        if (condition) begin
            passed++;
        end else begin
            failed++;
        end
        $display("%s query_rate %s: %s", condition ? "PASS" : "FAIL", name, text);
    endtask

    // One run: the queries back to back, then every answer
    task automatic query_run(input string name, input logic [127:0] queries [$]);
        int answers_before;
        int misses_before;
        int others_before;
        int waited;
        answers_before = answers;
        misses_before  = answer_misses;
        others_before  = parents + errors + other_words;
        offer(queries);
        wait_answers(waited);
        $display("FIGURE query_rate.%s %0d cycles for %0d queries", name, offered_cycles, queries.size());
        check(name,
              offered_cycles == queries.size() && answers - answers_before == queries.size() &&
              answer_misses == misses_before && answer_expected.size() == 0 &&
              parents + errors + other_words == others_before,
              $sformatf("%0d queries taken in %0d core cycles, %0d answers, %0d not as expected, %0d missing, %0d other words",
                        queries.size(), offered_cycles, answers - answers_before, answer_misses - misses_before,
                        answer_expected.size(), parents + errors + other_words - others_before));
        answer_expected.delete();
        answer_mask.delete();
    endtask

    // ======================================================================
    // Contents written before the runs
    // ======================================================================

    // Four-plane read batches on random dies, each operation a parent of
    // one with a tag of its own, so that the runs read known tags and
    // statuses as well as locators never written.
    task automatic fill_locators();
        int            serial;
        int            channel;
        int            die;
        logic [11:0]   block;
        logic [9:0]    page;
        logic [8:0]    tag;
        logic [127:0]  op;
        int            waited;

        serial = 1;
        for (int batch = 0; batch < BATCHES; batch++) begin
            channel = $urandom_range(0, 7);
            die     = $urandom_range(0, 7);
            block   = 12'($urandom);
            page    = 10'($urandom);
            for (int plane = 0; plane < 4; plane++) begin
                tag = 9'(serial);
                op  = {2'b00, 3'd0, 3'(channel), 3'(die), 2'(plane), block, page, tag, 7'd1,
                       36'($urandom), 32'(serial), tag};
                sent_op[serial] = op;
                send(op);
                serial++;
            end
        end

        // Reserved kinds, so that block counter 3 reads a known value
        for (int number = 0; number < RESERVED; number++) begin
            send({2'b11, 126'd0});
            error_count++;
        end

        waited = 0;
        while ((parents < BATCHES * 4 || errors < RESERVED) && waited < 4000) begin
            @(posedge core_clk);
            waited++;
        end
        repeat (100) @(posedge core_clk);
        check("fill", parents == BATCHES * 4 && errors == RESERVED && subops == BATCHES * 4 && subop_misses == 0,
              $sformatf("%0d of %0d parents completed, %0d of %0d error words, %0d sub-ops, %0d not as sent",
                        parents, BATCHES * 4, errors, RESERVED, subops, subop_misses));

        // Block counter 2 is cleared by a read, so it reads 0 in the runs
        answer_expected.push_back(expected_answer(counter_query(2)));
        answer_mask.push_back({48'hFFFF_FFFF_FFFF, 16'h0000});
        send(counter_query(2));
        wait_answers(waited);
        answer_expected.delete();
        answer_mask.delete();
    endtask

    // ======================================================================
    // Runs
    // ======================================================================

    logic [127:0] queries [$];
    int           written [$];
    int           locator;

    initial begin
        core_rst_n    = 1'b0;
        chan_rst_n    = 1'b0;
        cmd_valid     = 1'b0;
        cmd_data      = '0;
        sub_ready     = 8'hFF;
        done_valid    = 8'd0;
        chan_cycle    = 0;
        subops        = 0;
        subop_misses  = 0;
        answers       = 0;
        answer_misses = 0;
        parents       = 0;
        errors        = 0;
        other_words   = 0;
        error_count   = 0;
        passed        = 0;
        failed        = 0;
        for (int channel = 0; channel < 8; channel++) begin
            done_data[channel] = 40'd0;
        end
        for (int entry = 0; entry < 1024; entry++) begin
            map_part[entry]    = 16'd0;
            status_part[entry] = 31'd0;
        end

        // Power-on reset and the clear sweep
        repeat (8) @(posedge chan_clk);
        core_rst_n = 1'b1;
        chan_rst_n = 1'b1;
        wait (cmd_ready);
        repeat (4) @(posedge core_clk);

        fill_locators();
        for (int entry = 0; entry < 1024; entry++) begin
            if (map_part[entry] != 16'd0) begin
                written.push_back(entry);
            end
        end

        // Random locators over both halves
        queries.delete();
        for (int number = 0; number < RUN_LENGTH; number++) begin
            queries.push_back(status_query($urandom_range(0, 1023)));
        end
        query_run("random", queries);

        // One written locator, every time
        queries.delete();
        locator = written[$urandom_range(0, written.size() - 1)];
        for (int number = 0; number < RUN_LENGTH; number++) begin
            queries.push_back(status_query(locator));
        end
        query_run("one_locator", queries);

        // Written locators in random order
        queries.delete();
        for (int number = 0; number < RUN_LENGTH; number++) begin
            queries.push_back(status_query(written[$urandom_range(0, written.size() - 1)]));
        end
        query_run("written", queries);

        // Each half alone
        queries.delete();
        for (int number = 0; number < RUN_LENGTH; number++) begin
            queries.push_back(status_query($urandom_range(0, 511)));
        end
        query_run("north_half", queries);

        queries.delete();
        for (int number = 0; number < RUN_LENGTH; number++) begin
            queries.push_back(status_query(512 + $urandom_range(0, 511)));
        end
        query_run("south_half", queries);

        // Halves in turn
        queries.delete();
        for (int number = 0; number < RUN_LENGTH; number++) begin
            queries.push_back(status_query((number % 2) * 512 + $urandom_range(0, 511)));
        end
        query_run("alternate_halves", queries);

        // Even batch identifiers only, locator bit 2 at 0
        queries.delete();
        for (int number = 0; number < RUN_LENGTH; number++) begin
            queries.push_back(status_query($urandom_range(0, 1023) & ~4));
        end
        query_run("even_identifiers", queries);

        // Block counter queries, every select
        queries.delete();
        for (int number = 0; number < RUN_LENGTH; number++) begin
            queries.push_back(counter_query($urandom_range(0, 7)));
        end
        query_run("counters", queries);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Time-out
    initial begin
        #(100000);
        $display("FAIL query_rate: time-out");
        $finish;
    end

endmodule

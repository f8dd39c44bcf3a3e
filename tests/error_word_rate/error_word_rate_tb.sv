// ==========================================================================
// error_word_rate_tb.sv : error words among two-plane pairs at the command port
// ==========================================================================

`timescale 1ns/1ps

module error_word_rate_tb;

    localparam int QUEUE_DEPTH = 6;
    localparam int WARM_UP     = 200;
    localparam int WINDOW      = 1000;
    localparam int DESCRIPTORS = 1500;
    localparam int DRAIN_WAIT  = 4000;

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
    // Operations and their parents
    // ======================================================================

    logic [127:0] sent_op       [int];
    bit           outstanding   [512];
    int           worst         [512];
    int           worst_locator [512][$];
    int           free_tags     [$];
    int           subops;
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
    // Every batch is a two-plane pair, plane 0 in slot 0.
    task automatic take_subop(input int channel, input logic [127:0] subop);
        int           serial;
        int           slot;
        int           size;
        int           locator;
        int           severity;
        int           tag;
        logic [15:0]  status;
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
            slot != int'(op[116:115]) || size != 2) begin
            subop_misses++;
            $display("MISMATCH channel %0d sub-op %h for operation %h", channel, subop, op);
        end

        // Worst severity of the parent and the locators that carry it
        severity = $urandom_range(0, 3);
        status   = {8'(severity), 8'($urandom)};
        tag      = int'(op[92:84]);
        if (severity > worst[tag]) begin
            worst[tag] = severity;
            worst_locator[tag].delete();
        end
        if (severity == worst[tag]) begin
            worst_locator[tag].push_back(locator);
        end
        done_queue[channel].push_back({subop[92:86], subop[85:84], status, 8'($urandom), 7'($urandom)});
        done_due[channel].push_back(chan_cycle + 6);
    endtask

    // ======================================================================
    // Completion port
    // ======================================================================

    // The order of parent completions and error words is free (section
    // 5.4), so the error words are matched against a count of each.
    int error_expected [logic [63:0]];
    int parents;
    int parent_misses;
    int errors;
    int error_misses;
    int other_words;

    always @(posedge core_clk) begin
        if (core_rst_n && cpl_valid) begin
            case (cpl_data[63:62])
                2'b00: take_parent(cpl_data);
                2'b10: begin
                    errors++;
                    if (error_expected.exists(cpl_data) && error_expected[cpl_data] > 0) begin
                        error_expected[cpl_data]--;
                    end else begin
                        error_misses++;
                        $display("MISMATCH error word %h of no descriptor sent", cpl_data);
                    end
                end
                default: begin
                    other_words++;
                    $display("MISMATCH word %h, no query was sent", cpl_data);
                end
            endcase
        end
    end

    // Parent completion of section 5.1, tag freed once it has left
    function automatic void take_parent(input logic [63:0] word);
        int  tag;
        bit  found;
        tag = int'(word[61:53]);
        parents++;
        found = 1'b0;
        foreach (worst_locator[tag][entry]) begin
            if (worst_locator[tag][entry] == int'(word[37:28])) begin
                found = 1'b1;
            end
        end
        if (!outstanding[tag] || word[52:46] != 7'd2 || int'(word[45:38]) != worst[tag] || !found || word[27:0] != 28'd0) begin
            parent_misses++;
            $display("MISMATCH parent completion %h, tag %0d %s, worst severity %0d", word, tag,
                     outstanding[tag] ? "outstanding" : "not outstanding", worst[tag]);
        end
        outstanding[tag] = 1'b0;
        free_tags.push_back(tag);
    endfunction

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

    function automatic logic [127:0] random_bits();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    // One group of the traffic: error descriptors back to back, then
    // two-plane pairs on random channels and dies
    logic [127:0] pending [$];
    int           serial;
    int           pairs_sent;
    int           errors_sent;

    task automatic build_group(input bit reserved, input int error_count, input int pair_count);
        logic [127:0] descriptor;
        logic [2:0]   select;
        int           tag;
        int           channel;
        int           die;
        logic [11:0]  block;
        logic [9:0]   page;

        for (int number = 0; number < error_count; number++) begin
            descriptor = random_bits();
            if (reserved) begin
                descriptor[127:126] = 2'b11;
            end else begin
                select                  = 3'($urandom_range(4, 7));
                descriptor[127:123]     = {2'b01, select};
            end
            error_expected[{2'b10, descriptor[125:117], reserved, 1'b0, 35'd0, descriptor[15:0]}]++;
            errors_sent++;
            pending.push_back(descriptor);
        end

        for (int number = 0; number < pair_count; number++) begin
            if (free_tags.size() == 0) begin
                $display("FAIL error_word_rate: no free parent tag");
                $finish;
            end
            tag     = free_tags.pop_front();
            channel = $urandom_range(0, 7);
            die     = $urandom_range(0, 7);
            block   = 12'($urandom);
            page    = 10'($urandom);
            outstanding[tag] = 1'b1;
            worst[tag]       = -1;
            worst_locator[tag].delete();
            for (int plane = 0; plane < 2; plane++) begin
                serial++;
                descriptor = {2'b00, 3'd0, 3'(channel), 3'(die), 2'(plane), block, page, 9'(tag), 7'd2,
                              36'($urandom), 32'(serial), 9'(tag)};
                sent_op[serial] = descriptor;
                pending.push_back(descriptor);
            end
            pairs_sent++;
        end
    endtask

    int passed;
    int failed;

    task automatic check(input string name, input bit condition, input string text);
        if (condition) begin
            passed++;
        end else begin
            failed++;
        end
        $display("%s error_word_rate %s: %s", condition ? "PASS" : "FAIL", name, text);
    endtask

    // One variant: groups offered back to back with no gap, until at least
    // DESCRIPTORS are taken and the last group is whole. The command port
    // is judged over core cycles WARM_UP + 1 to WARM_UP + WINDOW, counted
    // from the first cycle in which a descriptor is offered.
    task automatic run_variant(input string name, input bit reserved, input int error_count, input int pair_count);
        int cycle;
        int taken;
        int window_taken;
        int waited;
        int left;

        parents       = 0;
        parent_misses = 0;
        errors        = 0;
        error_misses  = 0;
        other_words   = 0;
        subops        = 0;
        subop_misses  = 0;
        pairs_sent    = 0;
        errors_sent   = 0;
        error_expected.delete();
        pending.delete();

        cycle        = 0;
        taken        = 0;
        window_taken = 0;
        build_group(reserved, error_count, pair_count);
        @(posedge core_clk);
        #(0.1);
        cmd_valid = 1'b1;
        cmd_data  = pending.pop_front();
        forever begin
            @(posedge core_clk);
            cycle++;
            if (cmd_ready) begin
                taken++;
                if (cycle > WARM_UP && cycle <= WARM_UP + WINDOW) begin
                    window_taken++;
                end
                if (pending.size() == 0) begin
                    if (taken >= DESCRIPTORS) begin
                        break;
                    end
                    build_group(reserved, error_count, pair_count);
                end
                #(0.1);
                cmd_data = pending.pop_front();
            end
        end
        #(0.1);
        cmd_valid = 1'b0;

        waited = 0;
        while ((parents < pairs_sent || errors < errors_sent) && waited < DRAIN_WAIT) begin
            @(posedge core_clk);
            waited++;
        end
        repeat (100) @(posedge core_clk);
        left = 0;
        foreach (error_expected[word]) begin
            left += error_expected[word];
        end

        $display("FIGURE error_word_rate.%s %0d descriptors per %0d core cycles", name, window_taken, WINDOW);
        check($sformatf("%s.rate", name), cycle >= WARM_UP + WINDOW && window_taken == WINDOW,
              $sformatf("%0d descriptors taken in core cycles %0d to %0d of %0d offered back to back (%0d in %0d cycles in all)",
                        window_taken, WARM_UP + 1, WARM_UP + WINDOW, cycle, taken, cycle));
        check($sformatf("%s.words", name),
              parents == pairs_sent && parent_misses == 0 && errors == errors_sent && error_misses == 0 && left == 0 &&
              other_words == 0 && subops == 2 * pairs_sent && subop_misses == 0,
              $sformatf("%0d of %0d parents completed (%0d not as expected), %0d of %0d error words (%0d not as sent, %0d sent and not seen), %0d other words, %0d of %0d sub-ops (%0d not as sent)",
                        parents, pairs_sent, parent_misses, errors, errors_sent, error_misses, left, other_words,
                        subops, 2 * pairs_sent, subop_misses));
    endtask

    // ======================================================================
    // Runs
    // ======================================================================

    initial begin
        core_rst_n   = 1'b0;
        chan_rst_n   = 1'b0;
        cmd_valid    = 1'b0;
        cmd_data     = '0;
        sub_ready    = 8'hFF;
        done_valid   = 8'd0;
        chan_cycle   = 0;
        serial       = 0;
        passed       = 0;
        failed       = 0;
        for (int channel = 0; channel < 8; channel++) begin
            done_data[channel] = 40'd0;
        end
        for (int tag = 0; tag < 512; tag++) begin
            outstanding[tag] = 1'b0;
            free_tags.push_back(tag);
        end

        // Power-on reset and the clear sweep
        repeat (8) @(posedge chan_clk);
        core_rst_n = 1'b1;
        chan_rst_n = 1'b1;
        wait (cmd_ready);
        repeat (4) @(posedge core_clk);

        // Plane count 2 on every die (interface specification, section 3.3)
        for (int die = 0; die < 64; die++) begin
            send({2'b01, 3'd1, 6'(die), 101'd0, 16'd2});
        end
        repeat (100) @(posedge core_clk);

        // Illegal packets, selects 4 to 7, then reserved kinds in their
        // place, then shorter bursts
        run_variant("packets_8_8", 1'b0, 8, 8);
        run_variant("reserved_8_8", 1'b1, 8, 8);
        run_variant("packets_3_2", 1'b0, 3, 2);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Time-out
    initial begin
        #(100000);
        $display("FAIL error_word_rate: time-out");
        $finish;
    end

endmodule

// ==========================================================================
// credit_limits_tb.sv : credit limit of every channel at its ports
// ==========================================================================

`timescale 1ns/1ps

module credit_limits_tb;

    localparam int QUEUE_DEPTH = 6;
    localparam int EXTRA       = 2;
    localparam int SETTLE      = 400;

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
    // Channel controllers
    // ======================================================================

    // Each accepts every sub-op at once and returns its completions in
    // order, but only as many as its allowance lets through.
    logic [39:0] done_queue [8][$];
    int          sent      [8];
    int          returned  [8];
    int          most      [8];
    int          allowance [8];

    always @(posedge chan_clk) begin
        for (int channel = 0; channel < 8; channel++) begin
            if (chan_rst_n && done_valid[channel] && done_ready[channel]) begin
                void'(done_queue[channel].pop_front());
                returned[channel]++;
                allowance[channel]--;
            end
            if (chan_rst_n && sub_valid[channel] && sub_ready[channel]) begin
                done_queue[channel].push_back({sub_data[channel][92:86], sub_data[channel][85:84], 16'd0, 8'd0, 7'd0});
                sent[channel]++;
                if (sent[channel] - returned[channel] > most[channel]) begin
                    most[channel] = sent[channel] - returned[channel];
                end
            end
        end
        #(0.1);
        for (int channel = 0; channel < 8; channel++) begin
            done_valid[channel] = chan_rst_n && (done_queue[channel].size() != 0) && (allowance[channel] > 0);
            done_data[channel]  = done_valid[channel] ? done_queue[channel][0] : 40'd0;
        end
    end

    // ======================================================================
    // Completion port
    // ======================================================================

    int completed [8];
    int failed_parents;
    int errors;
    int error_mismatches;

    always @(posedge core_clk) begin
        if (core_rst_n && cpl_valid) begin
            if (cpl_data[63:62] == 2'b00) begin
                completed[cpl_data[61:53] / 32]++;
                if (cpl_data[52:46] != 7'd1 || cpl_data[45:38] != 8'h00) begin
                    failed_parents++;
                end
            end else if (cpl_data[63:62] == 2'b10) begin
                errors++;
                if (cpl_data[61:59] != 3'd2 || cpl_data[52] || cpl_data[51] || cpl_data[50:16] != 35'd0) begin
                    error_mismatches++;
                end
            end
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

    // Credit limit packet, select 2 (interface specification, section 3.3)
    task automatic set_limit(input int channel, input int limit);
        send({2'b01, 3'd2, 6'(channel), 101'd0, 16'(limit)});
    endtask

    // Opcode 5 always makes a batch of one (section 6.2), so each sub-op
    // takes one credit. Every operation is a parent of one, tagged by its
    // channel and number.
    task automatic send_operation(input int channel, input int number);
        logic [8:0] tag;
        tag = 9'(channel * 32 + number + 1);
        send({2'b00, 3'd5, 3'(channel), 3'(number % 8), 2'd0, 12'(number), 10'd0, tag, 7'd1, 68'd0, tag});
    endtask

    int passed;
    int failed;

    task automatic check(input string name, input bit condition, input string text);
        if (condition) begin
            passed++;
        end else begin
            failed++;
        end
        $display("%s credit_limits %s: %s", condition ? "PASS" : "FAIL", name, text);
    endtask

    // Steps of each channel, judged once at the end
    int    steps       [8];
    int    step_misses [8];
    string first_miss  [8];

    task automatic step(input int channel, input string name, input bit condition, input string text);
        steps[channel]++;
        $display("%s %s channel %0d: %s", condition ? "NOTE    " : "MISMATCH", name, channel, text);
        if (!condition) begin
            if (step_misses[channel] == 0) begin
                first_miss[channel] = $sformatf("%s: %s", name, text);
            end
            step_misses[channel]++;
        end
    endtask

    // One round: every channel is given more batches than its limit
    // while its completions are held, then its completions are let
    // through one at a time and then all.
    task automatic run_round(input string round, input int limits [8]);
        int most_limit;
        most_limit = 0;
        for (int channel = 0; channel < 8; channel++) begin
            sent[channel]      = 0;
            returned[channel]  = 0;
            most[channel]      = 0;
            allowance[channel] = 0;
            completed[channel] = 0;
            if (limits[channel] > most_limit) begin
                most_limit = limits[channel];
            end
        end
        failed_parents = 0;

        // Fill: exactly the limit is outstanding (sections 3.3 and 6.4)
        for (int number = 0; number < most_limit + EXTRA; number++) begin
            for (int channel = 0; channel < 8; channel++) begin
                if (number < limits[channel] + EXTRA) begin
                    send_operation(channel, number);
                end
            end
        end
        repeat (SETTLE) @(posedge core_clk);
        for (int channel = 0; channel < 8; channel++) begin
            step(channel, $sformatf("%s fill", round),
                  sent[channel] == limits[channel] && most[channel] == limits[channel],
                  $sformatf("limit %0d, %0d sent, at most %0d outstanding, with %0d batches waiting", limits[channel],
                            sent[channel], most[channel], limits[channel] + EXTRA - sent[channel]));
        end

        // Each returned completion frees one credit, and one more batch
        // starts (section 6.4)
        for (int count = 1; count <= EXTRA; count++) begin
            for (int channel = 0; channel < 8; channel++) begin
                allowance[channel] = 1;
            end
            repeat (SETTLE) @(posedge core_clk);
            for (int channel = 0; channel < 8; channel++) begin
                step(channel, $sformatf("%s resume %0d", round, count),
                      returned[channel] == count && sent[channel] == limits[channel] + count && most[channel] == limits[channel],
                      $sformatf("limit %0d, %0d completions returned, %0d sent, at most %0d outstanding", limits[channel],
                                returned[channel], sent[channel], most[channel]));
            end
        end

        // Drain: every parent completes with success (sections 5.1 and 6.6)
        for (int channel = 0; channel < 8; channel++) begin
            allowance[channel] = 1000;
        end
        repeat (SETTLE) @(posedge core_clk);
        for (int channel = 0; channel < 8; channel++) begin
            step(channel, $sformatf("%s drain", round),
                  returned[channel] == limits[channel] + EXTRA && completed[channel] == limits[channel] + EXTRA,
                  $sformatf("limit %0d, %0d of %0d completions returned, %0d parents completed", limits[channel],
                            returned[channel], limits[channel] + EXTRA, completed[channel]));
        end
        parent_misses += failed_parents;
        $display("%s %s parents: %0d parent completions with a count other than 1 or a severity",
                 failed_parents == 0 ? "NOTE    " : "MISMATCH", round, failed_parents);
    endtask


    int limits [8];
    int legal_count;
    int parent_misses;

    initial begin
        core_rst_n  = 1'b0;
        chan_rst_n  = 1'b0;
        cmd_valid   = 1'b0;
        cmd_data    = '0;
        sub_ready   = 8'hFF;
        done_valid  = 8'd0;
        errors      = 0;
        passed      = 0;
        parent_misses = 0;
        for (int channel = 0; channel < 8; channel++) begin
            steps[channel]       = 0;
            step_misses[channel] = 0;
        end
        failed      = 0;
        error_mismatches = 0;
        for (int channel = 0; channel < 8; channel++) begin
            done_data[channel] = 40'd0;
            allowance[channel] = 0;
        end

        // Power-on reset and the clear sweep
        repeat (8) @(posedge chan_clk);
        core_rst_n = 1'b1;
        chan_rst_n = 1'b1;
        wait (cmd_ready);
        repeat (4) @(posedge core_clk);

        // Reset value 16 on every channel (section 3.3)
        for (int channel = 0; channel < 8; channel++) begin
            limits[channel] = 16;
        end
        run_round("reset", limits);

        // Every legal limit, 4 to 16, on every channel, with the channels
        // at different limits in each round
        legal_count = 13;
        for (int round = 0; round < legal_count; round++) begin
            for (int channel = 0; channel < 8; channel++) begin
                limits[channel] = 4 + (round + channel) % legal_count;
                set_limit(channel, limits[channel]);
            end
            run_round($sformatf("round_%0d", round), limits);
        end

        // Illegal limits change nothing and each returns an error word
        // (section 3.3): below 4, 0, and 17, whose low four bits are 1
        for (int channel = 0; channel < 8; channel++) begin
            set_limit(channel, 3);
            set_limit(channel, 0);
            set_limit(channel, 17);
        end
        repeat (40) @(posedge core_clk);
        check("illegal.errors", errors == 24 && error_mismatches == 0,
              $sformatf("%0d error words for 24 illegal packets, %0d with other fields", errors, error_mismatches));
        run_round("illegal", limits);

        // Verdict of each channel over all rounds
        for (int channel = 0; channel < 8; channel++) begin
            check($sformatf("channel_%0d", channel), steps[channel] == 60 && step_misses[channel] == 0,
                  step_misses[channel] == 0 ? $sformatf("%0d of %0d steps as specified over limits 16, 4 to 16 and after illegal packets",
                                                        steps[channel] - step_misses[channel], steps[channel])
                                            : $sformatf("%0d of %0d steps missed, first %s", step_misses[channel], steps[channel],
                                                        first_miss[channel]));
        end
        check("parents", parent_misses == 0,
              $sformatf("%0d parent completions with a count other than 1 or a severity", parent_misses));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Time-out
    initial begin
        #(400000);
        $display("FAIL credit_limits: time-out");
        $finish;
    end

endmodule

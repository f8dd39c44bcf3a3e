// ==========================================================================
// error_backlog_tb.sv : error words held back at the completion port
// ==========================================================================

`timescale 1ns/1ps

module error_backlog_tb;

    localparam int QUEUE_DEPTH = 6;
    localparam int STALL_WAIT  = 40;
    localparam int DRAIN_WAIT  = 400;
    localparam int HELD_MAX    = 5;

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

    // Clocks at the sign-off periods

    // Clocks at the sign-off periods
    always #(1.111 / 2.0) core_clk = ~core_clk;

    initial begin
        #(0.37);
        forever #(2.222 / 2.0) chan_clk = ~chan_clk;
    end

    // ======================================================================
    // Completion port
    // ======================================================================

    // Every error word of a round carries a value of its own, so each must
    // be seen exactly once. Their order is free (section 5.4).
    int          expected [logic [63:0]];
    int          words;
    int          misses;
    int          other_words;
    logic [63:0] held_word;
    bit          holding;
    int          changed;

    always @(posedge core_clk) begin
        if (core_rst_n && cpl_valid && cpl_ready) begin
            words++;
            if (cpl_data[63:62] == 2'b10 && expected.exists(cpl_data) && expected[cpl_data] > 0) begin
                expected[cpl_data]--;
            end else if (cpl_data[63:62] == 2'b10) begin
                misses++;
                $display("MISMATCH error word %h of no descriptor sent, or seen twice", cpl_data);
            end else begin
                other_words++;
                $display("MISMATCH word %h, only error words were sent", cpl_data);
            end
        end
        // A word offered while cpl_ready is low stays until taken
        if (core_rst_n && holding && (!cpl_valid || cpl_data !== held_word)) begin
            changed++;
            $display("MISMATCH word %h withdrawn or changed while cpl_ready was low", held_word);
        end
        holding   = core_rst_n && cpl_valid && !cpl_ready;
        held_word = cpl_data;
    end

    // Sub-op ports stay idle, since no page operation is sent
    int subops;

    always @(posedge chan_clk) begin
        for (int channel = 0; channel < 8; channel++) begin
            if (sub_valid[channel] && sub_ready[channel]) begin
                subops++;
                $display("MISMATCH sub-op on channel %0d, none was sent", channel);
            end
        end
    end

    // ======================================================================
    // Rounds
    // ======================================================================

    int passed;
    int failed;
    int serial;

    task automatic check(input string name, input bit condition, input string text);
        if (condition) begin
            passed++;
        end else begin
            failed++;
        end
        $display("%s error_backlog %s: %s", condition ? "PASS" : "FAIL", name, text);
    endtask

    // An illegal configuration packet (select 4 to 7) or a reserved kind,
    // with a value of its own, and its error word of section 5.3
    function automatic logic [127:0] error_descriptor(input bit reserved);
        logic [127:0] descriptor;
        descriptor = {$urandom, $urandom, $urandom, $urandom};
        if (reserved) begin
            descriptor[127:126] = 2'b11;
        end else begin
            descriptor[127:123] = {2'b01, 3'($urandom_range(4, 7))};
        end
        descriptor[15:0] = 16'(serial);
        serial++;
        return descriptor;
    endfunction

    function automatic logic [63:0] error_word(input logic [127:0] descriptor);
        return {2'b10, descriptor[125:117], descriptor[127:126] == 2'b11, 1'b0, 35'd0, descriptor[15:0]};
    endfunction

    // One round: cpl_ready falls, COUNT error descriptors are offered back
    // to back, cpl_ready stays low for HOLD cycles after the last one is
    // offered or the port stalls, then rises. The command port must stall
    // while the words wait, take the rest once cpl_ready is high, and
    // every error word must leave exactly once and as sent.
    task automatic run_round(input string name, input bit reserved, input int count, input int hold);
        logic [127:0] pending [$];
        int           taken;
        int           taken_held;
        int           cycle;
        int           stalled;
        int           waited;
        int           left;

        expected.delete();
        words       = 0;
        misses      = 0;
        other_words = 0;
        changed     = 0;
        for (int number = 0; number < count; number++) begin
            pending.push_back(error_descriptor(reserved));
            expected[error_word(pending[number])]++;
        end

        @(posedge core_clk);
        #(0.1);
        cpl_ready  = 1'b0;
        cmd_valid  = 1'b1;
        cmd_data   = pending.pop_front();
        taken      = 0;
        taken_held = 0;
        stalled    = 0;
        cycle      = 0;
        // Offer while cpl_ready is low
        while (cycle < STALL_WAIT + hold) begin
            @(posedge core_clk);
            cycle++;
            if (cmd_valid && cmd_ready) begin
                taken++;
                taken_held++;
                #(0.1);
                if (pending.size() == 0) begin
                    cmd_valid = 1'b0;
                end else begin
                    cmd_data = pending.pop_front();
                end
            end else if (cmd_valid) begin
                stalled++;
            end
            if ((!cmd_valid || stalled > 0) && cycle >= hold) begin
                break;
            end
        end
        #(0.1);
        cpl_ready = 1'b1;
        // Offer the rest once cpl_ready is high
        waited = 0;
        while (cmd_valid && waited < DRAIN_WAIT) begin
            @(posedge core_clk);
            waited++;
            if (cmd_ready) begin
                taken++;
                #(0.1);
                if (pending.size() == 0) begin
                    cmd_valid = 1'b0;
                end else begin
                    cmd_data = pending.pop_front();
                end
            end
        end
        #(0.1);
        cmd_valid = 1'b0;
        waited = 0;
        while (words < count && waited < DRAIN_WAIT) begin
            @(posedge core_clk);
            waited++;
        end
        repeat (20) @(posedge core_clk);
        left = 0;
        foreach (expected[word]) begin
            left += expected[word];
        end

        $display("FIGURE error_backlog.%s %0d of %0d descriptors taken while cpl_ready was low, port stalled %0d cycles",
                 name, taken_held, count, stalled);
        // Held words fit in the three error buffer entries, the egress
        // skid buffer and the port's output register, so a burst of more
        // than five must stall the port, after at least the buffer fills.
        if (count > HELD_MAX) begin
            check($sformatf("%s.stall", name), stalled > 0 && taken_held >= 3 && taken_held <= HELD_MAX,
                  $sformatf("command port stalled %0d cycles after taking %0d of %0d error descriptors while cpl_ready was low, 3 to %0d expected",
                            stalled, taken_held, count, HELD_MAX));
        end
        check($sformatf("%s.resume", name), taken == count,
              $sformatf("%0d of %0d error descriptors taken once cpl_ready rose", taken, count));
        check($sformatf("%s.words", name), words == count && misses == 0 && left == 0 && other_words == 0 && changed == 0,
              $sformatf("%0d words for %0d error descriptors (%0d not as sent or twice, %0d sent and not seen, %0d other words, %0d changed while held)",
                        words, count, misses, left, other_words, changed));
    endtask

    initial begin
        core_rst_n = 1'b0;
        chan_rst_n = 1'b0;
        cmd_valid  = 1'b0;
        cmd_data   = '0;
        cpl_ready  = 1'b1;
        sub_ready  = 8'hFF;
        done_valid = 8'd0;
        serial     = 1;
        passed     = 0;
        failed     = 0;
        subops     = 0;
        for (int channel = 0; channel < 8; channel++) begin
            done_data[channel] = 40'd0;
        end

        // Power-on reset and the clear sweep
        repeat (8) @(posedge chan_clk);
        core_rst_n = 1'b1;
        chan_rst_n = 1'b1;
        wait (cmd_ready);
        repeat (4) @(posedge core_clk);

        // Bursts of 3 to 8 at each buffer position, packets then reserved kinds
        for (int count = 3; count <= 8; count++) begin
            run_round($sformatf("packets_%0d", count), 1'b0, count, 10);
        end
        for (int count = 3; count <= 8; count++) begin
            run_round($sformatf("reserved_%0d", count), 1'b1, count, 10);
        end
        // A long hold, then a burst with no hold at all
        run_round("packets_12_long", 1'b0, 12, 200);
        run_round("reserved_6_none", 1'b1, 6, 0);

        check("subops", subops == 0, $sformatf("%0d sub-ops seen, none sent", subops));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Time-out
    initial begin
        #(200000);
        $display("FAIL error_backlog: time-out");
        $finish;
    end

endmodule

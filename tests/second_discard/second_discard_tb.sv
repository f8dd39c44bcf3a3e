// ==========================================================================
// second_discard_tb.sv : unsent pair dropped at a channel reset
// ==========================================================================

`timescale 1ns/1ps

module second_discard_tb;

    localparam int QUEUE_DEPTH = 6;

    // Parents: two batches queued before the reset, one sent after it
    localparam int TAG_FIRST  = 9'd1;
    localparam int TAG_HELD   = 9'd2;
    localparam int TAG_AFTER  = 9'd3;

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

    // Each accepts what its ready allows and returns one successful
    // completion per sub-op, in order. A channel reset clears them.
    logic [39:0] done_queue [8][$];
    int          replays;
    int          after_reset;
    int          sent_after [int];

    always @(posedge chan_clk) begin
        for (int channel = 0; channel < 8; channel++) begin
            if (!chan_rst_n) begin
                done_queue[channel].delete();
            end
            if (chan_rst_n && done_valid[channel] && done_ready[channel]) begin
                void'(done_queue[channel].pop_front());
            end
            if (chan_rst_n && sub_valid[channel] && sub_ready[channel]) begin
                logic [8:0] tag;
                tag = sub_data[channel][8:0];
                $display("NOTE  %0.3f ns channel %0d accepted batch %0d slot %0d of parent %0d%s", $realtime, channel,
                         sub_data[channel][92:86], sub_data[channel][85:84], tag, after_reset ? ", after the reset" : "");
                if (after_reset && (tag == TAG_FIRST || tag == TAG_HELD)) begin
                    replays++;
                    $display("MISMATCH %0.3f ns: slot %0d of parent %0d, queued or waiting at the channel reset, was sent after it",
                             $realtime, sub_data[channel][85:84], tag);
                end
                if (after_reset) begin
                    sent_after[tag] = sent_after.exists(tag) ? sent_after[tag] + 1 : 1;
                end
                done_queue[channel].push_back({sub_data[channel][92:86], sub_data[channel][85:84], 16'd0, 8'd0, 7'd0});
            end
        end
        #(0.1);
        for (int channel = 0; channel < 8; channel++) begin
            done_valid[channel] = chan_rst_n && (done_queue[channel].size() != 0);
            done_data[channel]  = done_valid[channel] ? done_queue[channel][0] : 40'd0;
        end
    end

    // ======================================================================
    // Completion port
    // ======================================================================

    int          completions [int];
    logic [7:0]  severity    [int];
    int          drop_answers;
    logic [15:0] drop_count;

    always @(posedge core_clk) begin
        if (core_rst_n && cpl_valid) begin
            if (cpl_data[63:62] == 2'b00) begin
                int tag;
                tag = cpl_data[61:53];
                completions[tag] = completions.exists(tag) ? completions[tag] + 1 : 1;
                severity[tag]    = cpl_data[45:38];
                $display("NOTE  %0.3f ns parent %0d completed, count %0d, worst severity %02h", $realtime, tag,
                         cpl_data[52:46], cpl_data[45:38]);
            end else if (cpl_data[63:62] == 2'b01 && cpl_data[61] && cpl_data[60:58] == 3'd0) begin
                drop_answers++;
                drop_count = cpl_data[15:0];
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

    // Four reads of one page on the four planes of a die of channel 0,
    // one parent of four operations: a batch of four closed by count.
    // The context carries the tag, so that every sub-op names its parent.
    task automatic send_batch(input logic [2:0] die, input logic [8:0] tag);
        for (int plane = 0; plane < 4; plane++) begin
            send({2'b00, 3'd0, 3'd0, die, 2'(plane), 12'd40, 10'd9, tag, 7'd4, 68'd0, tag});
        end
    endtask

    task automatic check(input string name, input bit condition, input string text);
        $display("%s second_discard %s: %s", condition ? "PASS" : "FAIL", name, text);
    endtask

    initial begin
        core_rst_n  = 1'b0;
        chan_rst_n  = 1'b0;
        cmd_valid   = 1'b0;
        cmd_data    = '0;
        sub_ready   = 8'hFF;
        done_valid  = 8'd0;
        replays     = 0;
        after_reset = 0;
        drop_answers = 0;
        drop_count  = 16'hFFFF;
        for (int channel = 0; channel < 8; channel++) begin
            done_data[channel] = 40'd0;
        end

        // Power-on reset and the clear sweep
        repeat (8) @(posedge chan_clk);
        core_rst_n = 1'b1;
        chan_rst_n = 1'b1;
        wait (cmd_ready);
        repeat (4) @(posedge core_clk);

        // Channel 0 takes nothing, so its queue fills: the first batch and
        // the first pair of the second leave one entry free, and the
        // second pair of the second batch waits for room.
        sub_ready[0] = 1'b0;
        send_batch(3'd0, 9'(TAG_FIRST));
        send_batch(3'd1, 9'(TAG_HELD));
        repeat (60) @(posedge core_clk);
        check("case_reached", dut.u_dispatcher.second_pending[0] === 1'b1,
              $sformatf("%0d of %0d entries of channel 0 queue used, the second pair of parent %0d waits for room",
                        QUEUE_DEPTH - dut.g_channel[0].u_chan_queue.q_room, QUEUE_DEPTH, TAG_HELD));

        // Channel reset alone in mid-traffic
        @(posedge chan_clk);
        #(0.3);
        chan_rst_n = 1'b0;
        repeat (6) @(posedge chan_clk);
        #(0.3);
        chan_rst_n   = 1'b1;
        after_reset  = 1;
        sub_ready[0] = 1'b1;

        // A new batch on the same channel at once
        send_batch(3'd2, 9'(TAG_AFTER));
        repeat (400) @(posedge core_clk);

        // Dropped completions of the north half
        send({2'b10, 1'b1, 3'd0, 122'd0});
        repeat (20) @(posedge core_clk);

        // Outcome: the queued and waiting slots are aborted, none is sent
        // after the reset, and the new batch runs normally
        check("no_send_after_reset", replays == 0,
              $sformatf("%0d sub-ops of parents %0d and %0d sent after the channel reset", replays, TAG_FIRST, TAG_HELD));
        check("aborted_once", completions.exists(TAG_FIRST) && completions[TAG_FIRST] == 1 && severity[TAG_FIRST] == 8'hFF &&
                              completions.exists(TAG_HELD) && completions[TAG_HELD] == 1 && severity[TAG_HELD] == 8'hFF,
              $sformatf("parents %0d and %0d: %0d and %0d completions with the abort severity, one each expected", TAG_FIRST, TAG_HELD,
                        completions.exists(TAG_FIRST) && severity[TAG_FIRST] == 8'hFF ? completions[TAG_FIRST] : 0,
                        completions.exists(TAG_HELD) && severity[TAG_HELD] == 8'hFF ? completions[TAG_HELD] : 0));
        check("after_reset", completions.exists(TAG_AFTER) && completions[TAG_AFTER] == 1 && severity[TAG_AFTER] == 8'h00 &&
                             sent_after.exists(TAG_AFTER) && sent_after[TAG_AFTER] == 4,
              $sformatf("parent %0d sent right after the reset: %0d sub-ops sent, %0d completions", TAG_AFTER,
                        sent_after.exists(TAG_AFTER) ? sent_after[TAG_AFTER] : 0,
                        completions.exists(TAG_AFTER) ? completions[TAG_AFTER] : 0));
        check("no_drop", drop_answers == 1 && drop_count == 16'd0,
              $sformatf("north half counted %0d dropped completions", drop_count));
        $finish;
    end

    // Time-out
    initial begin
        #(20000);
        $display("FAIL second_discard: time-out");
        $finish;
    end

endmodule

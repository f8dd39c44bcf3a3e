// ==========================================================================
// reset_hold_tb.sv : dispatcher hold after a channel reset
// ==========================================================================

`timescale 1ns/1ps

module reset_hold_tb;

    // Nominal clocks of the 900 MHz grade, in whole picoseconds
    localparam real CORE_HIGH   = 0.555;
    localparam real CORE_LOW    = 0.556;
    localparam real CHAN_HALF   = 1.111;
    localparam real CORE_PERIOD = CORE_HIGH + CORE_LOW;
    localparam real CHAN_PERIOD = 2.0 * CHAN_HALF;

    // Fill bound at the port: 9 core cycles to the queue (interface
    // specification, section 6.5), then two channel edges through the
    // write pointer synchronizer and one into the output register.
    localparam real FILL_BOUND = 9.0 * CORE_PERIOD + 3.0 * CHAN_PERIOD;

    // A queue has room only once both of its sides are out of reset. The
    // channel side leaves reset two chan_clk edges after chan_rst_n rises,
    // and the core side sees it two core_clk edges later.
    localparam real OPEN_DELAY = 2.0 * CHAN_PERIOD + 2.0 * CORE_PERIOD;

    localparam int FILL_CYCLES = 9;
    localparam int UNLIMITED   = -1;
    localparam int MARK        = 7;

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

    smolyan_mps dut (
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

    initial begin
        forever begin
            #(CORE_LOW);
            core_clk = 1'b1;
            #(CORE_HIGH);
            core_clk = 1'b0;
        end
    end

    initial begin
        #(0.37);
        forever #(CHAN_HALF) chan_clk = ~chan_clk;
    end

    // ======================================================================
    // Channel controllers
    // ======================================================================

    // Each takes every sub-op and returns its completion with status 0 at
    // the next edge, unless release_left holds it. A channel reset clears
    // it (interface specification, section 4.2).
    logic [127:0] taken      [8][$];
    realtime      taken_rise [8][$];
    logic [39:0]  held       [8][$];
    int           accept_left  [8];
    int           release_left [8];
    realtime      rise_time    [8];
    logic [7:0]   previous_sub_valid = 8'd0;

    always @(sub_valid) begin
        for (int channel = 0; channel < 8; channel++) begin
            if (sub_valid[channel] === 1'b1 && previous_sub_valid[channel] !== 1'b1) begin
                rise_time[channel] = $realtime;
            end
        end
        previous_sub_valid = sub_valid;
    end

    always @(posedge chan_clk) begin
        for (int channel = 0; channel < 8; channel++) begin
            if (!chan_rst_n) begin
                held[channel].delete();
            end else begin
                if (done_valid[channel] && done_ready[channel]) begin
                    void'(held[channel].pop_front());
                    if (release_left[channel] > 0) begin
                        release_left[channel]--;
                    end
                end
                if (sub_valid[channel] && sub_ready[channel]) begin
                    taken[channel].push_back(sub_data[channel]);
                    taken_rise[channel].push_back(rise_time[channel]);
                    held[channel].push_back({sub_data[channel][92:86], sub_data[channel][85:84], 16'h0000, 15'd0});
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

    always @(negedge chan_rst_n) begin
        sub_ready  = 8'd0;
        done_valid = 8'd0;
    end

    // ======================================================================
    // Completion port
    // ======================================================================

    int          parent_count [int];
    logic [7:0]  parent_worst [int];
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
            end else if (cpl_data[63:62] == 2'b01 && cpl_data[61]) begin
                answers++;
                counter_answer = cpl_data[15:0];
            end else begin
                error_words++;
            end
        end
    end

    // ======================================================================
    // Commands
    // ======================================================================

    // Sends a descriptor once edges core edges have passed, or at once
    // for 0, and gives the time of cycle 0 and the edges it waited
    task automatic send_after(input logic [127:0] descriptor, input int edges, output realtime cycle_zero,
                              output int waited);
        if (edges > 0) begin
            repeat (edges) @(posedge core_clk);
            #(0.1);
        end
        cmd_valid = 1'b1;
        cmd_data  = descriptor;
        waited    = 0;
        do begin
            @(posedge core_clk);
            waited++;
        end while (!cmd_ready);
        cycle_zero = $realtime;
        #(0.1);
        cmd_valid = 1'b0;
    endtask

    task automatic send(input logic [127:0] descriptor);
        realtime ignored_time;
        int      ignored_edges;
        @(posedge core_clk);
        #(0.1);
        send_after(descriptor, 0, ignored_time, ignored_edges);
    endtask

    function automatic logic [127:0] page_op(input logic [2:0] opcode, input int channel, input int die, input int plane,
                                             input int tag, input int count);
        return {2'b00, opcode, 3'(channel), 3'(die), 2'(plane), 12'd40, 10'd9, 9'(tag), 7'(count), 60'd0, 8'(MARK), 9'(tag)};
    endfunction

    function automatic bit is_single(input logic [127:0] word, input int channel, input int die, input int tag);
        return word[127:126] == 2'b00 && word[125:123] == 3'd5 && word[122:120] == 3'(channel) &&
               word[119:117] == 3'(die) && word[85:77] == 9'd0 && word[76:0] == {60'd0, 8'(MARK), 9'(tag)};
    endfunction

    task automatic query_counter(input logic [2:0] select);
        answers = 0;
        send({2'b10, 1'b1, select, 122'd0});
        repeat (20) @(posedge core_clk);
    endtask

    task automatic wait_ready;
        for (int cycle = 0; cycle < 1000 && !(core_rst_n && cmd_ready); cycle++) begin
            @(posedge core_clk);
        end
    endtask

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

    task automatic power_on;
        @(posedge core_clk);
        #(0.3);
        core_rst_n = 1'b0;
        chan_rst_n = 1'b0;
        #(20.0);
        @(posedge core_clk);
        #(0.3);
        core_rst_n = 1'b1;
        chan_rst_n = 1'b1;
        @(posedge core_clk);
        wait_ready();
        repeat (4) @(posedge core_clk);
    endtask

    // chan_rst_n low for 20 ns and released 0.4 ns after a core edge, or
    // for the least length, 10 ns (integration notes, section 3)
    task automatic channel_reset(input bit short_reset, output realtime release_time);
        @(posedge chan_clk);
        #(0.3);
        chan_rst_n = 1'b0;
        if (short_reset) begin
            #(10.0);
        end else begin
            #(20.0);
            @(posedge core_clk);
            #(0.4);
        end
        chan_rst_n   = 1'b1;
        release_time = $realtime;
    endtask

    // Fall of chan_rst_n, the first core edge with it low and the third
    // core edge after it rises
    realtime reset_fall;
    realtime reset_low_edge;
    realtime reset_open_edge;

    always @(negedge chan_rst_n) begin
        reset_fall = $realtime;
        @(posedge core_clk);
        reset_low_edge = $realtime;
    end

    always @(posedge chan_rst_n) begin
        repeat (3) @(posedge core_clk);
        reset_open_edge = $realtime;
    end

    // ======================================================================
    // Checks
    // ======================================================================

    int passed;
    int failed;

    task automatic check(input string name, input bit condition, input string text);
        $display("%s reset_hold %s: %s", condition ? "PASS" : "FAIL", name, text);
        if (condition) begin
            passed++;
        end else begin
            failed++;
        end
    endtask

    // Port latency of one single from its cycle 0, its bound, and block
    // counter 2 read after its parent completed
    realtime worst_idle_latency;
    int      worst_idle_counter;
    int      idle_failures;

    task automatic judge_single(input string name, input int channel, input int tag, input int first,
                                input realtime cycle_zero, input realtime open_time, input string context_text);
        realtime latency;
        realtime bound;
        int      fill;
        bit      sent;
        bit      right;
        wait_taken(channel, first + 1, 600);
        wait_parent(tag, 400);
        repeat (4) @(posedge core_clk);
        query_counter(3'd2);
        fill    = answers == 1 ? int'(counter_answer) : -1;
        sent    = taken[channel].size() == first + 1 && is_single(taken[channel][first], channel, 1, tag);
        latency = sent ? taken_rise[channel][first] - cycle_zero : -1.0;
        bound   = FILL_BOUND + ((open_time > cycle_zero) ? open_time - cycle_zero : 0.0);
        right   = sent && latency <= bound && fill >= 0 && fill <= FILL_CYCLES &&
                  parent_count.exists(tag) && parent_count[tag] == 1 && parent_worst[tag] == 8'h00;
        check(name, right, $sformatf("%s; channel %0d: %s, bound %0.3f ns; block counter 2 reads %0d, at most %0d; parent %0d %s",
                                     context_text, channel,
                                     sent ? $sformatf("cycle 0 to the port %0.3f ns", latency) : "no sub-op at the port",
                                     bound, fill, FILL_CYCLES, tag,
                                     parent_count.exists(tag) ? $sformatf("completed %0d times, worst severity %02h",
                                                                          parent_count[tag], parent_worst[tag]) :
                                                                "never completed"));
        if (sent && latency > worst_idle_latency) begin
            worst_idle_latency = latency;
        end
        if (fill > worst_idle_counter) begin
            worst_idle_counter = fill;
        end
        idle_failures += !right;
    endtask

    // ======================================================================
    // Case A: channel reset alone, idle, one single k cycles after it
    // ======================================================================

    task automatic idle_point(input int k);
        int      channel;
        int      tag;
        int      first;
        int      waited;
        realtime release_time;
        realtime cycle_zero;
        channel = k % 8;
        tag     = 1 + k;
        first   = taken[channel].size();
        parent_count.delete();
        channel_reset(1'b0, release_time);
        send_after(page_op(3'd5, channel, 1, 0, tag, 1), k, cycle_zero, waited);
        judge_single($sformatf("a_k%0d", k), channel, tag, first, cycle_zero, release_time + OPEN_DELAY,
                     $sformatf("taken %0d core cycles after chan_rst_n rose, %0.3f ns after it",
                               k + waited - 1, cycle_zero - release_time));
    endtask

    // ======================================================================
    // Case B: power-on with core_rst_n released first
    // ======================================================================

    task automatic power_on_point(input int index, input real lag);
        int      channel;
        int      tag;
        int      first;
        realtime core_release;
        realtime chan_release;
        realtime cycle_zero;
        channel = index % 8;
        tag     = 200 + index;
        first   = taken[channel].size();
        @(posedge core_clk);
        #(0.3);
        core_rst_n = 1'b0;
        chan_rst_n = 1'b0;
        cmd_valid  = 1'b1;
        cmd_data   = page_op(3'd5, channel, 1, 0, tag, 1);
        #(20.0);
        @(posedge core_clk);
        #(0.3);
        core_rst_n   = 1'b1;
        core_release = $realtime;
        parent_count.delete();
        fork
            begin
                #(lag);
                chan_rst_n   = 1'b1;
                chan_release = $realtime;
            end
            begin
                for (int cycle = 0; cycle < 1000; cycle++) begin
                    @(posedge core_clk);
                    if (cmd_ready) begin
                        break;
                    end
                end
                cycle_zero = $realtime;
                #(0.1);
                cmd_valid = 1'b0;
            end
        join
        judge_single($sformatf("b_lag_%0dps", int'(lag * 1000.0)), channel, tag, first, cycle_zero, chan_release + OPEN_DELAY,
                     $sformatf("chan_rst_n %0.3f ns after core_rst_n; single taken in the first cycle of cmd_ready, %0.3f ns after core_rst_n rose",
                               chan_release - core_release, cycle_zero - core_release));
    endtask

    // ======================================================================
    // Sub-ops outstanding at a channel reset
    // ======================================================================

    // Hold of the dispatcher in core cycles, counted from the first core
    // edge with chan_rst_n low, for a half without and with aborts
    // (interface specification, section 6.9)
    localparam int HOLD_IDLE  = 9;
    localparam int HOLD_ABORT = 11;

    // The controllers of the channels with a count take every sub-op and
    // hold its completion; the channel reset aborts them all. A single
    // for new_channel is sent in the first core cycle after the release.
    //
    // An abort that waits for queue room lengthens the hold, so the
    // workload gives none. Four singles of a channel make one parent,
    // because two parent completions a cycle, one from each half, would
    // back up from the completion port into the counter queues. North
    // tags are even and south tags odd, so the halves never share a
    // counter bank. A single's abort writes its status word once, and
    // the four-plane batch gives four entries, below a status queue's 6.
    task automatic abort_point(input string name, input int counts [8], input bit four_plane, input bit short_reset,
                               input int new_channel);
        int      aborts [2];
        int      tags [$];
        int      next_tag [2];
        int      most;
        int      first;
        int      waited;
        int      new_tag;
        int      held_total;
        int      hold_cycles;
        bit      right;
        bit      sent;
        realtime release_time;
        realtime cycle_zero;
        realtime arrival;
        realtime hold_end;
        realtime latest;
        string   layout;

        power_on();
        parent_count.delete();
        for (int channel = 0; channel < 8; channel++) begin
            accept_left[channel]  = UNLIMITED;
            release_left[channel] = UNLIMITED;
        end
        aborts   = '{0, 0};
        next_tag = '{300, 301};
        layout   = "";
        for (int channel = 0; channel < 8; channel++) begin
            int half;
            if (counts[channel] == 0) begin
                continue;
            end
            half = channel / 4;
            release_left[channel] = 0;
            layout = {layout, layout == "" ? "" : ", ", $sformatf("%0d at channel %0d", four_plane ? 4 : counts[channel], channel)};
            if (four_plane) begin
                for (int plane = 0; plane < 4; plane++) begin
                    send(page_op(3'd0, channel, 2, plane, next_tag[half], 4));
                end
                tags.push_back(next_tag[half]);
                next_tag[half] += 2;
                aborts[half]   += 4;
            end else begin
                for (int single = 0; single < counts[channel]; single++) begin
                    int group;
                    group = counts[channel] - (single / 4) * 4;
                    send(page_op(3'd5, channel, single % 8, 0, next_tag[half], group < 4 ? group : 4));
                    aborts[half]++;
                    if (single % 4 == 3 || single == counts[channel] - 1) begin
                        tags.push_back(next_tag[half]);
                        next_tag[half] += 2;
                    end
                end
            end
        end
        for (int channel = 0; channel < 8; channel++) begin
            if (counts[channel] != 0) begin
                wait_taken(channel, taken[channel].size() + (four_plane ? 4 : counts[channel]), 0);
            end
        end
        repeat (200) @(posedge core_clk);
        held_total = 0;
        for (int channel = 0; channel < 8; channel++) begin
            held_total += held[channel].size();
        end
        right = held_total == aborts[0] + aborts[1];

        new_tag = 450;
        first   = taken[new_channel].size();
        channel_reset(short_reset, release_time);
        for (int channel = 0; channel < 8; channel++) begin
            release_left[channel] = UNLIMITED;
        end
        send_after(page_op(3'd5, new_channel, 1, 0, new_tag, 1), 0, cycle_zero, waited);
        wait_taken(new_channel, first + 1, 2000);
        foreach (tags[index]) begin
            wait_parent(tags[index], 2000);
        end
        wait_parent(new_tag, 400);
        repeat (20) @(posedge core_clk);

        foreach (tags[index]) begin
            right &= parent_count.exists(tags[index]) && parent_count[tags[index]] == 1 && parent_worst[tags[index]] == 8'hFF;
        end
        sent  = taken[new_channel].size() == first + 1 && is_single(taken[new_channel][first], new_channel, 1, new_tag);
        right &= sent && parent_count.exists(new_tag) && parent_count[new_tag] == 1 && parent_worst[new_tag] == 8'h00;
        check({name, "_aborts"}, right,
              $sformatf("%0d north and %0d south sub-ops held (%s): each parent completed once with worst severity FFh; the single to channel %0d completed once with 00h",
                        aborts[0], aborts[1], layout, new_channel));

        // The hold ends 9 or 11 + A core cycles after the first edge with
        // chan_rst_n low, for the half with most aborts, and never before
        // the third edge after the release. The single waits on its ready
        // list, so the end of the hold stands for its cycle 0 in the fill
        // bound, as the queue room does in case A.
        most        = aborts[0] > aborts[1] ? aborts[0] : aborts[1];
        hold_cycles = most == 0 ? HOLD_IDLE : HOLD_ABORT + most;
        hold_end    = reset_low_edge + hold_cycles * CORE_PERIOD;
        if (reset_open_edge > hold_end) begin
            hold_end = reset_open_edge;
        end
        latest  = (cycle_zero > hold_end ? cycle_zero : hold_end) + FILL_BOUND;
        arrival = taken[new_channel].size() > first ? taken_rise[new_channel][first] : -1.0;
        check({name, "_hold"}, arrival >= 0.0 && arrival <= latest,
              $sformatf("chan_rst_n low %0.3f ns; %0d aborts in the larger half, hold of %0d core cycles, ends %0.1f core cycles after the first edge with chan_rst_n low (%s); single to channel %0d %s, latest %0.1f",
                        release_time - reset_fall,
                        most, hold_cycles, (hold_end - reset_low_edge) / CORE_PERIOD,
                        hold_end == reset_open_edge ? "the release sets it" : "the aborts set it", new_channel,
                        arrival >= 0.0 ? $sformatf("at its port %0.1f core cycles after that edge", (arrival - reset_low_edge) / CORE_PERIOD) :
                                         "never at its port",
                        (latest - reset_low_edge) / CORE_PERIOD));
        if (arrival >= 0.0) begin
            $display("FIGURE reset_hold hold_%s %0d aborts in the larger half: new sub-op at the port %0.1f core cycles after the first edge with chan_rst_n low, bound %0.1f (hold end %0.1f), margin %0.3f ns; %0.1f core cycles after chan_rst_n rose",
                     name, most, (arrival - reset_low_edge) / CORE_PERIOD, (latest - reset_low_edge) / CORE_PERIOD,
                     (hold_end - reset_low_edge) / CORE_PERIOD, latest - arrival, (arrival - release_time) / CORE_PERIOD);
        end else begin
            $display("FIGURE reset_hold hold_%s none: the new sub-op never reached the port", name);
        end
    endtask

    // ======================================================================
    // Sequence
    // ======================================================================

    initial begin
        real lags [$];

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
        #(5.0);
        power_on();
        query_counter(3'd2);

        // Case A, every cycle to 20, then every fifth to 150
        worst_idle_latency = 0.0;
        worst_idle_counter = 0;
        idle_failures      = 0;
        for (int k = 0; k <= 150; k += (k < 20) ? 1 : 5) begin
            idle_point(k);
        end
        $display("FIGURE reset_hold idle_channel_reset worst latency %0.3f ns, worst block counter 2 %0d, %0d points failed",
                 worst_idle_latency, worst_idle_counter, idle_failures);

        // Case B
        worst_idle_latency = 0.0;
        worst_idle_counter = 0;
        idle_failures      = 0;
        lags = {1.5, 2.5, 5.0, 10.0, 20.0, 40.0, 60.0, 80.0, 100.0, 120.0, 140.0, 160.0, 180.0, 200.0};
        foreach (lags[index]) begin
            power_on_point(index, lags[index]);
        end
        $display("FIGURE reset_hold power_on_core_first worst latency %0.3f ns, worst block counter 2 %0d, %0d points failed",
                 worst_idle_latency, worst_idle_counter, idle_failures);

        // Aborts against the hold length, sub-ops held at channels 0 to 7
        abort_point("one", '{0, 1, 0, 0, 0, 0, 0, 0}, 1'b0, 1'b0, 2);
        abort_point("batch", '{0, 1, 0, 0, 0, 0, 0, 0}, 1'b1, 1'b0, 2);
        abort_point("credits", '{0, 16, 0, 0, 0, 0, 0, 0}, 1'b0, 1'b0, 2);
        abort_point("halves", '{0, 16, 0, 0, 0, 16, 0, 0}, 1'b0, 1'b0, 2);

        // Least reset length, so that the aborts set the end of the hold
        abort_point("short_north", '{16, 16, 0, 0, 0, 0, 0, 0}, 1'b0, 1'b1, 2);
        abort_point("short_south", '{0, 0, 0, 0, 0, 16, 0, 0}, 1'b0, 1'b1, 2);
        abort_point("short_halves", '{16, 16, 0, 0, 16, 16, 0, 0}, 1'b0, 1'b1, 2);
        abort_point("short_uneven", '{0, 8, 0, 0, 16, 16, 0, 0}, 1'b0, 1'b1, 2);

        check("no_error_words", error_words == 0, $sformatf("%0d error words on the completion port", error_words));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Time-out
    initial begin
        #(200000);
        $display("FAIL reset_hold: time-out");
        $finish;
    end

endmodule

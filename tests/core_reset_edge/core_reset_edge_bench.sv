// ==========================================================================
// core_reset_edge_bench.sv : channel handshakes at a core reset
// ==========================================================================

`timescale 1ns/1ps

module core_reset_edge_bench #(
    parameter string GRADE     = "grade_900",
    parameter real   CORE_HIGH = 0.555,
    parameter real   CORE_LOW  = 0.556,
    parameter real   CHAN_HALF = 1.111
) ();

    localparam real CORE_PERIOD = CORE_HIGH + CORE_LOW;
    localparam real CHAN_PERIOD = 2.0 * CHAN_HALF;

    // The controller's register sees a block output as it was this long
    // before its edge (integration notes, section 4), and drives its own
    // outputs this long after the edge.
    localparam real OUTSIDE = 1.0;
    localparam real DRIVE   = 0.1;

    // Fill bound at the port: 9 core cycles to the queue (interface
    // specification, section 6.5), then two channel edges through the
    // write pointer synchronizer and one into the output register.
    localparam real FILL_BOUND = 9.0 * CORE_PERIOD + 3.0 * CHAN_PERIOD;

    localparam int UNLIMITED = -1;
    localparam int MARK_OLD  = 1;
    localparam int MARK_NEW  = 2;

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

    // Clocks in whole picoseconds, in a fixed ratio of two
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

    int core_cycle;

    always @(posedge core_clk) begin
        core_cycle++;
    end

    // ======================================================================
    // Block outputs as the controllers' registers see them
    // ======================================================================

    logic [7:0]   seen_sub_valid  = 8'd0;
    logic [7:0]   seen_done_ready = 8'd0;
    logic [127:0] seen_sub_data [8];

    always @(sub_valid) begin
        seen_sub_valid <= #(OUTSIDE) sub_valid;
    end

    always @(done_ready) begin
        seen_done_ready <= #(OUTSIDE) done_ready;
    end

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : outside_view
            always @(sub_data[port]) begin
                seen_sub_data[port] <= #(OUTSIDE) sub_data[port];
            end
        end
    endgenerate

    // ======================================================================
    // Channel controllers
    // ======================================================================

    // Each takes as many sub-ops as accept_left allows and returns as many
    // completions as release_left allows, in the order taken. The status
    // of a completion is 8000h for a sub-op sent before the core reset and
    // 0000h for one sent after it. A channel reset clears a controller, a
    // core reset does not (integration notes, section 3).
    logic [127:0] taken          [8][$];
    realtime      taken_rise     [8][$];
    logic [39:0]  held           [8][$];
    int           held_mark      [8][$];
    realtime      delivered_time [8][$];
    int           delivered_mark [8][$];
    int           accept_left    [8];
    int           release_left   [8];
    realtime      rise_time      [8];

    always @(posedge chan_clk) begin
        for (int channel = 0; channel < 8; channel++) begin
            if (!chan_rst_n) begin
                held[channel].delete();
                held_mark[channel].delete();
            end else begin
                if (done_valid[channel] && seen_done_ready[channel]) begin
                    void'(held[channel].pop_front());
                    delivered_mark[channel].push_back(held_mark[channel].pop_front());
                    delivered_time[channel].push_back($realtime);
                    if (release_left[channel] > 0) begin
                        release_left[channel]--;
                    end
                end
                if (sub_ready[channel] && seen_sub_valid[channel]) begin
                    logic [127:0] word;
                    int           mark;
                    word = seen_sub_data[channel];
                    mark = word[81] ? 0 : int'(word[16:9]);
                    taken[channel].push_back(word);
                    taken_rise[channel].push_back(rise_time[channel]);
                    held[channel].push_back({word[92:86], word[85:84], (mark == MARK_OLD) ? 16'h8000 : 16'h0000, 15'd0});
                    held_mark[channel].push_back(mark);
                    if (accept_left[channel] > 0) begin
                        accept_left[channel]--;
                    end
                end
            end
        end
        #(DRIVE);
        for (int channel = 0; channel < 8; channel++) begin
            sub_ready[channel]  = chan_rst_n && (accept_left[channel] != 0);
            done_valid[channel] = chan_rst_n && (held[channel].size() != 0) && (release_left[channel] != 0);
            done_data[channel]  = done_valid[channel] ? held[channel][0] : 40'd0;
        end
    end

    // Reset with the block
    always @(negedge chan_rst_n) begin
        sub_ready  = 8'd0;
        done_valid = 8'd0;
    end

    // ======================================================================
    // Channel ports: changes between edges, and closed in a core reset
    // ======================================================================

    // Every change of a channel handshake output must fall on a rising
    // chan_clk edge, except while chan_rst_n is low. From the second
    // chan_clk edge of a core reset until cmd_ready rises after the clear
    // sweep, the outputs must be low as seen at the edge and 1.0 ns before.
    bit         judging;
    realtime    last_chan_edge;
    logic [7:0] previous_sub_valid  = 8'd0;
    logic [7:0] previous_done_ready = 8'd0;
    int         off_edge_changes;
    bit         reset_window;
    int         reset_edges;
    int         closed_faults;

    always @(sub_valid or done_ready) begin
        logic [7:0] changed;
        changed = (sub_valid ^ previous_sub_valid) | (done_ready ^ previous_done_ready);
        for (int channel = 0; channel < 8; channel++) begin
            if (sub_valid[channel] === 1'b1 && previous_sub_valid[channel] !== 1'b1) begin
                rise_time[channel] = $realtime;
            end
        end
        if (judging && chan_rst_n === 1'b1 && changed != 8'd0 && ($realtime - last_chan_edge) > 0.0005) begin
            off_edge_changes++;
            $display("NOTE  %s %0.3f ns: sub_valid %b to %b, done_ready %b to %b, %0.3f ns after a chan_clk edge", GRADE,
                     $realtime, previous_sub_valid, sub_valid, previous_done_ready, done_ready, $realtime - last_chan_edge);
        end
        previous_sub_valid  = sub_valid;
        previous_done_ready = done_ready;
    end

    always @(negedge core_rst_n) begin
        reset_window = 1'b1;
        reset_edges  = 0;
    end

    always @(posedge chan_clk) begin
        last_chan_edge = $realtime;
        if (reset_window) begin
            reset_edges++;
            if (judging && reset_edges >= 2 && chan_rst_n &&
                ((seen_sub_valid | seen_done_ready | sub_valid | done_ready) !== 8'd0)) begin
                closed_faults++;
                $display("NOTE  %s %0.3f ns: chan_clk edge %0d of a core reset, sub_valid %b done_ready %b, 1.0 ns before %b %b",
                         GRADE, $realtime, reset_edges, sub_valid, done_ready, seen_sub_valid, seen_done_ready);
            end
        end
    end

    always @(posedge core_clk) begin
        if (reset_window && core_rst_n && cmd_ready) begin
            reset_window = 1'b0;
        end
    end

    // ======================================================================
    // Completion port
    // ======================================================================

    int          parent_count [int];
    logic [7:0]  parent_worst [int];
    realtime     parent_time  [int];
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
                parent_time[tag]  = $realtime;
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

    task automatic send(input logic [127:0] descriptor, output realtime taken_time);
        @(posedge core_clk);
        #(0.1);
        cmd_valid = 1'b1;
        cmd_data  = descriptor;
        do begin
            @(posedge core_clk);
        end while (!cmd_ready);
        taken_time = $realtime;
        #(0.1);
        cmd_valid = 1'b0;
    endtask

    // Page operation; the host context carries a mark and the tag
    function automatic logic [127:0] page_op(input logic [2:0] opcode, input int channel, input int die, input int tag,
                                             input int mark);
        return {2'b00, opcode, 3'(channel), 3'(die), 2'd0, 12'd40, 10'd9, 9'(tag), 7'd1, 60'd0, 8'(mark), 9'(tag)};
    endfunction

    function automatic bit is_sub_op(input logic [127:0] word, input int channel, input int die, input int tag,
                                     input int mark);
        return word[127:126] == 2'b00 && word[125:123] == 3'd5 && word[122:120] == 3'(channel) &&
               word[119:117] == 3'(die) && word[85:84] == 2'd0 && word[83:82] == 2'd0 && word[81:77] == 5'd0 &&
               word[76:0] == {60'd0, 8'(mark), 9'(tag)};
    endfunction

    task automatic query_counter(input logic [2:0] select);
        realtime ignored;
        answers = 0;
        send({2'b10, 1'b1, select, 122'd0}, ignored);
        repeat (20) @(posedge core_clk);
    endtask

    // Waits for the first core edge with cmd_ready high
    task automatic wait_ready;
        for (int cycle = 0; cycle < 1000 && !(core_rst_n && cmd_ready); cycle++) begin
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

    // ======================================================================
    // Checks
    // ======================================================================

    int    passed;
    int    failed;
    bit    finished;
    bit    point_verbose;
    string point_name;
    string point_faults;

    task automatic check(input string name, input bit condition, input string text);
        $display("%s core_reset_edge %s_%s: %s", condition ? "PASS" : "FAIL", GRADE, name, text);
        if (condition) begin
            passed++;
        end else begin
            failed++;
        end
    endtask

    // A check of a case stands alone; those of a sweep point are gathered
    // into one verdict for the point.
    task automatic point_check(input string item, input bit condition, input string text);
        if (point_verbose) begin
            check({point_name, "_", item}, condition, text);
        end else if (!condition) begin
            point_faults = {point_faults, point_faults == "" ? "" : "; ", item, " (", text, ")"};
        end
    endtask

    function automatic int old_tag(input int channel);
        return 1 + 2 * channel;
    endfunction

    function automatic int new_tag(input int channel);
        return 2 + 2 * channel;
    endfunction

    // ======================================================================
    // One core reset
    // ======================================================================

    // The controllers of sub_channels hold their ready low while an old
    // sub-op waits at the port, and raise it just after edge E; those of
    // done_channels hold the completion of an old sub-op and raise their
    // valid just after edge E. core_rst_n falls offset ns before edge E+1
    // and is held low for 20 ns. After the clear sweep, one new sub-op on
    // each channel. The controllers hold every completion for 80 core
    // cycles, then return only the old ones for 60, then the rest.
    int point_inconsistent;

    task automatic edge_point(input real offset, input int sub_channels [$], input int done_channels [$]);
        int      channels [$];
        int      first [8];
        int      after [8];
        int      owes  [8];
        int      delivered_first [8];
        realtime new_time [8];
        realtime edge_time;
        realtime fall_time;
        int      off_before;
        int      closed_before;
        bit      reached;
        bit      consistent;
        string   held_text;

        channels = {sub_channels, done_channels};
        power_on();
        parent_count.delete();
        for (int channel = 0; channel < 8; channel++) begin
            accept_left[channel]  = UNLIMITED;
            release_left[channel] = UNLIMITED;
        end
        foreach (sub_channels[index]) begin
            accept_left[sub_channels[index]]  = 0;
            release_left[sub_channels[index]] = 0;
        end
        foreach (done_channels[index]) begin
            release_left[done_channels[index]] = 0;
        end

        // Old sub-ops, one a channel
        foreach (channels[index]) begin
            realtime ignored;
            first[channels[index]] = taken[channels[index]].size();
            send(page_op(3'd5, channels[index], 0, old_tag(channels[index]), MARK_OLD), ignored);
        end
        for (int cycle = 0; cycle < 200; cycle++) begin
            reached = 1'b1;
            foreach (sub_channels[index]) begin
                reached &= sub_valid[sub_channels[index]] === 1'b1;
            end
            foreach (done_channels[index]) begin
                reached &= taken[done_channels[index]].size() == first[done_channels[index]] + 1;
            end
            if (reached) begin
                break;
            end
            @(posedge core_clk);
        end
        repeat (6) @(posedge core_clk);
        foreach (sub_channels[index]) begin
            reached &= taken[sub_channels[index]].size() == first[sub_channels[index]];
        end
        point_check("reached", reached, "old sub-ops waiting at the sub-op ports and held at the done channels' controllers");

        // Handshakes raised just after edge E, core_rst_n falling before E+1
        off_before    = off_edge_changes;
        closed_before = closed_faults;
        @(posedge chan_clk);
        #(0.5);
        foreach (sub_channels[index]) begin
            accept_left[sub_channels[index]] = 1;
        end
        foreach (done_channels[index]) begin
            release_left[done_channels[index]] = 1;
        end
        @(posedge chan_clk);
        edge_time = $realtime;
        #(CHAN_PERIOD - offset);
        core_rst_n = 1'b0;
        fall_time  = $realtime;
        #(20.0);
        @(posedge core_clk);
        #(0.3);
        core_rst_n = 1'b1;
        @(posedge core_clk);
        wait_ready();
        repeat (10) @(posedge core_clk);

        // What each controller owes after the reset
        held_text = "";
        foreach (channels[index]) begin
            int channel;
            channel = channels[index];
            owes[channel] = held[channel].size();
            held_text = {held_text, $sformatf(" ch%0d %s", channel, owes[channel] != 0 ? "owes" : "clear")};
        end
        $display("NOTE  %s %s: core_rst_n fell %0.3f ns before edge E+1 (%0.3f ns); after the sweep%s", GRADE, point_name,
                 edge_time + CHAN_PERIOD - fall_time, edge_time + CHAN_PERIOD, held_text);

        // New sub-ops, completions held
        foreach (channels[index]) begin
            accept_left[channels[index]]  = UNLIMITED;
            release_left[channels[index]] = 0;
            after[channels[index]]        = taken[channels[index]].size();
        end
        foreach (channels[index]) begin
            send(page_op(3'd5, channels[index], 1, new_tag(channels[index]), MARK_NEW), new_time[channels[index]]);
        end
        repeat (80) @(posedge core_clk);
        consistent = 1'b1;
        foreach (channels[index]) begin
            int channel;
            bit right;
            channel = channels[index];
            if (owes[channel] == 0) begin
                right = taken[channel].size() == after[channel] + 1 &&
                        is_sub_op(taken[channel][after[channel]], channel, 1, new_tag(channel), MARK_NEW) &&
                        taken_rise[channel][after[channel]] - new_time[channel] <= FILL_BOUND;
                point_check($sformatf("ch%0d_new_sub_op", channel), right,
                            $sformatf("controller owes nothing; %0d sub-ops sent, %s ns from cycle 0 to the port, bound %0.3f ns",
                                      taken[channel].size() - after[channel],
                                      taken[channel].size() > after[channel] ?
                                          $sformatf("%0.3f", taken_rise[channel][after[channel]] - new_time[channel]) : "no",
                                      FILL_BOUND));
            end else begin
                right = taken[channel].size() == after[channel];
                point_check($sformatf("ch%0d_drain_holds", channel), right,
                            $sformatf("controller owes the old completion; %0d sub-ops sent in 80 core cycles, 0 expected",
                                      taken[channel].size() - after[channel]));
            end
            consistent &= right;
        end

        // The old completions alone, then every completion, in order
        foreach (channels[index]) begin
            delivered_first[channels[index]] = delivered_time[channels[index]].size();
            release_left[channels[index]]    = owes[channels[index]];
        end
        repeat (60) @(posedge core_clk);
        foreach (channels[index]) begin
            int channel;
            bit right;
            channel = channels[index];
            right   = !parent_count.exists(new_tag(channel));
            point_check($sformatf("ch%0d_parent_waits", channel), right,
                        $sformatf("parent %0d %s while the controller held its completion", new_tag(channel),
                                  right ? "did not complete" : "completed"));
            consistent &= right;
            release_left[channel] = UNLIMITED;
        end
        for (int cycle = 0; cycle < 400; cycle++) begin
            bit all_done;
            all_done = 1'b1;
            foreach (channels[index]) begin
                all_done &= parent_count.exists(new_tag(channels[index]));
            end
            if (all_done) begin
                break;
            end
            @(posedge core_clk);
        end
        repeat (30) @(posedge core_clk);

        foreach (channels[index]) begin
            int      channel;
            bit      right;
            realtime own_time;
            realtime stale_time;
            channel    = channels[index];
            own_time   = -1.0;
            stale_time = -1.0;
            for (int entry = delivered_first[channel]; entry < delivered_time[channel].size(); entry++) begin
                if (delivered_mark[channel][entry] == MARK_NEW) begin
                    own_time = delivered_time[channel][entry];
                end else if (delivered_mark[channel][entry] == MARK_OLD) begin
                    stale_time = delivered_time[channel][entry];
                end
            end
            if (owes[channel] != 0) begin
                right = stale_time >= 0.0 && taken[channel].size() == after[channel] + 1 &&
                        is_sub_op(taken[channel][after[channel]], channel, 1, new_tag(channel), MARK_NEW) &&
                        taken_rise[channel][after[channel]] > stale_time &&
                        taken_rise[channel][after[channel]] - stale_time <= FILL_BOUND;
                point_check($sformatf("ch%0d_drain_ends", channel), right,
                            $sformatf("stale completion %s; %0d sub-ops sent, %s ns after it, bound %0.3f ns",
                                      stale_time >= 0.0 ? "returned" : "not returned", taken[channel].size() - after[channel],
                                      (stale_time >= 0.0 && taken[channel].size() > after[channel]) ?
                                          $sformatf("%0.3f", taken_rise[channel][after[channel]] - stale_time) : "none",
                                      FILL_BOUND));
                consistent &= right;
            end
            right = parent_count.exists(new_tag(channel)) && parent_count[new_tag(channel)] == 1 &&
                    parent_worst[new_tag(channel)] == 8'h00 && own_time >= 0.0 &&
                    parent_time[new_tag(channel)] > own_time;
            point_check($sformatf("ch%0d_new_parent", channel), right,
                        parent_count.exists(new_tag(channel)) ?
                            $sformatf("parent %0d completed %0d times, worst severity %02h, %s its own completion was returned",
                                      new_tag(channel), parent_count[new_tag(channel)], parent_worst[new_tag(channel)],
                                      (own_time >= 0.0 && parent_time[new_tag(channel)] > own_time) ? "after" : "before") :
                            $sformatf("parent %0d never completed", new_tag(channel)));
            consistent &= right;
            right = !parent_count.exists(old_tag(channel));
            point_check($sformatf("ch%0d_old_parent", channel), right,
                        $sformatf("parent %0d from before the reset %s", old_tag(channel),
                                  right ? "never completed" : "completed"));
            consistent &= right;
        end

        // Stale completions never reach the completion units
        query_counter(3'd0);
        begin
            bit right;
            logic [15:0] north;
            north = counter_answer;
            right = answers == 1;
            query_counter(3'd1);
            right &= answers == 1 && north == 16'd0 && counter_answer == 16'd0;
            point_check("dropped", right, $sformatf("completions dropped as not outstanding: north %0d, south %0d, 0 expected",
                                                    north, counter_answer));
            consistent &= right;
        end

        // Port rules of the channel handshakes
        point_check("ports_on_edges", off_edge_changes == off_before,
                    $sformatf("%0d changes of a channel handshake output between chan_clk edges", off_edge_changes - off_before));
        point_check("low_from_second_edge", closed_faults == closed_before,
                    $sformatf("%0d chan_clk edges from the second of the core reset with a handshake output high",
                              closed_faults - closed_before));
        if (!consistent) begin
            point_inconsistent++;
        end
    endtask

    // ======================================================================
    // Sequence
    // ======================================================================

    initial begin
        int off_edge_points;
        int points;
        int closed_points;
        string inconsistent_offsets;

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
        judging = 1'b1;

        // Case A: the completion handshake on channel 0, 300 ps
        point_verbose = 1'b1;
        point_name    = "case_a";
        edge_point(0.300, {}, {0});

        // Case B: the sub-op handshake on channel 0, 300 ps
        point_name = "case_b";
        edge_point(0.300, {0}, {});

        // Sweep of the fall over the channel period, both handshakes on
        // one channel of each half, the channels moving with each point
        point_verbose        = 1'b0;
        off_edge_points      = 0;
        closed_points        = 0;
        point_inconsistent   = 0;
        inconsistent_offsets = "";
        for (int index = 0; 0.035 + 0.05 * index < CHAN_PERIOD; index++) begin
            real offset;
            int  off_before;
            int  closed_before;
            int  inconsistent_before;
            offset              = 0.035 + 0.05 * index;
            point_name          = $sformatf("sweep_%0dps", int'(offset * 1000.0));
            point_faults        = "";
            off_before          = off_edge_changes;
            closed_before       = closed_faults;
            inconsistent_before = point_inconsistent;
            edge_point(offset, {index % 4, 4 + (index + 2) % 4}, {(index + 1) % 4, 4 + (index + 3) % 4});
            check(point_name, point_faults == "",
                  point_faults == "" ? $sformatf("sub-ops on channels %0d and %0d, completions on %0d and %0d, consistent",
                                                 index % 4, 4 + (index + 2) % 4, (index + 1) % 4, 4 + (index + 3) % 4) :
                                       point_faults);
            points++;
            off_edge_points += off_edge_changes != off_before;
            closed_points   += closed_faults != closed_before;
            if (point_inconsistent != inconsistent_before) begin
                inconsistent_offsets = {inconsistent_offsets, " ", $sformatf("%0d", int'(offset * 1000.0))};
            end
        end
        $display("FIGURE %s sweep_points %0d", GRADE, points);
        $display("FIGURE %s sweep_points_changed_between_edges %0d", GRADE, off_edge_points);
        $display("FIGURE %s sweep_points_high_from_second_edge %0d", GRADE, closed_points);
        $display("FIGURE %s sweep_points_inconsistent %0d, offsets in ps before E+1:%s", GRADE, point_inconsistent,
                 inconsistent_offsets);
        check("no_error_words", error_words == 0, $sformatf("%0d error words on the completion port", error_words));
        finished = 1'b1;
    end

endmodule

// ==========================================================================
// smolyan_mps_tb.sv : self-checking top-level testbench
// ==========================================================================

`timescale 1ns/1ps

module smolyan_mps_tb;

    import mps_model_pkg::*;
    import mps_bench_pkg::*;

    // ======================================================================
    // Clocks, resets and ports
    // ======================================================================

    // The channel clock runs 0.4% slower than 2.5 ns so that its phase against
    // the core clock drifts through every position during a run.
    realtime core_period = 1.25;
    realtime chan_period = 2.51;

    logic core_clk   = 1'b0;
    logic chan_clk   = 1'b0;
    logic core_rst_n = 1'b0;
    logic chan_rst_n = 1'b0;

    logic         cmd_valid;
    wire          cmd_ready;
    logic [127:0] cmd_data;
    wire          cpl_valid;
    logic         cpl_ready;
    wire  [63:0]  cpl_data;

    wire  [7:0]   sub_valid;
    logic [7:0]   sub_ready;
    wire  [127:0] sub_data [0:7];
    logic [7:0]   done_valid;
    wire  [7:0]   done_ready;
    logic [7:0][39:0] done_data;

    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = 16'h0;
    wire  [15:0]  scan_out;

    smolyan_mps dut (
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
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ======================================================================
    // Bench state
    // ======================================================================

    // Inputs change 100 ps after the clock edge, so that flops behind a
    // clock gate, whose edge comes later in the same time step, never take
    // the next cycle's value.
    localparam realtime DRIVE_DELAY = 0.1;

    localparam int SWEEP_CYCLES      = 256;
    localparam int READY_LATE_CYCLES = 270;
    localparam int FILL_CYCLES       = 9;
    localparam int FILL_CHAN_CYCLES  = 5;
    localparam int PROGRESS_CYCLES   = 6000;
    localparam int TAGS              = 512;

    // From a random start the reset synchronizers clear at their first edge
    // and the flops behind them at the second, so the ports are not judged
    // before the third edge of each clock after time 0.
    localparam int ACT_EDGES         = 2;

    localparam int STREAM_NONE  = 0;
    localparam int STREAM_MIXED = 1;
    localparam int STREAM_HALF  = 2;
    localparam int STREAM_DENSE = 3;
    localparam int STREAM_KINDS = 4;
    localparam int STREAM_ZERO  = 5;
    localparam int STREAM_CHAIN = 6;

    typedef struct {
        logic [127:0] data;
        int           gap;
    } command_entry_t;

    typedef struct {
        int          opcode;
        int          channel;
        int          die;
        int          plane;
        int          block;
        int          page;
        logic [15:0] status;
        int          delay;
        int          gap;
    } op_spec_t;

    mps_scoreboard board;
    mps_channel    channel [0:7];

    string  test_name;
    int     seed;
    longint cycle_limit;

    command_entry_t command_queue[$];
    op_spec_t       parent_build[$];
    int unsigned    next_serial;
    bit             tag_busy [0:TAGS-1];
    int             next_tag;

    // Streams
    int stream_kind;
    int stream_channels;
    int stream_error_percent;
    int stream_long_delay;

    // Operations of count 0 and the tag that the next parent takes
    int zero_counts;
    int reuse_tag;

    // Core side
    bit      core_judged = 1'b0;
    longint  core_cycle;
    longint  last_progress;
    int      core_low_edges;
    bit      power_on;
    realtime core_release_ns;
    bit      awaiting_ready;
    int      ready_delay_cycles;
    int      cpl_ready_percent;
    bit      cpl_hold;
    bit      cpl_last_valid;
    bit      cpl_last_ready;
    logic [63:0] cpl_last_data;
    int      commands_accepted;
    int      cpl_words;
    bit      first_access_pending;
    int      first_accesses;

    // Channel side
    bit      chan_judged = 1'b0;
    int      chan_low_edges;
    int      core_low_edges_chan;
    int      chan_handshakes;
    bit      done_wait_first;
    int      done_first_accesses;
    bit      done_ready_fresh [0:7];

    // Chain enable packets among random traffic, in percent of parents
    int      chain_packet_percent;

    // Directed operations and the batch size that each must leave in
    int unsigned expect_serial[$];
    int          expect_size[$];
    bit          record_accepts;
    longint      accept_cycles[$];

    // First core cycle after a channel reset ends
    bit      chan_release_pending;
    realtime chan_release_ns;
    int      chan_first_accesses;

    // Results
    int      figure_mixed;
    int      figure_half;
    bit      run_finished = 1'b0;

    // ======================================================================
    // Clocks
    // ======================================================================

    initial begin
        real period;
        if ($value$plusargs("period_ns=%f", period)) begin
            core_period = period;
            chan_period = 2.008 * period;
        end
        forever begin
            #(core_period / 2.0);
            core_clk = ~core_clk;
        end
    end

    initial begin
        #(0.37);
        forever begin
            #(chan_period / 2.0);
            chan_clk = ~chan_clk;
        end
    end

    always @(posedge core_rst_n) begin
        core_release_ns = $realtime;
        awaiting_ready  = 1'b1;
    end

    always @(posedge chan_rst_n) begin
        chan_release_ns      = $realtime;
        chan_release_pending = 1'b1;
    end

    // ======================================================================
    // Core clock side: command driver, completion monitor, model time
    // ======================================================================

    always @(posedge core_clk) begin
        bit core_off;
        report_time = $realtime;

        // Judging starts once the power-on reset has acted
        core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
        if (!core_judged && core_low_edges > ACT_EDGES) begin
            core_judged = 1'b1;
        end

        // Ports off in reset and in the clear sweep
        core_off = core_judged &&
                   ((core_low_edges >= 1) ||
                    (core_rst_n && !power_on && $realtime < core_release_ns + SWEEP_CYCLES * core_period));
        if (core_off && (cmd_ready !== 1'b0 || cpl_valid !== 1'b0)) begin
            fail($sformatf("cmd_ready %b, cpl_valid %b at core edge %0d of the core reset, %0.3f ns after its release",
                           cmd_ready, cpl_valid, core_low_edges, core_rst_n ? $realtime - core_release_ns : 0.0));
        end

        // First ready after a reset
        if (awaiting_ready && core_rst_n && cmd_ready === 1'b1) begin
            ready_delay_cycles = $rtoi(($realtime - core_release_ns) / core_period + 0.999);
            awaiting_ready     = 1'b0;
            if (ready_delay_cycles < SWEEP_CYCLES || ready_delay_cycles > READY_LATE_CYCLES) begin
                fail($sformatf("cmd_ready first high %0d core cycles after the reset release, expected %0d to %0d",
                               ready_delay_cycles, SWEEP_CYCLES, READY_LATE_CYCLES));
            end
            if (first_access_pending) begin
                if (cmd_valid !== 1'b1) begin
                    fail("bench: no command waiting when cmd_ready first rose");
                end
                first_accesses++;
                first_access_pending = 1'b0;
            end
            power_on = 1'b0;
        end

        // First ready after a channel reset
        if (chan_release_pending && core_rst_n && $realtime > chan_release_ns && cmd_ready === 1'b1) begin
            chan_release_pending = 1'b0;
            if (cmd_valid) begin
                chan_first_accesses++;
            end
        end

        // Command handshake
        if (core_judged && cmd_valid && cmd_ready === 1'b1) begin
            board.on_command(cmd_data, core_cycle, $realtime);
            void'(command_queue.pop_front());
            commands_accepted++;
            last_progress      = core_cycle;
            if (record_accepts) begin
                accept_cycles.push_back(core_cycle);
            end
        end

        // Completion port
        if (cpl_last_valid && !cpl_last_ready && core_rst_n && core_low_edges == 0) begin
            if (cpl_valid !== 1'b1) begin
                fail("cpl_valid dropped before the transfer");
            end else if (cpl_data !== cpl_last_data) begin
                fail("cpl_data changed while cpl_valid was high");
            end
        end
        if (core_judged && cpl_valid === 1'b1 && cpl_ready) begin
            board.on_cpl(cpl_data);
            cpl_words++;
            last_progress = core_cycle;
        end
        cpl_last_valid = core_judged && cpl_valid === 1'b1;
        cpl_last_ready = cpl_ready;
        cpl_last_data  = cpl_data;

        // Core reset
        if (core_low_edges == 1) begin
            board.core_reset();
        end

        // Tags back
        while (board.freed_tags.size() > 0) begin
            tag_busy[board.freed_tags.pop_front()] = 1'b0;
        end

        // Model time
        board.advance(core_cycle);

        // Streams
        if (stream_kind != STREAM_NONE) begin
            refill();
        end

        // Next command
        if (command_queue.size() > 0 && command_queue[0].gap > 0) begin
            command_queue[0].gap--;
            cmd_valid <= #(DRIVE_DELAY) 1'b0;
            cmd_data  <= #(DRIVE_DELAY) {random_word(), random_word(), random_word(), random_word()};
        end else if (command_queue.size() > 0) begin
            cmd_valid <= #(DRIVE_DELAY) 1'b1;
            cmd_data  <= #(DRIVE_DELAY) command_queue[0].data;
        end else begin
            cmd_valid <= #(DRIVE_DELAY) 1'b0;
            cmd_data  <= #(DRIVE_DELAY) {random_word(), random_word(), random_word(), random_word()};
        end
        cpl_ready <= #(DRIVE_DELAY) !cpl_hold && random_percent(cpl_ready_percent);

        // Watchdogs
        if (core_cycle > cycle_limit) begin
            fail($sformatf("watchdog: run passed %0d core cycles", cycle_limit));
            finish_run();
        end
        if (core_cycle - last_progress > PROGRESS_CYCLES) begin
            fail($sformatf("watchdog: no transfer on any port for %0d core cycles", PROGRESS_CYCLES));
            finish_run();
        end
        if (failures > FAILURE_LIMIT) begin
            finish_run();
        end
        core_cycle++;
    end

    // ======================================================================
    // Channel clock side: eight controllers
    // ======================================================================

    always @(posedge chan_clk) begin
        bit                ports_off;
        bit                in_reset;
        logic [7:0]        next_ready;
        logic [7:0]        next_valid;
        logic [7:0][39:0]  next_data;
        report_time = $realtime;

        // Judging starts once both resets have acted on this side
        chan_low_edges      = chan_rst_n ? 0 : chan_low_edges + 1;
        core_low_edges_chan = core_rst_n ? 0 : core_low_edges_chan + 1;
        if (!chan_judged && chan_low_edges > ACT_EDGES && core_low_edges_chan > ACT_EDGES) begin
            chan_judged = 1'b1;
        end
        next_ready = 8'hFF;
        next_valid = 8'h00;
        next_data  = '0;

        // A core reset acts on the channel ports at the first channel edge
        // after it falls, so a transfer at that edge is the old state's.
        ports_off = (chan_low_edges >= 1) || (core_low_edges_chan >= 2) ||
                    (core_rst_n && !power_on && $realtime < core_release_ns + SWEEP_CYCLES * core_period);
        in_reset  = !chan_rst_n || !core_rst_n;

        // Controllers, from the first judged edge
        if (chan_judged) begin
            for (int n = 0; n < 8; n++) begin
                done_event_t completion;

                // A transfer on the first edge of a core reset belongs to the old
                // state, which the core reset clears at its own edge.
                if (sub_valid[n] === 1'b1 && sub_ready[n]) begin
                    chan_handshakes++;
                    last_progress = core_cycle;
                    if (core_low_edges_chan == 0) begin
                        board.on_sub(n, sub_data[n], $realtime);
                    end
                end
                if (!core_rst_n) begin
                    done_ready_fresh[n] = 1'b1;
                end else if (done_ready_fresh[n] && done_ready[n] === 1'b1) begin
                    done_ready_fresh[n] = 1'b0;
                    if (done_wait_first && done_valid[n]) begin
                        done_first_accesses++;
                    end
                end
                completion = channel[n].edge_step(sub_valid[n], sub_data[n], sub_ready[n], done_ready[n],
                                                  in_reset, ports_off, board.effective_limit[n],
                                                  next_ready[n], next_valid[n], next_data[n]);
                if (completion.valid) begin
                    chan_handshakes++;
                    last_progress = core_cycle;
                    if (core_low_edges_chan == 0) begin
                        board.on_done(n, completion);
                    end
                end
            end
        end

        // Channel reset: the controllers are reset with the block
        if (!chan_rst_n) begin
            if (chan_low_edges == 1) begin
                board.chan_reset(core_cycle);
            end
            for (int n = 0; n < 8; n++) begin
                channel[n].forget();
            end
            next_valid = 8'h00;
        end
        if (!core_rst_n) begin
            for (int n = 0; n < 8; n++) begin
                channel[n].core_reset();
            end
        end
        sub_ready  <= #(DRIVE_DELAY) next_ready;
        done_valid <= #(DRIVE_DELAY) next_valid;
        done_data  <= #(DRIVE_DELAY) next_data;
    end

    // ======================================================================
    // Command building
    // ======================================================================

    function automatic void push_command(logic [127:0] data, int gap);
        command_entry_t entry;
        entry.data = data;
        entry.gap  = gap;
        command_queue.push_back(entry);
    endfunction

    function automatic int allocate_tag();
        for (int i = 0; i < TAGS; i++) begin
            int tag;
            tag = (next_tag + i) % TAGS;
            if (!tag_busy[tag]) begin
                tag_busy[tag] = 1'b1;
                next_tag      = (tag + 1) % TAGS;
                return tag;
            end
        end
        return -1;
    endfunction

    function automatic void add_op(int opcode, int channel_index, int die, int plane, int block,
                                   int page, int gap);
        op_spec_t spec;
        spec.opcode  = opcode;
        spec.channel = channel_index;
        spec.die     = die;
        spec.plane   = plane;
        spec.block   = block;
        spec.page    = page;
        spec.status  = 16'h0;
        spec.delay   = 0;
        spec.gap     = gap;
        if (stream_error_percent > 0 && random_percent(stream_error_percent)) begin
            spec.status = {8'(random_range(1, 254)), 8'(random_word())};
        end
        spec.delay = stream_long_delay;
        parent_build.push_back(spec);
    endfunction

    // Planned status of the last operation
    function automatic void set_status(logic [15:0] status);
        parent_build[parent_build.size() - 1].status = status;
    endfunction

    function automatic int send_parent_tag(int tag);
        int count;
        count = parent_build.size();
        foreach (parent_build[i]) begin
            op_spec_t    spec;
            logic [76:0] host_bits;
            spec = parent_build[i];
            next_serial++;
            host_bits = host_context(next_serial, spec.status, 8'(random_word()), 7'(random_word()),
                                   spec.delay, 2'(random_word()));
            push_command(page_operation(spec.opcode, spec.channel, spec.die, spec.plane, spec.block,
                                        spec.page, tag, count, host_bits), spec.gap);
        end
        parent_build.delete();
        return tag;
    endfunction

    function automatic int send_parent();
        int tag;
        tag       = (reuse_tag >= 0) ? reuse_tag : allocate_tag();
        reuse_tag = -1;
        if (tag < 0) begin
            fail("bench: no free parent tag");
            parent_build.delete();
            return -1;
        end
        return send_parent_tag(tag);
    endfunction

    function automatic void push_config(int select, int index, int value);
        logic [100:0] ignored;
        ignored = {random_word(), random_word(), random_word(), random_word()};
        push_command(config_packet(select, index, value, ignored), 0);
    endfunction

    function automatic void push_reserved();
        logic [127:0] word;
        word          = {random_word(), random_word(), random_word(), random_word()};
        word[127:126] = KIND_RESERVED;
        push_command(word, 0);
    endfunction

    // ======================================================================
    // Streams
    // ======================================================================

    function automatic int stream_channel();
        int choice;
        for (int attempt = 0; attempt < 64; attempt++) begin
            choice = random_range(0, 7);
            if (stream_channels[choice]) begin
                return choice;
            end
        end
        return 0;
    endfunction

    function automatic void shuffled_planes(output int planes[4]);
        planes[0] = 0;
        planes[1] = 1;
        planes[2] = 2;
        planes[3] = 3;
        for (int i = 3; i > 0; i--) begin
            int j;
            int swap;
            j         = random_range(0, i);
            swap      = planes[i];
            planes[i] = planes[j];
            planes[j] = swap;
        end
    endfunction

    // A parent of a random shape over the channels of stream_channels
    function automatic void mixed_parent();
        int shape;
        int planes[4];
        int opcode;
        int channel_index;
        int die;
        int page;
        int block;
        int plane;
        int count;
        shape = random_range(0, 99);
        shuffled_planes(planes);
        channel_index = stream_channel();
        die   = random_range(0, 7);
        page  = random_range(0, 1000);
        block = random_range(0, 4095);
        if (shape < 35) begin
            opcode = random_range(0, 4);
            count  = random_range(2, 4);
            for (int i = 0; i < count; i++) begin
                add_op(opcode, channel_index, die, planes[i], random_range(0, 4095), page, 0);
            end
        end else if (shape < 55) begin
            opcode = random_range(3, 4);
            count  = random_range(2, 4);
            plane  = random_range(0, 3);
            for (int i = 0; i < count; i++) begin
                add_op(opcode, channel_index, die, plane, block, page + i, 0);
            end
        end else if (shape < 85) begin
            count = random_range(1, 3);
            for (int i = 0; i < count; i++) begin
                add_op(random_range(0, 7), stream_channel(), random_range(0, 7), random_range(0, 3),
                       random_range(0, 4095), random_range(0, 1000), 0);
            end
        end else begin
            opcode = random_range(0, 2);
            count  = random_range(4, 8);
            for (int i = 0; i < count; i++) begin
                add_op(opcode, stream_channel(), random_range(0, 7), random_range(0, 3),
                       random_range(0, 4095), page, 0);
            end
        end
        void'(send_parent());
    endfunction

    // Two-plane batches on channels 0 to 3, each filled by its second op
    function automatic void half_parent();
        int planes[4];
        int channel_index;
        int die;
        int opcode;
        int page;
        shuffled_planes(planes);
        channel_index = random_range(0, 3);
        die    = random_range(0, 7);
        opcode = random_range(0, 2);
        page   = random_range(0, 1000);
        add_op(opcode, channel_index, die, planes[0], random_range(0, 4095), page, 0);
        add_op(opcode, channel_index, die, planes[1], random_range(0, 4095), page, 0);
        void'(send_parent());
    endfunction

    // Few dies, few pages and short gaps, so that operations meet often
    function automatic void dense_parent();
        int count;
        count = random_range(1, 4);
        for (int i = 0; i < count; i++) begin
            int pick;
            int opcode;
            int page;
            pick   = random_range(0, 3);
            opcode = random_range(0, 99);
            opcode = (opcode < 20) ? 0 : (opcode < 32) ? 1 : (opcode < 40) ? 2 :
                     (opcode < 62) ? 3 : (opcode < 84) ? 4 : random_range(5, 7);
            page   = 200 + random_range(0, 3) + (next_serial / 40) % 8;
            add_op(opcode, (pick == 0) ? 0 : (pick == 1) ? 0 : (pick == 2) ? 3 : 5,
                   (pick == 0) ? 0 : (pick == 1) ? 1 : (pick == 2) ? 2 : 7,
                   random_range(0, 3), random_range(0, 1), page,
                   random_percent(75) ? 0 : random_range(1, 3));
        end
        void'(send_parent());
    endfunction

    // Page operations with queries and credit packets among them
    function automatic void kinds_parent();
        int choice;
        choice = random_range(0, 99);
        if (choice < 8) begin
            int select;
            select = random_range(0, 7);
            push_command(counter_query((select == 2) ? 3 : select), 0);
        end else if (choice < 12) begin
            push_config(2, random_range(0, 7), random_range(12, 16));
        end else begin
            mixed_parent();
        end
    endfunction

    // Cache reads or programs to two to four next pages of one plane
    function automatic void chain_parent();
        int opcode;
        int channel_index;
        int die;
        int plane;
        int block;
        int page;
        int count;
        opcode        = random_range(3, 4);
        channel_index = stream_channel();
        die           = random_range(0, 7);
        plane         = random_range(0, 3);
        block         = random_range(0, 4095);
        page          = random_range(0, 1000);
        count         = random_range(2, 4);
        for (int i = 0; i < count; i++) begin
            add_op(opcode, channel_index, die, plane, block, page + i, 0);
        end
        void'(send_parent());
    endfunction

    // Random chain enable packets on or off. Off sets the register back
    // to 1, so that later steps start from its reset value.
    function automatic void random_chain_packets(int percent);
        if (percent == 0 && chain_packet_percent > 0) begin
            push_config(3, 0, 1);
        end
        chain_packet_percent = percent;
    endfunction

    // Chain enable packets draw no random number while their percentage
    // is 0, which keeps the workload's stream and its activity fixed.
    function automatic void refill();
        while (command_queue.size() < 8) begin
            int queued_before;
            if (chain_packet_percent > 0 && random_percent(chain_packet_percent)) begin
                push_config(3, 0, random_range(0, 1));
            end
            queued_before = command_queue.size();
            case (stream_kind)
                STREAM_MIXED : mixed_parent();
                STREAM_HALF  : half_parent();
                STREAM_DENSE : dense_parent();
                STREAM_ZERO  : zero_parent();
                STREAM_CHAIN : chain_parent();
                default      : kinds_parent();
            endcase
            if (command_queue.size() == queued_before) begin
                break;
            end
        end
    endfunction

    // ======================================================================
    // Waiting
    // ======================================================================

    task automatic wait_cycles(int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    function automatic bit channels_idle();
        for (int n = 0; n < 8; n++) begin
            if (!channel[n].idle() || channel[n].outstanding != 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Everything sent has left: no command, batch, sub-op or word pending
    task automatic drain(int limit, string step);
        int waited;
        waited = 0;
        while (!(command_queue.size() == 0 && board.settled() && channels_idle())) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("%s: not drained after %0d core cycles (%0d commands queued, %0d parents, %0d answers, %0d errors, %0d open batches)",
                               step, limit, command_queue.size(), board.model.parents.size(),
                               board.model.expected_answers.size(), board.model.expected_errors.size(),
                               board.model.open_batches()));
                for (int n = 0; n < 8; n++) begin
                    note($sformatf("channel %0d: %0d accepted, %0d outstanding, %0d stale, %0d completions pending, %0d operations unseen",
                                   n, channel[n].accepted, channel[n].outstanding, channel[n].stale,
                                   channel[n].pending.size() + channel[n].presenting, board.unseen[n]));
                end
                board.final_check();
                finish_run();
            end
        end
        wait_cycles(8);
    endtask

    task automatic wait_accepted(int channel_index, int target, int limit, string step);
        int waited;
        waited = 0;
        while (channel[channel_index].accepted < target) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("%s: channel %0d accepted %0d sub-ops, expected %0d", step, channel_index,
                               channel[channel_index].accepted, target));
                return;
            end
        end
    endtask

    task automatic wait_commands_taken(int limit, string step);
        int waited;
        waited = 0;
        while (command_queue.size() > 0) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("%s: %0d commands not accepted after %0d core cycles", step,
                               command_queue.size(), limit));
                return;
            end
        end
    endtask

    task automatic wait_ready(int limit);
        int waited;
        waited = 0;
        while (cmd_ready !== 1'b1) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("cmd_ready not high %0d core cycles after the reset", limit));
                finish_run();
            end
        end
    endtask

    // ======================================================================
    // Resets
    // ======================================================================

    task automatic forget_host();
        command_queue.delete();
        parent_build.delete();
        foreach (tag_busy[i]) begin
            tag_busy[i] = 1'b0;
        end
        next_tag = 0;
    endtask

    task automatic power_on_reset();
        core_rst_n = 1'b0;
        chan_rst_n = 1'b0;
        power_on   = 1'b1;
        wait_cycles(16);
        #(0.3);
        chan_rst_n = 1'b1;
        core_rst_n = 1'b1;
        wait_ready(READY_LATE_CYCLES + 20);
        wait_cycles(2);
    endtask

    // Asserted just after a channel clock edge, so that the first channel
    // edge in reset comes a whole channel period later.
    task automatic core_reset_pulse(int cycles, bit keep_commands);
        @(posedge chan_clk);
        #(0.2);
        core_rst_n = 1'b0;
        stream_kind = STREAM_NONE;
        wait_cycles(2);
        if (!keep_commands) begin
            forget_host();
        end
        wait_cycles(cycles);
        #(0.4);
        core_rst_n = 1'b1;
    endtask

    task automatic chan_reset_pulse(int chan_cycles);
        @(posedge chan_clk);
        #(0.2);
        chan_rst_n = 1'b0;
        repeat (chan_cycles) @(posedge chan_clk);
        #(0.45);
        chan_rst_n = 1'b1;
    endtask

    task automatic set_channels(int delay_min, int delay_max, int ready_percent);
        for (int n = 0; n < 8; n++) begin
            channel[n].delay_min     = delay_min;
            channel[n].delay_max     = delay_max;
            channel[n].ready_percent = ready_percent;
        end
    endtask

    // ======================================================================
    // Shared steps
    // ======================================================================

    // Four-plane reads fill a batch by count with the default plane count
    function automatic void four_plane_parent(int opcode, int channel_index, int die, int page);
        for (int plane = 0; plane < 4; plane++) begin
            add_op(opcode, channel_index, die, plane, 7, page, 0);
        end
        void'(send_parent());
    endfunction

    function automatic void single_parent(int opcode, int channel_index, int die, int page);
        add_op(opcode, channel_index, die, 0, 3, page, 0);
        void'(send_parent());
    endfunction

    // With the controller holding its completions, exactly the credit
    // limit of sub-ops reaches it: four-slot batches and single ones up to
    // the limit, then single ones that would pass a limit set too high.
    task automatic credit_probe(int channel_index, string step);
        int limit;
        int base;
        wait_commands_taken(200, step);
        limit = board.model.credit_limit[channel_index];
        base  = channel[channel_index].accepted;
        channel[channel_index].hold = 1'b1;
        for (int i = 0; i < limit / 4; i++) begin
            four_plane_parent(0, channel_index, i, 40 + i);
        end
        for (int i = 0; i < limit % 4; i++) begin
            single_parent(7, channel_index, 4 + i, 50 + i);
        end
        single_parent(5, channel_index, 6, 60);
        single_parent(6, channel_index, 7, 61);
        wait_accepted(channel_index, base + limit, 600, step);
        wait_cycles(150);
        if (channel[channel_index].accepted - base != limit || channel[channel_index].outstanding != limit) begin
            fail($sformatf("%s: channel %0d took %0d sub-ops against its credit limit %0d", step,
                           channel_index, channel[channel_index].accepted - base, limit));
        end
        channel[channel_index].hold = 1'b0;
    endtask

    task automatic query_counters(string step);
        for (int select = 0; select < COUNTERS; select++) begin
            push_command(counter_query(select), 0);
        end
        drain(2000, step);
    endtask

    // ======================================================================
    // Run 1: sustained workload, throughput and power windows
    // ======================================================================

    task automatic run_workload();
        int      start_ops;
        longint  start_cycle;
        realtime load_start;
        realtime load_end;
        realtime idle_start;
        realtime idle_end;
        int      idle_transfers;

        // Mixed stream over all channels
        stream_kind = STREAM_MIXED;
        wait_cycles(300);
        start_ops   = board.page_ops;
        start_cycle = core_cycle;
        load_start  = $realtime;
        wait_cycles(2400);
        figure_mixed = (board.page_ops - start_ops) * 1000 / int'(core_cycle - start_cycle);
        load_end    = $realtime;
        stream_kind = STREAM_NONE;
        drain(3000, "workload mixed");

        // Two-plane batches on one half
        for (int die = 0; die < 32; die++) begin
            push_config(1, die, 2);
        end
        drain(1000, "workload plane counts");
        stream_kind = STREAM_HALF;
        wait_cycles(200);
        start_ops   = board.page_ops;
        start_cycle = core_cycle;
        wait_cycles(2400);
        figure_half = (board.page_ops - start_ops) * 1000 / int'(core_cycle - start_cycle);
        stream_kind = STREAM_NONE;
        drain(3000, "workload half");

        // Idle: clocks running, nothing open
        idle_start     = $realtime;
        idle_transfers = commands_accepted + cpl_words + chan_handshakes;
        wait_cycles(1000);
        idle_end       = $realtime;
        if (commands_accepted + cpl_words + chan_handshakes != idle_transfers) begin
            fail("workload: a transfer happened in the idle window");
        end

        $display("FIGURE ops_per_kcycle %0d", (figure_mixed < figure_half) ? figure_mixed : figure_half);
        $display("FIGURE ops_per_kcycle_mixed %0d", figure_mixed);
        $display("FIGURE ops_per_kcycle_half %0d", figure_half);
        $display("FIGURE load_start_ns %0.3f", load_start);
        $display("FIGURE load_end_ns %0.3f", load_end);
        $display("FIGURE idle_start_ns %0.3f", idle_start);
        $display("FIGURE idle_end_ns %0.3f", idle_end);
        if (figure_mixed < 1000) begin
            fail($sformatf("workload: %0d page operations per 1000 cycles on the mixed stream, expected 1000",
                           figure_mixed));
        end
        if (figure_half < 1000) begin
            fail($sformatf("workload: %0d page operations per 1000 cycles on two-plane batches of one half, expected 1000",
                           figure_half));
        end
    endtask

    // ======================================================================
    // Run 2: fill-to-queue latency
    // ======================================================================

    task automatic run_latency();
        int worst;

        // Clear counter 2, then time each batch closed by count
        push_command(counter_query(2), 0);
        drain(1000, "latency clear");
        board.check_latency    = 1'b1;
        board.latency_bound_ns = FILL_CYCLES * core_period + FILL_CHAN_CYCLES * chan_period;

        // One die, four planes
        four_plane_parent(0, 0, 0, 10);
        drain(1000, "latency four planes");

        // Plane count 1 closes a single read
        push_config(1, 14, 1);
        drain(1000, "latency plane count");
        single_parent(0, 1, 6, 11);
        drain(1000, "latency single");

        // Plane counts 2 and 3 close multi-plane batches early
        push_config(1, 21, 2);
        push_config(1, 29, 3);
        drain(1000, "latency plane counts 2 and 3");
        add_op(0, 2, 5, 1, 40, 12, 0);
        add_op(0, 2, 5, 3, 41, 12, 0);
        void'(send_parent());
        drain(1000, "latency two planes");
        for (int plane = 0; plane < 3; plane++) begin
            add_op(1, 3, 5, plane, 40, 13, 0);
        end
        void'(send_parent());
        drain(1000, "latency three planes");

        // Chain of four cache reads
        for (int i = 0; i < 4; i++) begin
            add_op(3, 2, 2, 1, 40, 300 + i, 0);
        end
        void'(send_parent());
        drain(1000, "latency chain");

        // Opcode 6 is always a batch of one
        single_parent(6, 3, 3, 12);
        drain(1000, "latency opcode 6");

        // Interleaved fills on four channels, on consecutive cycles
        for (int round = 0; round < 3; round++) begin
            int channels[4];
            int tags[4];
            if (round == 0) begin
                channels = '{0, 1, 2, 3};
            end else if (round == 1) begin
                channels = '{4, 5, 6, 7};
            end else begin
                channels = '{0, 4, 1, 5};
            end
            foreach (tags[i]) begin
                tags[i] = allocate_tag();
            end
            for (int plane = 0; plane < 4; plane++) begin
                foreach (channels[i]) begin
                    add_op(1, channels[i], 1 + round, plane, 20, 500 + round, 0);
                    send_one_of_four(tags[i]);
                end
            end
            drain(1000, "latency interleaved");
        end

        // Interleaved chains
        for (int step = 0; step < 4; step++) begin
            for (int n = 0; n < 4; n++) begin
                add_op(4, n + 2, 5, 2, 33, 600 + step, 0);
                void'(send_parent());
            end
        end
        drain(1000, "latency interleaved chains");

        // Batches on every channel, spread over more than 1,000 cycles
        for (int step = 0; step < 40; step++) begin
            four_plane_parent(1, step % 8, 4, 700 + step);
            drain(1000, "latency spread");
            wait_cycles(random_range(0, 24));
        end

        board.check_latency = 1'b0;
        push_command(counter_query(2), 0);
        drain(1000, "latency read");
        worst = int'(board.counter_value[2]);
        $display("FIGURE fill_latency_cycles %0d", worst);
        $display("FIGURE fill_latency_port_ns %0.3f", board.worst_latency_ns);
        if (worst > FILL_CYCLES || worst < 1) begin
            fail($sformatf("latency: block counter 2 reads %0d, expected 1 to %0d", worst, FILL_CYCLES));
        end
        if (board.latency_batches < 60) begin
            fail($sformatf("latency: only %0d batches closed by count were timed", board.latency_batches));
        end
    endtask

    // First operation built so far, sent as one of a parent of four
    function automatic void send_one_of_four(int tag);
        op_spec_t    spec;
        logic [76:0] host_bits;
        spec = parent_build.pop_front();
        next_serial++;
        host_bits = host_context(next_serial, spec.status, 8'(random_word()), 7'(random_word()),
                                 spec.delay, 2'(random_word()));
        push_command(page_operation(spec.opcode, spec.channel, spec.die, spec.plane, spec.block,
                                    spec.page, tag, 4, host_bits), spec.gap);
    endfunction

    // ======================================================================
    // Run 3: multi-plane and chain batching, windows and plane counts
    // ======================================================================

    task automatic run_batching();
        // Multi-plane in any plane order, closed by count
        add_op(0, 0, 5, 3, 1, 7, 0);
        add_op(0, 0, 5, 1, 1, 7, 0);
        add_op(0, 0, 5, 0, 1, 7, 0);
        add_op(0, 0, 5, 2, 1, 7, 0);
        void'(send_parent());

        // Two programs, closed by the window
        add_op(1, 0, 5, 0, 1, 9, 0);
        add_op(1, 0, 5, 1, 1, 9, 0);
        void'(send_parent());
        add_op(2, 0, 5, 0, 1, 9, 24);
        add_op(2, 0, 5, 0, 1, 9, 0);
        void'(send_parent());

        // Page mismatch, then blocks that differ on one page
        add_op(0, 0, 5, 0, 1, 7, 0);
        add_op(0, 0, 5, 1, 1, 8, 0);
        add_op(0, 0, 5, 2, 3, 8, 0);
        add_op(0, 0, 5, 3, 9, 8, 0);
        void'(send_parent());

        // Cache-read chain of four, cache-program chain broken by a page gap
        for (int i = 0; i < 4; i++) begin
            add_op(3, 1, 2, 2, 5, 100 + i, 0);
        end
        void'(send_parent());
        add_op(4, 1, 2, 1, 6, 110, 0);
        add_op(4, 1, 2, 1, 6, 111, 0);
        add_op(4, 1, 2, 1, 6, 112, 0);
        add_op(4, 1, 2, 1, 6, 114, 0);
        void'(send_parent());

        // The first append fixes the shape
        add_op(3, 1, 3, 0, 8, 120, 0);
        add_op(3, 1, 3, 1, 8, 120, 0);
        add_op(3, 1, 3, 1, 8, 121, 0);
        void'(send_parent());
        add_op(3, 1, 4, 0, 8, 130, 0);
        add_op(3, 1, 4, 0, 8, 131, 0);
        add_op(3, 1, 4, 1, 8, 130, 0);
        void'(send_parent());

        // A chain needs the same block, and cache read and program differ
        add_op(4, 1, 5, 0, 8, 140, 0);
        add_op(4, 1, 5, 0, 9, 141, 0);
        add_op(3, 1, 5, 0, 9, 142, 0);
        void'(send_parent());

        // Opcodes 5 to 7 stand alone
        add_op(0, 2, 0, 0, 1, 50, 0);
        add_op(6, 2, 0, 1, 1, 50, 0);
        add_op(0, 2, 0, 1, 1, 50, 0);
        add_op(7, 2, 1, 0, 1, 50, 0);
        add_op(5, 2, 0, 2, 1, 50, 0);
        add_op(5, 2, 0, 3, 1, 50, 0);
        void'(send_parent());
        drain(2000, "batching directed");

        // Window 0, then 1, then 3 for reads
        push_config(0, 0, 0);
        for (int plane = 0; plane < 4; plane++) begin
            add_op(0, 4, 4, plane, 2, 70, 0);
        end
        void'(send_parent());
        drain(1000, "batching window 0");
        push_config(0, 0, 1);
        add_op(0, 4, 4, 0, 2, 71, 0);
        add_op(0, 4, 4, 1, 2, 71, 0);
        add_op(0, 4, 4, 2, 2, 71, 1);
        add_op(0, 4, 4, 3, 2, 71, 0);
        void'(send_parent());
        drain(1000, "batching window 1");
        push_config(0, 0, 3);
        add_op(0, 4, 4, 0, 2, 72, 0);
        add_op(0, 4, 4, 1, 2, 72, 1);
        add_op(0, 4, 4, 2, 2, 72, 1);
        add_op(0, 4, 4, 3, 2, 72, 0);
        void'(send_parent());
        push_config(0, 3, 2);
        for (int i = 0; i < 4; i++) begin
            add_op(3, 4, 5, 1, 2, 80 + i, (i == 2) ? 1 : 0);
        end
        void'(send_parent());
        drain(1000, "batching window 3");
        push_config(0, 0, 16);
        push_config(0, 3, 16);

        // Plane counts 2, 3 and 1
        push_config(1, 6 * 8 + 1, 2);
        for (int plane = 0; plane < 4; plane++) begin
            add_op(1, 6, 1, plane, 4, 90, 0);
        end
        void'(send_parent());
        push_config(1, 6 * 8 + 1, 3);
        for (int plane = 0; plane < 4; plane++) begin
            add_op(1, 6, 1, plane, 4, 91, 0);
        end
        void'(send_parent());
        push_config(1, 6 * 8 + 1, 1);
        add_op(0, 6, 1, 0, 4, 92, 0);
        add_op(3, 6, 1, 0, 4, 93, 0);
        add_op(3, 6, 1, 1, 4, 93, 0);
        add_op(3, 6, 1, 1, 4, 94, 0);
        add_op(3, 6, 1, 1, 4, 95, 0);
        add_op(3, 6, 1, 1, 4, 96, 0);
        add_op(3, 6, 1, 1, 4, 97, 0);
        void'(send_parent());
        drain(2000, "batching plane counts");
        push_config(1, 6 * 8 + 1, 4);

        // Dense random traffic with window, plane-count and chain enable changes
        random_chain_packets(5);
        stream_kind = STREAM_DENSE;
        for (int step = 0; step < 24; step++) begin
            wait_cycles(random_range(40, 90));
            if (random_percent(50)) begin
                push_config(0, random_range(0, 3), random_range(0, 12));
            end else begin
                int pick;
                pick = random_range(0, 3);
                push_config(1, (pick == 0) ? 0 : (pick == 1) ? 1 : (pick == 2) ? 26 : 47, random_range(1, 4));
            end
        end
        stream_kind = STREAM_NONE;
        random_chain_packets(0);
        drain(3000, "batching random");
        $display("NOTE  batching: %0d page operations in %0d batches", board.page_ops,
                 board.model.batch_numbers);
    endtask

    // ======================================================================
    // Run 4: configuration packets in mid-traffic
    // ======================================================================

    task automatic run_config();
        int      start_commands;
        longint  start_cycle;
        int      kinds_rate;

        random_chain_packets(4);
        stream_kind = STREAM_MIXED;
        for (int step = 0; step < 40; step++) begin
            int choice;
            wait_cycles(random_range(10, 40));
            choice = random_range(0, 12);
            case (choice)
                0  : push_config(0, random_range(0, 3), random_range(0, 30));
                1  : push_config(1, random_range(0, 63), random_range(1, 4));
                2  : push_config(2, random_range(0, 7), random_range(4, 16));
                3  : push_config(0, random_range(4, 63), random_range(0, 255));
                4  : push_config(1, random_range(0, 63), 0);
                5  : push_config(1, random_range(0, 63), random_range(5, 7));
                6  : push_config(2, random_range(8, 63), random_range(4, 16));
                7  : push_config(2, random_range(0, 7), random_range(0, 3));
                8  : push_config(2, random_range(0, 7), random_range(17, 31));
                9  : push_config(random_range(3, 7), random_range(0, 63), random_range(0, 65535));
                10 : push_reserved();
                11 : push_config(0, random_range(0, 3), 16);
                default : push_config(2, random_range(0, 7), 16);
            endcase
        end

        // Chain enable packets, legal and illegal
        for (int step = 0; step < 24; step++) begin
            int choice;
            wait_cycles(random_range(10, 40));
            choice = random_range(0, 5);
            case (choice)
                0, 1    : push_config(3, 0, random_range(0, 1));
                2       : push_config(3, random_range(1, 63), random_range(0, 1));
                3       : push_config(3, random_range(0, 63), random_range(2, 65535));
                4       : push_config(3, 0, (1 << random_range(1, 15)) | random_range(0, 1));
                default : push_config(random_range(4, 7), 0, random_range(0, 1));
            endcase
        end

        // A low credit limit under traffic
        push_config(2, 5, 4);
        wait_cycles(600);
        push_config(2, 5, 16);
        stream_kind = STREAM_NONE;
        random_chain_packets(0);
        drain(3000, "config traffic");

        // Limit 3 is refused, limit 4 holds exactly four sub-ops
        push_config(2, 5, 3);
        push_config(2, 5, 4);
        credit_probe(5, "config limit 4");
        drain(2000, "config limit 4 release");
        push_config(2, 5, 16);
        push_command(counter_query(3), 0);
        drain(1000, "config error count");
        if (board.errors_seen < 10) begin
            fail($sformatf("config: only %0d error words were produced", board.errors_seen));
        end

        // One command per cycle whatever the mix of kinds
        for (int n = 0; n < 8; n++) begin
            push_config(2, n, 16);
        end
        drain(1000, "config limits");
        random_chain_packets(4);
        stream_kind = STREAM_KINDS;
        wait_cycles(200);
        start_commands = commands_accepted;
        start_cycle    = core_cycle;
        wait_cycles(2000);
        kinds_rate  = (commands_accepted - start_commands) * 1000 / int'(core_cycle - start_cycle);
        stream_kind = STREAM_NONE;
        random_chain_packets(0);
        drain(3000, "config kinds");
        $display("FIGURE commands_per_kcycle_mixed_kinds %0d", kinds_rate);
        if (kinds_rate < 1000) begin
            fail($sformatf("config: %0d commands per 1000 cycles with packets and queries mixed in, expected 1000",
                           kinds_rate));
        end
        query_counters("config counters");
    endtask

    // ======================================================================
    // Run 5: credit exhaustion on one channel, completion back-pressure
    // ======================================================================

    task automatic run_credit();
        int     start_ops;
        longint start_cycle;
        int     rate;

        // Channel 2 holds its completions and runs out of credits
        channel[2].hold = 1'b1;
        for (int die = 0; die < 6; die++) begin
            four_plane_parent(0, 2, die, 20 + die);
        end
        wait_accepted(2, 16, 600, "credit fill");
        wait_cycles(100);

        // The other channels keep one operation per cycle
        stream_channels = 8'b1111_1011;
        stream_kind     = STREAM_MIXED;
        wait_cycles(200);
        start_ops   = board.page_ops;
        start_cycle = core_cycle;
        wait_cycles(2000);
        rate = (board.page_ops - start_ops) * 1000 / int'(core_cycle - start_cycle);
        stream_kind     = STREAM_NONE;
        stream_channels = 8'hFF;
        $display("FIGURE ops_per_kcycle_one_channel_held %0d", rate);
        if (rate < 1000) begin
            fail($sformatf("credit: %0d operations per 1000 cycles while channel 2 holds its credits", rate));
        end
        if (channel[2].accepted != 16 || channel[2].outstanding != 16) begin
            fail($sformatf("credit: channel 2 took %0d sub-ops with 16 credits", channel[2].accepted));
        end
        wait_cycles(100);
        channel[2].hold = 1'b0;
        drain(3000, "credit release");

        // Completion port back-pressure and slow controllers
        set_channels(2, 20, 70);
        cpl_ready_percent = 35;
        random_chain_packets(4);
        stream_kind = STREAM_MIXED;
        wait_cycles(1500);
        cpl_hold = 1'b1;
        wait_cycles(600);
        cpl_hold = 1'b0;
        wait_cycles(300);
        stream_kind = STREAM_NONE;
        random_chain_packets(0);
        drain(4000, "credit back-pressure");
        cpl_ready_percent = 100;
        set_channels(2, 6, 100);

        // A lower limit binds the port count
        push_config(2, 6, 8);
        credit_probe(6, "credit limit 8");
        drain(2000, "credit limit 8 release");
        push_config(2, 6, 16);
        credit_probe(6, "credit limit 16");
        drain(2000, "credit limit 16 release");

        // Limits that are not a multiple of four, on every channel
        for (int n = 0; n < 8; n++) begin
            push_config(2, n, 5 + 2 * random_range(0, 5));
            credit_probe(n, $sformatf("odd credit limit on channel %0d", n));
            drain(2000, "odd credit limit release");
            push_config(2, n, 16);
        end
        drain(1000, "credit limits restored");
    endtask

    // ======================================================================
    // Run 6: core reset alone
    // ======================================================================

    task automatic run_core_reset();
        int bases[8];

        // Counters that a core reset must clear
        push_reserved();
        push_config(2, 9, 16);
        drain(1000, "core reset errors");

        // Mid-traffic, with queues and completion FIFOs full
        set_channels(20, 60, 50);
        cpl_ready_percent = 50;
        random_chain_packets(4);
        stream_kind = STREAM_MIXED;
        wait_cycles(700);
        core_reset_pulse(10, 1'b0);
        wait_ready(READY_LATE_CYCLES + 20);
        set_channels(2, 6, 100);
        cpl_ready_percent = 100;
        stream_kind = STREAM_MIXED;
        wait_cycles(600);
        stream_kind = STREAM_NONE;
        random_chain_packets(0);
        drain(4000, "core reset in traffic");
        query_counters("core reset counters");

        // Two core resets during long operations; the same tags come back
        for (int n = 0; n < 8; n++) begin
            bases[n] = channel[n].accepted;
        end
        next_tag          = 0;
        stream_long_delay = 700;
        for (int n = 0; n < 8; n++) begin
            four_plane_parent(2, n, 6, 30 + n);
        end
        stream_long_delay = 0;
        for (int n = 0; n < 8; n++) begin
            wait_accepted(n, bases[n] + 4, 400, "long operations");
        end
        wait_cycles(20);
        for (int n = 0; n < 8; n++) begin
            if (channel[n].outstanding != 4) begin
                fail($sformatf("core reset: channel %0d holds %0d long operations, expected 4", n,
                               channel[n].outstanding));
            end
        end
        core_reset_pulse(10, 1'b0);
        wait_ready(READY_LATE_CYCLES + 20);
        wait_cycles(60);
        core_reset_pulse(10, 1'b0);
        next_tag = 0;
        for (int n = 0; n < 8; n++) begin
            four_plane_parent(2, n, 6, 30 + n);
        end
        wait_ready(READY_LATE_CYCLES + 20);
        drain(5000, "two core resets");
        query_counters("two core resets counters");

        // Batches accepted in part when the core reset comes
        for (int n = 0; n < 8; n++) begin
            bases[n] = channel[n].cancelled_seen;
        end
        channel[1].accept_budget = 2;
        channel[4].accept_budget = 1;
        channel[7].accept_budget = 3;
        four_plane_parent(0, 1, 2, 70);
        for (int plane = 0; plane < 3; plane++) begin
            add_op(1, 4, 3, plane, 5, 71, 0);
        end
        void'(send_parent());
        four_plane_parent(2, 7, 4, 72);
        wait_commands_taken(200, "part batch");
        wait_cycles(200);
        if (channel[1].in_batch != 1'b1 || channel[4].in_batch != 1'b1 || channel[7].in_batch != 1'b1) begin
            fail("core reset: bench did not leave three batches accepted in part");
        end
        core_reset_pulse(10, 1'b0);
        channel[1].accept_budget = -1;
        channel[4].accept_budget = -1;
        channel[7].accept_budget = -1;
        wait_ready(READY_LATE_CYCLES + 20);
        stream_kind = STREAM_MIXED;
        wait_cycles(400);
        stream_kind = STREAM_NONE;
        drain(4000, "part batches");
        if (channel[1].cancelled_seen - bases[1] != 2 || channel[4].cancelled_seen - bases[4] != 2 ||
            channel[7].cancelled_seen - bases[7] != 1) begin
            fail($sformatf("core reset: cancelled descriptors %0d, %0d, %0d on channels 1, 4, 7, expected 2, 2, 1",
                           channel[1].cancelled_seen - bases[1], channel[4].cancelled_seen - bases[4],
                           channel[7].cancelled_seen - bases[7]));
        end
        for (int n = 0; n < 8; n++) begin
            if (channel[n].batch_cut || channel[n].in_batch) begin
                fail($sformatf("core reset: channel %0d was left inside a batch", n));
            end
        end

        // Reset values: plane counts 1 to 3, windows of 0 and chaining off
        // before the reset, so that a register left unreset splits the
        // batches after it
        for (int die = 0; die < DIES; die++) begin
            push_config(1, die, 1 + die % 3);
        end
        for (int class_index = 0; class_index < WINDOW_CLASSES; class_index++) begin
            push_config(0, class_index, 0);
        end
        push_config(3, 0, 0);
        drain(2000, "registers set");
        core_reset_pulse(10, 1'b0);
        wait_ready(READY_LATE_CYCLES + 20);
        for (int die = 0; die < DIES; die++) begin
            four_plane_parent(die % 3, die / 8, die % 8, 400 + die);
        end
        drain(4000, "reset values");

        // Chains of four on every channel
        board.record_sent = 1'b1;
        for (int n = 0; n < CHANNELS; n++) begin
            for (int i = 0; i < 4; i++) begin
                expect_op(3 + n % 2, n, n, n % 4, 500 + i, 4);
            end
        end
        check_sizes("reset values chains");
        board.record_sent = 1'b0;
    endtask

    // ======================================================================
    // Run 7: channel reset alone
    // ======================================================================

    task automatic run_chan_reset();
        int targets[2];
        targets = '{3, 0};

        // Mid-traffic, sub-ops queued and at the controllers
        set_channels(10, 40, 60);
        cpl_ready_percent = 70;
        random_chain_packets(4);
        stream_kind = STREAM_MIXED;
        wait_cycles(800);
        chan_reset_pulse(6);
        wait_cycles(600);
        stream_kind = STREAM_NONE;
        random_chain_packets(0);
        drain(4000, "channel reset in traffic");
        set_channels(2, 6, 100);
        cpl_ready_percent = 100;
        if (board.aborted_parents == 0) begin
            fail("channel reset: no parent completed with the abort severity");
        end

        // A four-slot batch behind k queued sub-ops when the reset comes, on
        // two channels, so that each drops a second pair left pending
        foreach (targets[t]) begin
            for (int queued = 0; queued < 6; queued++) begin
                channel[targets[t]].accept_budget = 0;
                for (int i = 0; i < queued; i++) begin
                    single_parent(5, targets[t], i, 80 + i);
                end
                four_plane_parent(0, targets[t], 7, 90 + queued);
                wait_commands_taken(200, "partly queued");
                wait_cycles(40);
                chan_reset_pulse(4);
                channel[targets[t]].accept_budget = -1;
                drain(3000, "partly queued");
            end
        end

        // A four-slot batch half sent: slots 0 and 1 at the controller
        channel[3].accept_budget = 2;
        four_plane_parent(1, 3, 6, 95);
        wait_commands_taken(200, "half sent");
        wait_cycles(60);
        if (!channel[3].in_batch) begin
            fail("channel reset: bench did not leave a batch half sent");
        end
        chan_reset_pulse(4);
        channel[3].accept_budget = -1;
        drain(3000, "half sent");

        // Completion FIFOs full behind a stopped completion port
        cpl_hold = 1'b1;
        random_chain_packets(4);
        stream_kind = STREAM_MIXED;
        wait_cycles(300);
        chan_reset_pulse(5);
        wait_cycles(100);
        stream_kind = STREAM_NONE;
        random_chain_packets(0);
        cpl_hold = 1'b0;
        drain(4000, "channel reset behind back-pressure");

        // Every credit is back
        for (int n = 0; n < 8; n++) begin
            credit_probe(n, "credits after channel reset");
            drain(2000, "credit probe release");
        end
    endtask

    // ======================================================================
    // Run 8: an access in the first cycle after each reset
    // ======================================================================

    task automatic run_first_access();
        int base;

        // Power-on: a command waited at the port since before the release
        if (first_accesses != 1) begin
            fail("first access: the command waiting at power-on was not taken at the first ready");
        end
        drain(2000, "first access power-on");

        // Core reset: a command waits, and a stale completion waits
        channel[0].delay_min = 1;
        channel[0].delay_max = 1;
        stream_long_delay = 40;
        base = channel[0].accepted;
        four_plane_parent(1, 0, 3, 20);
        stream_long_delay = 0;
        wait_accepted(0, base + 4, 200, "first access long op");
        core_reset_pulse(8, 1'b0);
        four_plane_parent(0, 0, 3, 21);
        push_command(counter_query(3), 0);
        first_access_pending = 1'b1;
        done_wait_first      = 1'b1;
        wait_ready(READY_LATE_CYCLES + 20);
        wait_cycles(1);
        if (first_accesses != 2) begin
            fail("first access: the command waiting at the core reset was not taken at the first ready");
        end
        drain(3000, "first access core reset");
        done_wait_first = 1'b0;
        if (done_first_accesses < 1) begin
            fail("first access: no completion was taken when done_ready first rose after the core reset");
        end

        // Channel reset: commands keep coming and the controller answers at once
        channel[0].delay_min = 0;
        channel[0].delay_max = 0;
        stream_channels = 8'b0000_0001;
        random_chain_packets(4);
        stream_kind     = STREAM_MIXED;
        wait_cycles(100);
        chan_reset_pulse(3);
        wait_cycles(200);
        stream_kind     = STREAM_NONE;
        stream_channels = 8'hFF;
        random_chain_packets(0);
        drain(3000, "first access channel reset");

        // A query as the first command after a core reset
        core_reset_pulse(6, 1'b0);
        push_command(counter_query(0), 0);
        push_command(counter_query(3), 0);
        first_access_pending = 1'b1;
        wait_ready(READY_LATE_CYCLES + 20);
        wait_cycles(1);
        if (first_accesses != 3) begin
            fail("first access: the query waiting at the core reset was not taken at the first ready");
        end
        drain(2000, "first access query");
        channel[0].delay_min = 2;
        channel[0].delay_max = 6;
    endtask

    // ======================================================================
    // Run 9: slot reuse on one die, and the A/B/C case without credit
    // ======================================================================

    task automatic run_ids_slots();
        int base;

        // Close and reopen at every slot position
        for (int position = 1; position <= 4; position++) begin
            for (int plane = 0; plane < position; plane++) begin
                add_op(0, 2, 4, plane, 12, 30 + position, 0);
            end
            add_op(1, 2, 4, 0, 12, 40 + position, 0);
            void'(send_parent());
        end
        add_op(2, 2, 4, 0, 12, 50, 0);
        void'(send_parent());
        drain(2000, "reopen");

        // Back-to-back operations to one die that never append
        for (int i = 0; i < 16; i++) begin
            int opcodes[4];
            opcodes = '{0, 1, 2, 5};
            add_op(opcodes[i % 4], 5, 5, i % 4, 9, 60, 0);
        end
        void'(send_parent());
        for (int i = 0; i < 12; i++) begin
            add_op(0, 5, 6, 0, 9, 70 + 2 * i, 0);
        end
        void'(send_parent());
        drain(2000, "back to back");

        // A/B/C on die 9 while channel 1 has no credit
        for (int size = 1; size <= 4; size++) begin
            int other;
            other = 5 - size;
            channel[1].hold = 1'b1;
            base = channel[1].accepted;
            for (int die = 4; die < 8; die++) begin
                four_plane_parent(0, 1, die, 100 + die);
            end
            wait_accepted(1, base + 16, 600, "no credit");
            wait_cycles(120);
            for (int plane = 0; plane < size; plane++) begin
                add_op(0, 1, 1, plane, 14, 110 + size, 0);
            end
            for (int plane = 0; plane < other; plane++) begin
                add_op(1, 1, 1, plane, 14, 120 + size, 0);
            end
            for (int plane = 0; plane < size; plane++) begin
                add_op(2, 1, 1, plane, 14, 130 + size, 0);
            end
            add_op(0, 1, 1, 0, 14, 140 + size, 0);
            void'(send_parent());
            wait_cycles(100);
            channel[1].hold = 1'b0;
            drain(3000, "A/B/C");
        end

        // The same with credits but no queue room
        for (int size = 1; size <= 4; size++) begin
            channel[6].accept_budget = 0;
            for (int i = 0; i < 3; i++) begin
                single_parent(5, 6, 4 + i, 150 + i);
            end
            for (int plane = 0; plane < size; plane++) begin
                add_op(0, 6, 2, plane, 14, 160 + size, 0);
            end
            for (int plane = 0; plane < 4; plane++) begin
                add_op(1, 6, 2, plane, 14, 170 + size, 0);
            end
            add_op(2, 6, 2, 0, 14, 180 + size, 0);
            void'(send_parent());
            wait_cycles(150);
            channel[6].accept_budget = -1;
            drain(3000, "no queue room");
        end
    endtask

    // ======================================================================
    // Run 10: error status, locator queries and identifier reuse
    // ======================================================================

    task automatic run_error_query();
        int          tag;
        int          first_tag;
        logic [63:0] word;
        int          locator;
        int          identifier;
        int          reused;
        int          start_number;
        mps_batch    holder;

        stream_error_percent = 0;

        // Worst severity of four slots, two of them equal
        add_op(0, 0, 3, 0, 5, 20, 0);
        add_op(0, 0, 3, 1, 5, 20, 0);
        set_status(16'h30_11);
        add_op(0, 0, 3, 2, 5, 20, 0);
        set_status(16'h50_22);
        add_op(0, 0, 3, 3, 5, 20, 0);
        set_status(16'h50_33);
        first_tag = send_parent();
        drain(2000, "error four slots");
        word    = board.last_parent_word[first_tag];
        locator = int'(word[37:28]);
        if (word[45:38] != 8'h50) begin
            fail($sformatf("error: worst severity %02h, expected 50", word[45:38]));
        end
        push_command(status_query(locator), 0);
        drain(1000, "error locator query");

        // Across halves, the worst in the south
        add_op(1, 1, 2, 0, 6, 21, 0);
        set_status(16'h10_00);
        add_op(1, 6, 2, 0, 6, 21, 0);
        set_status(16'h7E_01);
        add_op(1, 1, 2, 1, 6, 21, 0);
        tag = send_parent();
        drain(2000, "error halves");
        word = board.last_parent_word[tag];
        if (word[37] != 1'b1 || word[45:38] != 8'h7E) begin
            fail($sformatf("error: completion %h does not name the south sub-op of severity 7E", word));
        end
        push_command(status_query(int'(word[37:28])), 0);

        // All succeeded
        add_op(2, 7, 7, 0, 6, 22, 0);
        add_op(2, 7, 7, 1, 6, 22, 0);
        tag = send_parent();
        drain(2000, "error none");
        push_command(status_query(int'(board.last_parent_word[tag][37:28])), 0);
        query_counters("error counters");

        // Completions that are not outstanding: free identifiers, and a
        // slot beyond the size of an outstanding batch
        channel[2].inject_bogus(sub_completion(5, 0, 16'h1234, 8'h1, 7'h1));
        channel[2].inject_bogus(sub_completion(127, 3, 16'h0, 8'h0, 7'h0));
        channel[5].inject_bogus(sub_completion(64, 1, 16'hBEEF, 8'h2, 7'h2));
        wait_cycles(60);
        channel[5].hold = 1'b1;
        identifier = channel[5].accepted;
        single_parent(0, 5, 0, 23);
        wait_accepted(5, identifier + 1, 200, "bogus slot");
        wait_cycles(20);
        channel[5].inject_bogus(sub_completion(channel[5].batch_identifier, 3, 16'h0, 8'h0, 7'h0));
        wait_cycles(60);
        channel[5].hold = 1'b0;
        drain(2000, "bogus completions");
        wait_cycles(40);
        query_counters("dropped counters");
        if (board.counter_value[0] != 16'd2 || board.counter_value[1] != 16'd2) begin
            fail($sformatf("error: dropped counters read %0d and %0d, expected 2 and 2",
                           board.counter_value[0], board.counter_value[1]));
        end

        // Reuse of the identifier of the first parent's worst sub-op
        identifier   = (locator >> 2) & 127;
        start_number = board.model.batch_numbers;
        reused       = 0;
        for (int batch = 0; batch < 400 && reused == 0; batch++) begin
            four_plane_parent(0, batch % 4, 6, 200 + batch % 50);
            wait_commands_taken(200, "identifier reuse");
            wait_cycles(8);
            holder = board.holder[0][identifier];
            if (holder != null) begin
                if (holder.number >= start_number) begin
                    reused = batch + 1;
                end
            end
        end
        drain(3000, "identifier reuse");
        if (reused == 0) begin
            fail("error: the identifier of the queried locator was never reused");
        end else begin
            $display("NOTE  error: identifier %0d reused after %0d batches", identifier, reused);
            push_command(status_query(locator), 0);
            drain(1000, "reused locator query");
            if (int'(board.last_answer[60:52]) == first_tag) begin
                fail("error: the answer after the identifier was reused still shows the old tag");
            end
        end

        // Answers leave in query order
        for (int i = 0; i < 12; i++) begin
            if (i % 3 == 0) begin
                push_command(status_query(locator), 0);
            end else begin
                push_command(counter_query((i % 8 == 2) ? 3 : i % 8), 0);
            end
        end
        drain(2000, "query order");

        // Error words held back: with the completion port stopped, bursts
        // of illegal packets and reserved kinds fill every buffer on their
        // way, and each word then leaves once, as sent.
        for (int burst = 3; burst <= 10; burst++) begin
            cpl_hold = 1'b1;
            for (int i = 0; i < burst; i++) begin
                if (random_percent(50)) begin
                    push_config(4 + random_range(0, 3), random_range(0, 63), random_range(0, 65535));
                end else begin
                    push_reserved();
                end
            end
            wait_cycles(60);
            cpl_hold = 1'b0;
            drain(2000, $sformatf("error backlog of %0d", burst));
        end
        query_counters("error backlog counters");
    endtask

    // ======================================================================
    // Run 11: slots beyond a batch's size on a reused identifier
    // ======================================================================

    task automatic wait_parent(int tag, int limit, string step);
        int waited;
        waited = 0;
        while (board.model.parents.exists(tag) || command_queue.size() > 0) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("%s: parent %0d not completed after %0d core cycles", step, tag, limit));
                return;
            end
        end
    endtask

    task automatic wait_answers(int limit, string step);
        int waited;
        waited = 0;
        while (board.model.expected_answers.size() > 0 || command_queue.size() > 0) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("%s: %0d query answers missing after %0d core cycles", step,
                               board.model.expected_answers.size(), limit));
                return;
            end
        end
    endtask

    // Identifier of the batch of an operation, once it is at its controller
    task automatic wait_sent(int unsigned serial, int limit, string step, output int identifier);
        int    waited;
        mps_op op;
        waited     = 0;
        identifier = -1;
        wait_commands_taken(limit, step);
        if (!board.model.ops.exists(serial)) begin
            fail($sformatf("%s: operation %0d was not accepted", step, serial));
            return;
        end
        op = board.model.ops[serial];
        while (op.state == OP_WAITING) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("%s: operation %0d not at its controller after %0d core cycles", step, serial,
                               limit));
                return;
            end
        end
        identifier = op.batch.identifier;
    endtask

    function automatic void query_slots(int half, int identifier);
        for (int slot = 0; slot < 4; slot++) begin
            push_command(status_query(make_locator(half, identifier, slot)), 0);
        end
    endfunction

    // Single operations held at three controllers, and held at the test
    // channel beyond their credits, take the identifiers below the target.
    // The half then gives the target to each later batch while they last.
    task automatic occupy_identifiers(int half, int target, int test_channel, int held[3]);
        int used[4];
        int identifier;
        used = '{0, 0, 0, 0};
        foreach (held[n]) begin
            channel[held[n]].hold = 1'b1;
        end
        channel[test_channel].hold_new = 1'b1;
        identifier = -1;
        for (int count = 0; count < 60 && identifier < target - 1; count++) begin
            int pick;
            pick = (used[0] <= used[1] && used[0] <= used[2]) ? 0 : (used[1] <= used[2]) ? 1 : 2;
            if (used[pick] >= RESET_CREDITS) begin
                pick = 3;
            end
            if (pick == 3 && used[3] >= RESET_CREDITS - 4) begin
                break;
            end
            used[pick]++;
            add_op(5, (pick == 3) ? test_channel : held[pick], count % 7, 0, 100 + count, 300 + count, 0);
            void'(send_parent());
            wait_sent(next_serial, 200, "occupy identifiers", identifier);
        end
        channel[test_channel].hold_new = 1'b0;
        if (identifier != target - 1) begin
            fail($sformatf("beyond size: half %0d gave identifier %0d to the last held single, the run needs %0d",
                           half, identifier, target - 1));
        end
    endtask

    // A batch of one parent on the test channel, its status entries queried
    // after its completion, and with hold_first also while its controller
    // holds it. Returns the identifier that it took.
    task automatic beyond_batch(int half, int channel_index, int size, int opcode, int page,
                                logic [15:0] status_base, bit hold_first, string step,
                                output int identifier);
        int tag;
        for (int plane = 0; plane < size; plane++) begin
            add_op(opcode, channel_index, 7, plane, 20, page, 0);
            set_status(status_base + 16'h0101 * plane);
        end
        channel[channel_index].hold = hold_first;
        tag = send_parent();
        wait_sent(next_serial, 300, step, identifier);
        if (hold_first) begin
            wait_cycles(20);
            query_slots(half, identifier);
            wait_answers(300, step);
            channel[channel_index].hold = 1'b0;
        end
        wait_parent(tag, 600, step);
        query_slots(half, identifier);
        wait_answers(300, step);
    endtask

    task automatic beyond_size_half(int half, int target, int test_channel, int held[3],
                                    inout int covered[2][4]);
        int sizes[6];
        int identifier;
        sizes = '{4, 1, 4, 3, 2, 1};
        occupy_identifiers(half, target, test_channel, held);
        foreach (sizes[i]) begin
            beyond_batch(half, test_channel, sizes[i], i % 3, 400 + i,
                         16'h2111 + 16'h1000 * i, sizes[i] % 2 == 1, $sformatf("beyond size %0d", sizes[i]),
                         identifier);
            if (identifier != target) begin
                fail($sformatf("beyond size: batch of %0d took identifier %0d of half %0d, the run needs %0d",
                               sizes[i], identifier, half, target));
            end else if (i > 0 && sizes[i] < sizes[i - 1]) begin
                covered[half][sizes[i] - 1]++;
            end
        end

        // Held singles complete
        foreach (held[n]) begin
            channel[held[n]].hold = 1'b0;
        end
        channel[test_channel].release_held();
        drain(3000, "beyond size release");
    endtask

    task automatic run_beyond_size();
        int covered[2][4];
        stream_error_percent = 0;
        foreach (covered[h, s]) begin
            covered[h][s] = 0;
        end
        beyond_size_half(0, 31, 2, '{0, 1, 3}, covered);
        beyond_size_half(1, 52, 5, '{4, 6, 7}, covered);
        for (int half = 0; half < 2; half++) begin
            if (covered[half][0] == 0 || covered[half][2] == 0) begin
                fail($sformatf("beyond size: half %0d queried batches of one %0d times and of three %0d times after a larger one",
                               half, covered[half][0], covered[half][2]));
            end
        end
    endtask

    // ======================================================================
    // Run 12: page operations with a parent operation count of 0
    // ======================================================================

    function automatic void push_zero_count(int opcode, int channel_index, int die, int plane, int block,
                                            int page, int tag, int gap);
        next_serial++;
        push_command(page_operation(opcode, channel_index, die, plane, block, page, tag, 0,
                                    host_context(next_serial, 16'h0, 8'h0, 7'h0, 0, 2'(random_word()))),
                     gap);
        zero_counts++;
    endfunction

    // Mixed parents, some behind operations of count 0 on their own tag
    function automatic void zero_parent();
        if (random_percent(35)) begin
            int count;
            count     = random_range(1, 3);
            reuse_tag = allocate_tag();
            for (int i = 0; i < count; i++) begin
                push_zero_count(random_range(0, 7), stream_channel(), random_range(0, 7), random_range(0, 3),
                                random_range(0, 4095), random_range(0, 1000), reuse_tag,
                                random_percent(80) ? 0 : random_range(1, 3));
            end
        end
        mixed_parent();
    endfunction

    // An open batch of two on one die, operations of count 0 on that die
    // that would append to it or close it, then the parent that reuses
    // their tag and fills the batch. The batch must leave as four slots.
    task automatic zero_count_open_batch(int channel_index, int die, int opcode, int zero_opcode,
                                         int zero_plane);
        int tag;
        add_op(opcode, channel_index, die, 0, 11, 60 + die, 0);
        add_op(opcode, channel_index, die, 1, 12, 60 + die, 0);
        void'(send_parent());
        tag = allocate_tag();
        push_zero_count(zero_opcode, channel_index, die, zero_plane, 13, 60 + die, tag, 0);
        push_zero_count(opcode, channel_index, die, 2, 13, 60 + die, tag, 0);
        add_op(opcode, channel_index, die, 2, 13, 60 + die, 0);
        set_status(16'h44_10);
        add_op(opcode, channel_index, die, 3, 14, 60 + die, 0);
        set_status(16'h21_20);
        void'(send_parent_tag(tag));
        drain(2000, "zero count open batch");
        if (!board.last_parent_word.exists(tag) || board.last_parent_word[tag][52:46] != 7'd2 ||
            board.last_parent_word[tag][45:38] != 8'h44) begin
            fail($sformatf("zero count: parent %0d after the operations of count 0 did not complete with count 2 and severity 44",
                           tag));
        end
    endtask

    task automatic run_zero_count();
        int tag;
        stream_error_percent = 0;

        // Open multi-plane batches in both halves, on several dies
        zero_count_open_batch(1, 3, 1, 1, 2);
        zero_count_open_batch(6, 5, 0, 6, 0);
        zero_count_open_batch(4, 0, 2, 5, 3);
        zero_count_open_batch(2, 7, 0, 0, 1);

        // An open cache-read chain, and a count-0 operation on its next page
        for (int i = 0; i < 2; i++) begin
            add_op(3, 5, 2, 1, 40, 200 + i, 0);
        end
        void'(send_parent());
        tag = allocate_tag();
        push_zero_count(3, 5, 2, 1, 40, 202, tag, 0);
        add_op(3, 5, 2, 1, 40, 202, 0);
        add_op(3, 5, 2, 1, 40, 203, 0);
        set_status(16'h30_01);
        void'(send_parent_tag(tag));
        drain(2000, "zero count chain");

        // Back to back on dies of both halves, then singles on the same tag
        tag = allocate_tag();
        push_zero_count(0, 0, 1, 0, 9, 80, tag, 0);
        push_zero_count(4, 3, 6, 2, 9, 81, tag, 0);
        push_zero_count(7, 4, 4, 1, 9, 82, tag, 0);
        push_zero_count(2, 7, 2, 3, 9, 83, tag, 0);
        push_zero_count(2, 7, 2, 3, 9, 83, tag, 0);
        add_op(5, 0, 1, 0, 9, 80, 0);
        add_op(6, 7, 2, 3, 9, 83, 0);
        set_status(16'h60_00);
        void'(send_parent_tag(tag));
        drain(2000, "zero count back to back");

        // Amid a mixed stream with error statuses
        stream_error_percent = 10;
        random_chain_packets(4);
        stream_kind          = STREAM_ZERO;
        wait_cycles(1500);
        stream_kind = STREAM_NONE;
        random_chain_packets(0);
        drain(3000, "zero count stream");

        // Counter 3, error words and sub-ops
        push_command(counter_query(3), 0);
        drain(1000, "zero count counter");
        $display("NOTE  zero count: %0d operations of count 0, %0d error words, counter 3 reads %0d",
                 zero_counts, board.errors_seen, board.counter_value[3]);
        if (int'(board.counter_value[3]) != zero_counts || board.errors_seen != zero_counts) begin
            fail($sformatf("zero count: %0d operations of count 0 gave %0d error words and counter 3 reads %0d",
                           zero_counts, board.errors_seen, board.counter_value[3]));
        end
        if (board.sub_ops != board.page_ops) begin
            fail($sformatf("zero count: %0d sub-ops left for %0d legal page operations", board.sub_ops,
                           board.page_ops));
        end
    endtask

    // ======================================================================
    // Run 13: cache chain enable, configuration select 3
    // ======================================================================

    function automatic void chain_packet(int value);
        push_config(3, 0, value);
    endfunction

    // One operation as a parent of its own, and the size of the batch
    // that it must leave in
    function automatic void expect_op(int opcode, int channel_index, int die, int plane, int page,
                                      int size);
        add_op(opcode, channel_index, die, plane, 9, page, 0);
        void'(send_parent());
        expect_serial.push_back(next_serial);
        expect_size.push_back(size);
    endfunction

    function automatic bit op_sent(int unsigned serial);
        return board.sent_size.exists(serial);
    endfunction

    // Every command queued is accepted, one in each core cycle
    task automatic expect_back_to_back(string step);
        int queued;
        queued = command_queue.size();
        accept_cycles.delete();
        record_accepts = 1'b1;
        wait_commands_taken(400, step);
        record_accepts = 1'b0;
        if (accept_cycles.size() != queued) begin
            fail($sformatf("%s: %0d of %0d commands accepted", step, accept_cycles.size(), queued));
        end else if (accept_cycles[queued - 1] - accept_cycles[0] != queued - 1) begin
            fail($sformatf("%s: %0d commands took %0d core cycles at the command port", step, queued,
                           accept_cycles[queued - 1] - accept_cycles[0] + 1));
        end
    endtask

    // Batch sizes at the channel ports against the directed expectation
    task automatic check_sizes(string step);
        drain(3000, step);
        foreach (expect_serial[i]) begin
            if (!op_sent(expect_serial[i])) begin
                fail($sformatf("%s: operation %0d of the step never reached its channel", step, i));
            end else if (board.sent_size[expect_serial[i]] != expect_size[i]) begin
                fail($sformatf("%s: operation %0d of the step left in a batch of %0d, expected %0d", step, i,
                               board.sent_size[expect_serial[i]], expect_size[i]));
            end
        end
        expect_serial.delete();
        expect_size.delete();
        board.sent_size.delete();
    endtask

    // Chaining off as the first command: next pages batch only as planes
    task automatic chain_off_first();
        chain_packet(0);
        expect_op(3, 1, 2, 0, 10, 1);
        expect_op(3, 1, 2, 0, 11, 1);
        expect_op(4, 5, 6, 3, 20, 1);
        expect_op(4, 5, 6, 3, 21, 1);
        for (int i = 0; i < 4; i++) begin
            expect_op(3, 6, 1, 2, 30 + i, 1);
        end
        expect_op(3, 2, 4, 0, 40, 2);
        expect_op(3, 2, 4, 1, 40, 2);
        for (int plane = 0; plane < 4; plane++) begin
            expect_op(4, 4, 5, plane, 50, 4);
        end

        // A next page, then a second plane of that page
        expect_op(4, 3, 3, 0, 60, 1);
        expect_op(4, 3, 3, 0, 61, 2);
        expect_op(4, 3, 3, 1, 61, 2);
        expect_op(3, 7, 0, 2, 70, 1);
        expect_op(3, 7, 0, 2, 71, 2);
        expect_op(3, 7, 0, 0, 71, 2);
        expect_back_to_back("chaining off first");
        check_sizes("chaining off first");
    endtask

    // A packet in the cycle before and after the second page of a chain,
    // turning chaining off and on, on one die each
    task automatic chain_packet_between(int opcode, int channel_index, int first_die);
        chain_packet(1);
        drain(1000, "chain between start");

        // Off before the second page
        expect_op(opcode, channel_index, first_die, 1, 100, 1);
        chain_packet(0);
        expect_op(opcode, channel_index, first_die, 1, 101, 1);

        // On before the second page
        expect_op(opcode, channel_index, first_die + 1, 2, 110, 4);
        chain_packet(1);
        for (int i = 1; i < 4; i++) begin
            expect_op(opcode, channel_index, first_die + 1, 2, 110 + i, 4);
        end

        // Off after the second page
        expect_op(opcode, channel_index, first_die + 2, 3, 120, 2);
        expect_op(opcode, channel_index, first_die + 2, 3, 121, 2);
        chain_packet(0);
        expect_op(opcode, channel_index, first_die + 2, 3, 122, 1);

        // On after the second page
        expect_op(opcode, channel_index, first_die + 3, 0, 130, 1);
        expect_op(opcode, channel_index, first_die + 3, 0, 131, 4);
        chain_packet(1);
        for (int i = 2; i < 5; i++) begin
            expect_op(opcode, channel_index, first_die + 3, 0, 130 + i, 4);
        end
        expect_back_to_back($sformatf("chain packet between pages, opcode %0d", opcode));
        check_sizes($sformatf("chain packet between pages, opcode %0d", opcode));
    endtask

    // Chaining turned off while a chain batch is open
    task automatic chain_off_open();
        int unsigned last;

        // With a long window: the packet closes nothing, the next page does
        push_config(0, 3, 200);
        chain_packet(1);
        expect_op(4, 6, 3, 2, 210, 2);
        expect_op(4, 6, 3, 2, 211, 2);
        last = next_serial;
        chain_packet(0);
        wait_commands_taken(200, "chain off, next page");
        wait_cycles(60);
        if (op_sent(last)) begin
            fail("chain off, next page: the chain enable packet closed the open chain batch");
        end
        expect_op(4, 6, 3, 2, 212, 1);
        wait_commands_taken(200, "chain off, next page");
        wait_cycles(50);
        if (!op_sent(last)) begin
            fail("chain off, next page: the next page did not close the open chain batch");
        end

        // Three pages open, the fourth refused
        chain_packet(1);
        for (int i = 0; i < 3; i++) begin
            expect_op(3, 6, 4, 1, 220 + i, 3);
        end
        chain_packet(0);
        expect_op(3, 6, 4, 1, 223, 1);

        // A read to the die closes it
        chain_packet(1);
        expect_op(4, 1, 7, 0, 230, 2);
        expect_op(4, 1, 7, 0, 231, 2);
        chain_packet(0);
        expect_op(0, 1, 7, 0, 231, 1);

        // Off and on again before the next page, which then appends
        chain_packet(1);
        expect_op(3, 5, 1, 3, 240, 4);
        expect_op(3, 5, 1, 3, 241, 4);
        chain_packet(0);
        chain_packet(1);
        expect_op(3, 5, 1, 3, 242, 4);
        expect_op(3, 5, 1, 3, 243, 4);

        // Neither value closes a multi-plane batch
        expect_op(0, 3, 6, 0, 250, 4);
        expect_op(0, 3, 6, 1, 250, 4);
        chain_packet(0);
        chain_packet(1);
        expect_op(0, 3, 6, 2, 250, 4);
        expect_op(0, 3, 6, 3, 250, 4);

        // A single cache read takes a second plane with chaining off
        expect_op(3, 4, 2, 0, 260, 2);
        chain_packet(0);
        expect_op(3, 4, 2, 1, 260, 2);
        expect_back_to_back("chain off, open batches");
        wait_cycles(60);
        push_config(0, 3, RESET_WINDOW);
        check_sizes("chain off, open batches");

        // Closed by its window
        chain_packet(1);
        expect_op(3, 2, 6, 0, 200, 2);
        expect_op(3, 2, 6, 0, 201, 2);
        last = next_serial;
        chain_packet(0);
        wait_commands_taken(200, "chain off, window");
        wait_cycles(RESET_WINDOW + 50);
        if (!op_sent(last)) begin
            fail("chain off, window: the open chain batch was not closed by its window");
        end
        expect_op(3, 2, 6, 0, 202, 1);
        check_sizes("chain off, window");

        // Plane count 1: with chaining off a lone cache operation still
        // waits for its window, since only opcodes 0 to 2 close alone
        push_config(1, 13, 1);
        chain_packet(0);
        expect_op(4, 1, 5, 2, 270, 1);
        wait_commands_taken(200, "chain off, plane count 1");
        wait_cycles(8);
        expect_op(4, 1, 5, 2, 271, 1);
        check_sizes("chain off, plane count 1");
        push_config(1, 13, RESET_PLANE_COUNT);
    endtask

    // Illegal select 3 packets and selects 4 to 7, with the register at
    // each value: error words, counter 3, and no change
    function automatic void push_illegal(int select, int index, int value, ref int count);
        push_config(select, index, value);
        count++;
    endfunction

    task automatic chain_illegal();
        int illegal;
        int counter_before;
        illegal = 0;
        push_command(counter_query(3), 0);
        drain(1000, "chain illegal counter");
        counter_before = int'(board.counter_value[3]);
        for (int state = 1; state >= 0; state--) begin
            chain_packet(state);
            for (int index = 1; index < 64; index++) begin
                push_illegal(3, index, 1 - state, illegal);
            end
            for (int i = 0; i < 4; i++) begin
                push_illegal(3, random_range(1, 63), state, illegal);
            end
            for (int bit_index = 1; bit_index < 16; bit_index++) begin
                push_illegal(3, 0, 1 << bit_index, illegal);
                push_illegal(3, 0, (1 << bit_index) | (1 - state), illegal);
            end
            push_illegal(3, 0, 2, illegal);
            push_illegal(3, 0, 3, illegal);
            push_illegal(3, 0, 16'hFFFE, illegal);
            push_illegal(3, 0, 16'hFFFF, illegal);
            for (int i = 0; i < 8; i++) begin
                push_illegal(3, 0, random_range(2, 65535), illegal);
                push_illegal(3, random_range(1, 63), random_range(2, 65535), illegal);
            end
            for (int select = 4; select < 8; select++) begin
                push_illegal(select, 0, 1 - state, illegal);
                push_illegal(select, 0, state, illegal);
                push_illegal(select, random_range(1, 63), random_range(0, 65535), illegal);
            end

            // The register is unchanged
            for (int i = 0; i < 4; i++) begin
                expect_op(3 + state, 2 + 3 * state, 5, 1, 300 + 10 * state + i, state ? 4 : 1);
            end
            expect_back_to_back($sformatf("chain illegal, register %0d", state));
            check_sizes($sformatf("chain illegal, register %0d", state));
        end

        // Inside an open chain batch they close and change nothing
        chain_packet(1);
        expect_op(4, 0, 6, 1, 320, 4);
        expect_op(4, 0, 6, 1, 321, 4);
        push_illegal(3, 9, 0, illegal);
        push_illegal(3, 0, 2, illegal);
        push_illegal(7, 0, 0, illegal);
        expect_op(4, 0, 6, 1, 322, 4);
        expect_op(4, 0, 6, 1, 323, 4);
        expect_back_to_back("chain illegal, open chain");
        check_sizes("chain illegal, open chain");

        // Counter 3
        push_command(counter_query(3), 0);
        drain(1000, "chain illegal counter");
        $display("NOTE  chain enable: %0d illegal packets, counter 3 from %0d to %0d", illegal, counter_before,
                 board.counter_value[3]);
        if (int'(board.counter_value[3]) - counter_before != illegal) begin
            fail($sformatf("chain illegal: counter 3 rose by %0d for %0d illegal packets",
                           int'(board.counter_value[3]) - counter_before, illegal));
        end
    endtask

    // Packets back to back with one another and with operations
    task automatic chain_port();
        for (int i = 0; i < 48; i++) begin
            chain_packet(i % 2);
        end
        for (int n = 0; n < CHANNELS; n++) begin
            chain_packet(n % 2);
            expect_op(3, n, 3, 0, 400, (n % 2) ? 1 : 2);
            chain_packet(1 - n % 2);
            expect_op(3, n, 3, 0, 401, (n % 2) ? 1 : 2);
        end
        chain_packet(1);
        expect_back_to_back("chain port");
        check_sizes("chain port");
    endtask

    // Off, then on again, in random traffic
    task automatic chain_traffic();
        chain_packet(0);
        stream_kind = STREAM_DENSE;
        wait_cycles(600);
        chain_packet(1);
        wait_cycles(600);
        random_chain_packets(8);
        wait_cycles(1200);
        stream_kind = STREAM_NONE;
        random_chain_packets(0);
        drain(3000, "chain dense traffic");
        chain_packet(0);
        stream_kind = STREAM_MIXED;
        wait_cycles(500);
        chain_packet(1);
        wait_cycles(500);
        stream_kind = STREAM_NONE;
        drain(3000, "chain mixed traffic");
    endtask

    // Core reset in traffic with chaining off: chains batch again from
    // the first command after it
    task automatic chain_core_reset();
        int accesses;
        chain_packet(0);
        set_channels(10, 40, 60);
        cpl_ready_percent = 60;
        stream_kind = STREAM_CHAIN;
        wait_cycles(600);
        core_reset_pulse(10, 1'b0);
        for (int i = 0; i < 4; i++) begin
            expect_op(3, 2, 3, 1, 500 + i, 4);
        end
        for (int i = 0; i < 4; i++) begin
            expect_op(4, 5, 4, 2, 510 + i, 4);
        end
        accesses             = first_accesses;
        first_access_pending = 1'b1;
        wait_ready(READY_LATE_CYCLES + 20);
        wait_cycles(1);
        if (first_accesses != accesses + 1) begin
            fail("chain core reset: the chain waiting at the port was not taken at the first ready");
        end
        set_channels(2, 6, 100);
        cpl_ready_percent = 100;
        check_sizes("chain core reset");
    endtask

    // Channel reset in traffic with chaining off: it stays off
    task automatic chain_chan_reset();
        int accesses;
        chain_packet(0);
        set_channels(10, 40, 60);
        stream_kind = STREAM_CHAIN;
        wait_cycles(500);
        accesses = chan_first_accesses;
        chan_reset_pulse(6);
        wait_cycles(400);
        stream_kind = STREAM_NONE;
        drain(4000, "chain channel reset traffic");
        set_channels(2, 6, 100);
        if (chan_first_accesses != accesses + 1) begin
            fail("chain channel reset: no command was taken in the first core cycle after the channel reset");
        end
        for (int i = 0; i < 4; i++) begin
            expect_op(4, 3, 5, 2, 520 + i, 1);
        end
        for (int i = 0; i < 4; i++) begin
            expect_op(3, 6, 6, 3, 530 + i, 1);
        end
        check_sizes("chain channel reset");
        chain_packet(1);
        for (int i = 0; i < 4; i++) begin
            expect_op(4, 3, 5, 2, 540 + i, 4);
        end
        check_sizes("chain channel reset, on again");
    endtask

    // +case=NAME runs one case alone
    task automatic run_chain_enable();
        string only;
        only = "";
        void'($value$plusargs("case=%s", only));
        board.record_sent = 1'b1;
        if (only == "" || only == "first") begin
            chain_off_first();
        end
        if (only == "" || only == "between") begin
            chain_packet_between(3, 0, 1);
            chain_packet_between(4, 7, 2);
        end
        if (only == "" || only == "open") begin
            chain_off_open();
        end
        if (only == "" || only == "illegal") begin
            chain_illegal();
        end
        if (only == "" || only == "port") begin
            chain_port();
        end
        if (only == "" || only == "traffic") begin
            chain_traffic();
        end
        if (only == "" || only == "core_reset") begin
            chain_core_reset();
        end
        if (only == "" || only == "chan_reset") begin
            chain_chan_reset();
        end
        chain_packet(1);
        board.record_sent = 1'b0;
    endtask

    // ======================================================================
    // Run control
    // ======================================================================

    task automatic finish_run();
        if (run_finished) begin
            return;
        end
        run_finished = 1'b1;
        board.final_check();
        for (int n = 0; n < 8; n++) begin
            if (channel[n].in_batch && failures == 0) begin
                fail($sformatf("channel %0d stopped inside a batch", n));
            end
        end
        $display("NOTE  %s: %0d commands, %0d page operations, %0d sub-ops, %0d completions, %0d parents, %0d answers, %0d error words, %0d core cycles",
                 test_name, commands_accepted, board.page_ops, board.sub_ops, board.completions,
                 board.parents_done, board.answers_seen, board.errors_seen, core_cycle);
        if (board.aborted_parents > 0) begin
            $display("NOTE  %s: %0d parents aborted, %0d sub-ops aborted at a controller, %0d before their port, %0d batches sent after a channel reset",
                     test_name, board.aborted_parents, board.aborted_at_controller, board.aborted_unsent,
                     board.kept_after_reset);
        end
        if (failures > 0) begin
            $display("BENCH FAIL (%0d errors)", failures);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    function automatic void split_tests(string names, ref string parts[$]);
        int start;
        parts.delete();
        start = 0;
        for (int i = 0; i <= names.len(); i++) begin
            if (i == names.len() || names[i] == "+") begin
                parts.push_back(names.substr(start, i - 1));
                start = i + 1;
            end
        end
    endfunction

    initial begin
        string tests[$];
        test_name = "workload";
        seed      = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        seed_random(seed);

        board = new();
        for (int n = 0; n < 8; n++) begin
            channel[n] = new(n);
        end
        failures             = 0;
        cmd_valid            = 1'b0;
        cmd_data             = '0;
        cpl_ready            = 1'b1;
        sub_ready            = 8'hFF;
        done_valid           = 8'h00;
        done_data            = '0;
        next_serial          = 0;
        next_tag             = 0;
        stream_kind          = STREAM_NONE;
        stream_channels      = 8'hFF;
        stream_error_percent = 5;
        stream_long_delay    = 0;
        zero_counts          = 0;
        reuse_tag            = -1;
        chain_packet_percent = 0;
        record_accepts       = 1'b0;
        chan_release_pending = 1'b0;
        chan_first_accesses  = 0;
        core_cycle           = 0;
        last_progress        = 0;
        core_low_edges       = 0;
        core_low_edges_chan  = 0;
        chan_low_edges       = 0;
        core_release_ns      = 0.0;
        awaiting_ready       = 1'b0;
        cpl_ready_percent    = 100;
        cpl_hold             = 1'b0;
        cpl_last_valid       = 1'b0;
        cpl_last_ready       = 1'b0;
        commands_accepted    = 0;
        cpl_words            = 0;
        chan_handshakes      = 0;
        first_access_pending = 1'b0;
        first_accesses       = 0;
        done_wait_first      = 1'b0;
        done_first_accesses  = 0;
        cycle_limit          = 30000;
        foreach (tag_busy[i]) begin
            tag_busy[i] = 1'b0;
        end

        // Tests joined by + run in turn in one run
        split_tests(test_name, tests);

        // A command waits at the port from before the power-on release
        if (tests[0] == "first_access") begin
            four_plane_parent(0, 0, 1, 10);
            first_access_pending = 1'b1;
        end
        power_on_reset();

        foreach (tests[i]) begin
            case (tests[i])
                "workload"     : run_workload();
                "latency"      : run_latency();
                "batching"     : run_batching();
                "config"       : run_config();
                "credit"       : run_credit();
                "core_reset"   : run_core_reset();
                "chan_reset"   : run_chan_reset();
                "first_access" : run_first_access();
                "ids_slots"    : run_ids_slots();
                "error_query"  : run_error_query();
                "beyond_size"  : run_beyond_size();
                "zero_count"   : run_zero_count();
                "chain_enable" : run_chain_enable();
                default        : fail($sformatf("unknown test %s", tests[i]));
            endcase
            drain(5000, $sformatf("end of %s", tests[i]));
        end
        finish_run();
    end

endmodule

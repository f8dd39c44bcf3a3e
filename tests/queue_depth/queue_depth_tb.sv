// ==========================================================================
// queue_depth_tb.sv : four-slot batches at one channel queue depth
// ==========================================================================

`timescale 1ns/1ps

module queue_depth_tb #(
    parameter int QUEUE_DEPTH = 4
);

    import mps_model_pkg::*;
    import mps_bench_pkg::*;

    // ======================================================================
    // Clocks, resets and ports
    // ======================================================================

    localparam realtime CORE_PERIOD = 1.25;
    localparam realtime CHAN_PERIOD = 2.51;
    localparam realtime DRIVE_DELAY = 0.1;

    logic core_clk   = 1'b0;
    logic chan_clk   = 1'b0;
    logic core_rst_n = 1'b0;
    logic chan_rst_n = 1'b0;

    logic         cmd_valid = 1'b0;
    wire          cmd_ready;
    logic [127:0] cmd_data  = '0;
    wire          cpl_valid;
    logic         cpl_ready = 1'b1;
    wire  [63:0]  cpl_data;

    wire  [7:0]   sub_valid;
    logic [7:0]   sub_ready = 8'hFF;
    wire  [127:0] sub_data [0:7];
    logic [7:0]   done_valid = 8'h00;
    wire  [7:0]   done_ready;
    logic [7:0][39:0] done_data = '0;
    wire  [15:0]  scan_out;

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
        .scan_in        (16'h0),
        .scan_out       (scan_out)
    );

    // ======================================================================
    // Bench state
    // ======================================================================

    mps_scoreboard board;
    mps_channel    channel [0:7];
    logic [127:0]  command_queue[$];
    longint        core_cycle    = 0;
    longint        last_progress = 0;
    int unsigned   next_serial   = 0;
    int            next_tag      = 0;
    int            sub_count     = 0;
    bit            run_finished  = 1'b0;

    initial begin
        forever begin
            #(CORE_PERIOD / 2.0);
            core_clk = ~core_clk;
        end
    end

    initial begin
        #(0.37);
        forever begin
            #(CHAN_PERIOD / 2.0);
            chan_clk = ~chan_clk;
        end
    end

    // ======================================================================
    // Core side
    // ======================================================================

    always @(posedge core_clk) begin
        report_time = $realtime;
        if (cmd_valid && cmd_ready === 1'b1) begin
            board.on_command(cmd_data, core_cycle, $realtime);
            void'(command_queue.pop_front());
            last_progress = core_cycle;
        end
        if (cpl_valid === 1'b1 && cpl_ready) begin
            board.on_cpl(cpl_data);
            last_progress = core_cycle;
        end
        board.advance(core_cycle);
        cmd_valid <= #(DRIVE_DELAY) command_queue.size() > 0;
        cmd_data  <= #(DRIVE_DELAY) (command_queue.size() > 0) ? command_queue[0] : '0;
        if (core_cycle - last_progress > 4000 || core_cycle > 40000 || failures > FAILURE_LIMIT) begin
            fail("watchdog: the run stopped making progress");
            finish_run();
        end
        core_cycle++;
    end

    // ======================================================================
    // Channel side
    // ======================================================================

    always @(posedge chan_clk) begin
        logic [7:0]       next_ready;
        logic [7:0]       next_valid;
        logic [7:0][39:0] next_data;
        report_time = $realtime;
        for (int n = 0; n < 8; n++) begin
            done_event_t completion;
            if (sub_valid[n] === 1'b1 && sub_ready[n]) begin
                board.on_sub(n, sub_data[n], $realtime);
                sub_count++;
                last_progress = core_cycle;
            end
            completion = channel[n].edge_step(sub_valid[n], sub_data[n], sub_ready[n], done_ready[n],
                                              !core_rst_n || !chan_rst_n, 1'b0,
                                              board.effective_limit[n], next_ready[n], next_valid[n],
                                              next_data[n]);
            if (completion.valid) begin
                board.on_done(n, completion);
                last_progress = core_cycle;
            end
        end
        sub_ready  <= #(DRIVE_DELAY) next_ready;
        done_valid <= #(DRIVE_DELAY) next_valid;
        done_data  <= #(DRIVE_DELAY) next_data;
    end

    // ======================================================================
    // Stimulus
    // ======================================================================

    function automatic void four_slot_batch(int channel_index, int die, int page);
        int tag;
        tag      = next_tag;
        next_tag = (next_tag + 1) % 512;
        for (int plane = 0; plane < 4; plane++) begin
            next_serial++;
            command_queue.push_back(page_operation(random_range(0, 2), channel_index, die, plane,
                                                   random_range(0, 4095), page, tag, 4,
                                                   host_context(next_serial, 16'h0, 8'h0, 7'h0, 0, 2'b0)));
        end
    endfunction

    task automatic drain(string step);
        int waited;
        waited = 0;
        while (command_queue.size() > 0 || !board.settled()) begin
            @(posedge core_clk);
            waited++;
            if (waited > 8000) begin
                fail($sformatf("%s: not drained", step));
                finish_run();
            end
        end
        repeat (20) @(posedge core_clk);
    endtask

    task automatic finish_run();
        if (run_finished) begin
            return;
        end
        run_finished = 1'b1;
        board.final_check();
        $display("NOTE  queue depth %0d: %0d page operations, %0d sub-ops, %0d parents", QUEUE_DEPTH,
                 board.page_ops, sub_count, board.parents_done);
        if (failures > 0) begin
            $display("BENCH FAIL (%0d errors)", failures);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    initial begin
        seed_random(QUEUE_DEPTH);
        board = new();
        for (int n = 0; n < 8; n++) begin
            channel[n] = new(n);
        end
        repeat (16) @(posedge core_clk);
        #(0.3);
        chan_rst_n = 1'b1;
        core_rst_n = 1'b1;
        while (cmd_ready !== 1'b1) begin
            @(posedge core_clk);
        end

        // Full rate over every channel
        for (int i = 0; i < 160; i++) begin
            four_slot_batch(i % 8, (i / 8) % 8, 100 + i % 500);
        end
        drain("full rate");

        // Slow controllers that stall: the queues fill and drain in pairs
        for (int n = 0; n < 8; n++) begin
            channel[n].ready_percent = 40;
            channel[n].delay_min     = 4;
            channel[n].delay_max     = 30;
        end
        for (int i = 0; i < 160; i++) begin
            four_slot_batch(i % 8, (i / 8) % 8, 200 + i % 500);
        end
        drain("stalling controllers");

        // Every batch to one channel
        for (int i = 0; i < 48; i++) begin
            four_slot_batch(3, i % 8, 300 + i);
        end
        drain("one channel");
        finish_run();
    end

endmodule

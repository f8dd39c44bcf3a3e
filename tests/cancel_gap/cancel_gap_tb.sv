// ==========================================================================
// cancel_gap_tb.sv : channel queues with a gap inside a batch
// ==========================================================================

`timescale 1ns/1ps

// One queue of each channel number, each on its own bench
module cancel_gap_tb;

    wire [7:0] done;

    for (genvar channel = 0; channel < 8; channel++) begin : bench
        cancel_gap_bench #(.CHANNEL (channel)) queue_bench (.done (done[channel]));
    end

    initial begin
        wait (&done);
        #(1.0);
        $finish;
    end

endmodule

// One channel queue and its controller
module cancel_gap_bench #(
    parameter int CHANNEL = 2
) (
    output logic done
);

    localparam int QUEUE_DEPTH = 6;

    logic         core_clk = 1'b0;
    logic         chan_clk = 1'b0;
    logic         core_rst_n;
    logic         chan_rst_n;
    logic         q_wr_valid;
    logic         q_wr_two;
    logic [127:0] q_wr_data0;
    logic [127:0] q_wr_data1;
    wire  [2:0]   q_room;
    wire          q_ready;
    wire          sub_valid;
    logic         sub_ready;
    wire  [127:0] sub_data;
    logic         done_taken;
    wire          drop_stale;

    chan_queue #(
        .QUEUE_DEPTH (QUEUE_DEPTH),
        .CHANNEL     (CHANNEL)
    ) dut (
        .core_clk        (core_clk),
        .chan_clk        (chan_clk),
        .scan_en         (1'b0),
        .fifo_rst_core_n (core_rst_n),
        .fifo_rst_chan_n (chan_rst_n),
        .chan_rst_sync_n (chan_rst_n),
        .sweep_busy      (1'b0),
        .q_wr_valid      (q_wr_valid),
        .q_wr_two        (q_wr_two),
        .q_wr_data0      (q_wr_data0),
        .q_wr_data1      (q_wr_data1),
        .q_room          (q_room),
        .q_ready         (q_ready),
        .sub_valid       (sub_valid),
        .sub_ready       (sub_ready),
        .sub_data        (sub_data),
        .done_taken      (done_taken),
        .drop_stale      (drop_stale)
    );

    // Clocks at the sign-off periods
    always #(1.111 / 2.0) core_clk = ~core_clk;

    initial begin
        #(0.37);
        forever #(2.230 / 2.0) chan_clk = ~chan_clk;
    end

    // Descriptor of one slot of batch 5, size 4, on this channel
    function automatic logic [127:0] descriptor(input int slot);
        logic [127:0] word;
        word = {35'h12345_678 + slot, 7'd5, slot[1:0], 2'd3, 1'b0, 4'd0, 77'h1_2345_6789_ABCD_EF01 + slot};
        // A queued sub-op carries its queue's channel
        word[122:120] = 3'(CHANNEL);
        return word;
    endfunction

    task automatic write_pair(input int slot);
        @(posedge core_clk);
        #(0.1);
        q_wr_valid = 1'b1;
        q_wr_two   = 1'b1;
        q_wr_data0 = descriptor(slot);
        q_wr_data1 = descriptor(slot + 1);
        @(posedge core_clk);
        #(0.1);
        q_wr_valid = 1'b0;
        q_wr_two   = 1'b0;
    endtask

    // Controller side
    int           accepted;
    int           errors;

    always @(posedge chan_clk) begin
        if (sub_valid && sub_ready) begin
            if (sub_data !== descriptor(accepted)) begin
                errors++;
                $display("MISMATCH channel %0d slot %0d at %0.3f ns: got id %0d slot %0d cancelled %b, expected the queued descriptor",
                         CHANNEL, accepted, $realtime, sub_data[92:86], sub_data[85:84], sub_data[81]);
            end
            accepted++;
        end
    end

    initial begin
        done       = 1'b0;
        core_rst_n = 1'b0;
        chan_rst_n = 1'b0;
        q_wr_valid = 1'b0;
        q_wr_two   = 1'b0;
        q_wr_data0 = '0;
        q_wr_data1 = '0;
        sub_ready  = 1'b1;
        done_taken = 1'b0;
        accepted   = 0;
        errors     = 0;
        repeat (8) @(posedge chan_clk);
        core_rst_n = 1'b1;
        chan_rst_n = 1'b1;
        repeat (10) @(posedge chan_clk);

        // First pair, drained before the second pair is written
        write_pair(0);
        repeat (10) @(posedge chan_clk);
        if (accepted != 2) begin
            errors++;
            $display("MISMATCH channel %0d first pair: %0d descriptors accepted, expected 2", CHANNEL, accepted);
        end

        // Second pair after the gap
        write_pair(2);
        repeat (10) @(posedge chan_clk);
        if (accepted != 4) begin
            errors++;
            $display("MISMATCH channel %0d second pair: %0d descriptors accepted in all, expected 4", CHANNEL, accepted);
        end
        if (drop_stale) begin
            errors++;
            $display("MISMATCH channel %0d drop_stale high with no core reset", CHANNEL);
        end

        $display("%s cancel_gap channel %0d: %0d descriptors accepted, %0d errors",
                 (errors == 0) ? "PASS" : "FAIL", CHANNEL, accepted, errors);
        done = 1'b1;
    end

endmodule

diff --git a/tb/mps_bench_pkg.sv b/tb/mps_bench_pkg.sv
index 17610ea..54f0ec6 100644
--- a/tb/mps_bench_pkg.sv
+++ b/tb/mps_bench_pkg.sv
@@ -395,6 +395,10 @@ package mps_bench_pkg;
         int          kept_after_reset;
         logic [63:0] last_parent_word[int];
 
+        // Batch size of each operation as sent, by serial
+        bit          record_sent;
+        int          sent_size[int unsigned];
+
         function new();
             model = new();
             check_latency    = 1'b0;
@@ -411,6 +415,7 @@ package mps_bench_pkg;
             aborted_at_controller = 0;
             aborted_unsent   = 0;
             kept_after_reset = 0;
+            record_sent      = 1'b0;
             chan_reset_seen  = 1'b0;
             chan_reset_cycle = 0;
             foreach (counter_value[i]) begin
@@ -509,6 +514,9 @@ package mps_bench_pkg;
             end
             sub_ops++;
             identifier = int'(data[92:86]);
+            if (record_sent) begin
+                sent_size[context_serial(data)] = int'(data[83:82]) + 1;
+            end
             if (!model.ops.exists(context_serial(data))) begin
                 fail($sformatf("channel %0d: descriptor of no accepted operation: %h", channel, data));
                 return;
diff --git a/tb/mps_model.sv b/tb/mps_model.sv
index bb8a4d4..ce723cd 100644
--- a/tb/mps_model.sv
+++ b/tb/mps_model.sv
@@ -34,6 +34,7 @@ package mps_model_pkg;
     localparam int RESET_WINDOW      = 16;
     localparam int RESET_PLANE_COUNT = 4;
     localparam int RESET_CREDITS     = 16;
+    localparam bit RESET_CHAIN       = 1'b1;
 
     // A batch that closes this many core cycles after a channel reset is
     // asserted may still have taken an identifier before the dispatcher
@@ -357,6 +358,10 @@ package mps_model_pkg;
         int plane_count[DIES];
         int credit_limit[CHANNELS];
 
+        // Cache chain enable. Only a core reset sets it back to 1, so a
+        // channel reset leaves it as written.
+        bit chain_enable;
+
         // Batching state
         mps_batch open_batch[DIES];
         mps_batch closed_batches[$];
@@ -403,6 +408,7 @@ package mps_model_pkg;
             foreach (credit_limit[i]) begin
                 credit_limit[i] = RESET_CREDITS;
             end
+            chain_enable = RESET_CHAIN;
             foreach (open_batch[i]) begin
                 open_batch[i] = null;
             end
@@ -483,6 +489,9 @@ package mps_model_pkg;
 
         function bit joins_chain(mps_batch batch, mps_op op);
             mps_op last;
+            if (!chain_enable) begin
+                return 1'b0;
+            end
             if (op.opcode != 3 && op.opcode != 4) begin
                 return 1'b0;
             end
@@ -590,6 +599,7 @@ package mps_model_pkg;
                 0       : return index < WINDOW_CLASSES && value <= 255;
                 1       : return value >= 1 && value <= 4;
                 2       : return index < CHANNELS && value >= 4 && value <= 16;
+                3       : return index == 0 && value <= 1;
                 default : return 1'b0;
             endcase
         endfunction
@@ -615,7 +625,10 @@ package mps_model_pkg;
                     close_all(decided);
                     plane_count[index] = value;
                 end
-                default : credit_limit[index] = value;
+                2 : credit_limit[index] = value;
+
+                // Chain enable closes no open batch
+                3 : chain_enable = value[0];
             endcase
         endfunction
 
diff --git a/tb/smolyan_mps_tb.sv b/tb/smolyan_mps_tb.sv
index fd4b836..743c472 100644
--- a/tb/smolyan_mps_tb.sv
+++ b/tb/smolyan_mps_tb.sv
@@ -132,6 +132,7 @@ module smolyan_mps_tb;
     localparam int STREAM_DENSE = 3;
     localparam int STREAM_KINDS = 4;
     localparam int STREAM_ZERO  = 5;
+    localparam int STREAM_CHAIN = 6;
 
     typedef struct {
         logic [127:0] data;
@@ -201,6 +202,20 @@ module smolyan_mps_tb;
     int      done_first_accesses;
     bit      done_ready_fresh [0:7];
 
+    // Chain enable packets among random traffic, in percent of parents
+    int      chain_packet_percent;
+
+    // Directed operations and the batch size that each must leave in
+    int unsigned expect_serial[$];
+    int          expect_size[$];
+    bit          record_accepts;
+    longint      accept_cycles[$];
+
+    // First core cycle after a channel reset ends
+    bit      chan_release_pending;
+    realtime chan_release_ns;
+    int      chan_first_accesses;
+
     // Results
     int      figure_mixed;
     int      figure_half;
@@ -235,6 +250,11 @@ module smolyan_mps_tb;
         awaiting_ready  = 1'b1;
     end
 
+    always @(posedge chan_rst_n) begin
+        chan_release_ns      = $realtime;
+        chan_release_pending = 1'b1;
+    end
+
     // ======================================================================
     // Core clock side: command driver, completion monitor, model time
     // ======================================================================
@@ -276,12 +296,23 @@ module smolyan_mps_tb;
             power_on = 1'b0;
         end
 
+        // First ready after a channel reset
+        if (chan_release_pending && core_rst_n && $realtime > chan_release_ns && cmd_ready === 1'b1) begin
+            chan_release_pending = 1'b0;
+            if (cmd_valid) begin
+                chan_first_accesses++;
+            end
+        end
+
         // Command handshake
         if (core_judged && cmd_valid && cmd_ready === 1'b1) begin
             board.on_command(cmd_data, core_cycle, $realtime);
             void'(command_queue.pop_front());
             commands_accepted++;
             last_progress      = core_cycle;
+            if (record_accepts) begin
+                accept_cycles.push_back(core_cycle);
+            end
         end
 
         // Completion port
@@ -649,15 +680,52 @@ module smolyan_mps_tb;
         end
     endfunction
 
+    // Cache reads or programs to two to four next pages of one plane
+    function automatic void chain_parent();
+        int opcode;
+        int channel_index;
+        int die;
+        int plane;
+        int block;
+        int page;
+        int count;
+        opcode        = random_range(3, 4);
+        channel_index = stream_channel();
+        die           = random_range(0, 7);
+        plane         = random_range(0, 3);
+        block         = random_range(0, 4095);
+        page          = random_range(0, 1000);
+        count         = random_range(2, 4);
+        for (int i = 0; i < count; i++) begin
+            add_op(opcode, channel_index, die, plane, block, page + i, 0);
+        end
+        void'(send_parent());
+    endfunction
+
+    // Random chain enable packets on or off. Off sets the register back
+    // to 1, so that later steps start from its reset value.
+    function automatic void random_chain_packets(int percent);
+        if (percent == 0 && chain_packet_percent > 0) begin
+            push_config(3, 0, 1);
+        end
+        chain_packet_percent = percent;
+    endfunction
+
+    // Chain enable packets draw no random number while their percentage
+    // is 0, which keeps the workload's stream and its activity fixed.
     function automatic void refill();
         while (command_queue.size() < 8) begin
             int queued_before;
+            if (chain_packet_percent > 0 && random_percent(chain_packet_percent)) begin
+                push_config(3, 0, random_range(0, 1));
+            end
             queued_before = command_queue.size();
             case (stream_kind)
                 STREAM_MIXED : mixed_parent();
                 STREAM_HALF  : half_parent();
                 STREAM_DENSE : dense_parent();
                 STREAM_ZERO  : zero_parent();
+                STREAM_CHAIN : chain_parent();
                 default      : kinds_parent();
             endcase
             if (command_queue.size() == queued_before) begin
@@ -1148,7 +1216,8 @@ module smolyan_mps_tb;
         drain(2000, "batching plane counts");
         push_config(1, 6 * 8 + 1, 4);
 
-        // Dense random traffic with window and plane-count changes
+        // Dense random traffic with window, plane-count and chain enable changes
+        random_chain_packets(5);
         stream_kind = STREAM_DENSE;
         for (int step = 0; step < 24; step++) begin
             wait_cycles(random_range(40, 90));
@@ -1161,6 +1230,7 @@ module smolyan_mps_tb;
             end
         end
         stream_kind = STREAM_NONE;
+        random_chain_packets(0);
         drain(3000, "batching random");
         $display("NOTE  batching: %0d page operations in %0d batches", board.page_ops,
                  board.model.batch_numbers);
@@ -1175,6 +1245,7 @@ module smolyan_mps_tb;
         longint  start_cycle;
         int      kinds_rate;
 
+        random_chain_packets(4);
         stream_kind = STREAM_MIXED;
         for (int step = 0; step < 40; step++) begin
             int choice;
@@ -1197,11 +1268,26 @@ module smolyan_mps_tb;
             endcase
         end
 
+        // Chain enable packets, legal and illegal
+        for (int step = 0; step < 24; step++) begin
+            int choice;
+            wait_cycles(random_range(10, 40));
+            choice = random_range(0, 5);
+            case (choice)
+                0, 1    : push_config(3, 0, random_range(0, 1));
+                2       : push_config(3, random_range(1, 63), random_range(0, 1));
+                3       : push_config(3, random_range(0, 63), random_range(2, 65535));
+                4       : push_config(3, 0, (1 << random_range(1, 15)) | random_range(0, 1));
+                default : push_config(random_range(4, 7), 0, random_range(0, 1));
+            endcase
+        end
+
         // A low credit limit under traffic
         push_config(2, 5, 4);
         wait_cycles(600);
         push_config(2, 5, 16);
         stream_kind = STREAM_NONE;
+        random_chain_packets(0);
         drain(3000, "config traffic");
 
         // Limit 3 is refused, limit 4 holds exactly four sub-ops
@@ -1221,6 +1307,7 @@ module smolyan_mps_tb;
             push_config(2, n, 16);
         end
         drain(1000, "config limits");
+        random_chain_packets(4);
         stream_kind = STREAM_KINDS;
         wait_cycles(200);
         start_commands = commands_accepted;
@@ -1228,6 +1315,7 @@ module smolyan_mps_tb;
         wait_cycles(2000);
         kinds_rate  = (commands_accepted - start_commands) * 1000 / int'(core_cycle - start_cycle);
         stream_kind = STREAM_NONE;
+        random_chain_packets(0);
         drain(3000, "config kinds");
         $display("FIGURE commands_per_kcycle_mixed_kinds %0d", kinds_rate);
         if (kinds_rate < 1000) begin
@@ -1278,6 +1366,7 @@ module smolyan_mps_tb;
         // Completion port back-pressure and slow controllers
         set_channels(2, 20, 70);
         cpl_ready_percent = 35;
+        random_chain_packets(4);
         stream_kind = STREAM_MIXED;
         wait_cycles(1500);
         cpl_hold = 1'b1;
@@ -1285,6 +1374,7 @@ module smolyan_mps_tb;
         cpl_hold = 1'b0;
         wait_cycles(300);
         stream_kind = STREAM_NONE;
+        random_chain_packets(0);
         drain(4000, "credit back-pressure");
         cpl_ready_percent = 100;
         set_channels(2, 6, 100);
@@ -1313,6 +1403,7 @@ module smolyan_mps_tb;
         // Mid-traffic, with queues and completion FIFOs full
         set_channels(20, 60, 50);
         cpl_ready_percent = 50;
+        random_chain_packets(4);
         stream_kind = STREAM_MIXED;
         wait_cycles(700);
         core_reset_pulse(10, 1'b0);
@@ -1322,6 +1413,7 @@ module smolyan_mps_tb;
         stream_kind = STREAM_MIXED;
         wait_cycles(600);
         stream_kind = STREAM_NONE;
+        random_chain_packets(0);
         drain(4000, "core reset in traffic");
         query_counters("core reset counters");
 
@@ -1396,14 +1488,16 @@ module smolyan_mps_tb;
             end
         end
 
-        // Reset values: plane counts 1 to 3 and windows of 0 before the
-        // reset, so that a register left unreset splits the batches after it
+        // Reset values: plane counts 1 to 3, windows of 0 and chaining off
+        // before the reset, so that a register left unreset splits the
+        // batches after it
         for (int die = 0; die < DIES; die++) begin
             push_config(1, die, 1 + die % 3);
         end
         for (int class_index = 0; class_index < WINDOW_CLASSES; class_index++) begin
             push_config(0, class_index, 0);
         end
+        push_config(3, 0, 0);
         drain(2000, "registers set");
         core_reset_pulse(10, 1'b0);
         wait_ready(READY_LATE_CYCLES + 20);
@@ -1411,6 +1505,16 @@ module smolyan_mps_tb;
             four_plane_parent(die % 3, die / 8, die % 8, 400 + die);
         end
         drain(4000, "reset values");
+
+        // Chains of four on every channel
+        board.record_sent = 1'b1;
+        for (int n = 0; n < CHANNELS; n++) begin
+            for (int i = 0; i < 4; i++) begin
+                expect_op(3 + n % 2, n, n, n % 4, 500 + i, 4);
+            end
+        end
+        check_sizes("reset values chains");
+        board.record_sent = 1'b0;
     endtask
 
     // ======================================================================
@@ -1424,11 +1528,13 @@ module smolyan_mps_tb;
         // Mid-traffic, sub-ops queued and at the controllers
         set_channels(10, 40, 60);
         cpl_ready_percent = 70;
+        random_chain_packets(4);
         stream_kind = STREAM_MIXED;
         wait_cycles(800);
         chan_reset_pulse(6);
         wait_cycles(600);
         stream_kind = STREAM_NONE;
+        random_chain_packets(0);
         drain(4000, "channel reset in traffic");
         set_channels(2, 6, 100);
         cpl_ready_percent = 100;
@@ -1467,11 +1573,13 @@ module smolyan_mps_tb;
 
         // Completion FIFOs full behind a stopped completion port
         cpl_hold = 1'b1;
+        random_chain_packets(4);
         stream_kind = STREAM_MIXED;
         wait_cycles(300);
         chan_reset_pulse(5);
         wait_cycles(100);
         stream_kind = STREAM_NONE;
+        random_chain_packets(0);
         cpl_hold = 1'b0;
         drain(4000, "channel reset behind back-pressure");
 
@@ -1523,12 +1631,14 @@ module smolyan_mps_tb;
         channel[0].delay_min = 0;
         channel[0].delay_max = 0;
         stream_channels = 8'b0000_0001;
+        random_chain_packets(4);
         stream_kind     = STREAM_MIXED;
         wait_cycles(100);
         chan_reset_pulse(3);
         wait_cycles(200);
         stream_kind     = STREAM_NONE;
         stream_channels = 8'hFF;
+        random_chain_packets(0);
         drain(3000, "first access channel reset");
 
         // A query as the first command after a core reset
@@ -1993,9 +2103,11 @@ module smolyan_mps_tb;
 
         // Amid a mixed stream with error statuses
         stream_error_percent = 10;
+        random_chain_packets(4);
         stream_kind          = STREAM_ZERO;
         wait_cycles(1500);
         stream_kind = STREAM_NONE;
+        random_chain_packets(0);
         drain(3000, "zero count stream");
 
         // Counter 3, error words and sub-ops
@@ -2013,6 +2125,413 @@ module smolyan_mps_tb;
         end
     endtask
 
+    // ======================================================================
+    // Run 13: cache chain enable, configuration select 3
+    // ======================================================================
+
+    function automatic void chain_packet(int value);
+        push_config(3, 0, value);
+    endfunction
+
+    // One operation as a parent of its own, and the size of the batch
+    // that it must leave in
+    function automatic void expect_op(int opcode, int channel_index, int die, int plane, int page,
+                                      int size);
+        add_op(opcode, channel_index, die, plane, 9, page, 0);
+        void'(send_parent());
+        expect_serial.push_back(next_serial);
+        expect_size.push_back(size);
+    endfunction
+
+    function automatic bit op_sent(int unsigned serial);
+        return board.sent_size.exists(serial);
+    endfunction
+
+    // Every command queued is accepted, one in each core cycle
+    task automatic expect_back_to_back(string step);
+        int queued;
+        queued = command_queue.size();
+        accept_cycles.delete();
+        record_accepts = 1'b1;
+        wait_commands_taken(400, step);
+        record_accepts = 1'b0;
+        if (accept_cycles.size() != queued) begin
+            fail($sformatf("%s: %0d of %0d commands accepted", step, accept_cycles.size(), queued));
+        end else if (accept_cycles[queued - 1] - accept_cycles[0] != queued - 1) begin
+            fail($sformatf("%s: %0d commands took %0d core cycles at the command port", step, queued,
+                           accept_cycles[queued - 1] - accept_cycles[0] + 1));
+        end
+    endtask
+
+    // Batch sizes at the channel ports against the directed expectation
+    task automatic check_sizes(string step);
+        drain(3000, step);
+        foreach (expect_serial[i]) begin
+            if (!op_sent(expect_serial[i])) begin
+                fail($sformatf("%s: operation %0d of the step never reached its channel", step, i));
+            end else if (board.sent_size[expect_serial[i]] != expect_size[i]) begin
+                fail($sformatf("%s: operation %0d of the step left in a batch of %0d, expected %0d", step, i,
+                               board.sent_size[expect_serial[i]], expect_size[i]));
+            end
+        end
+        expect_serial.delete();
+        expect_size.delete();
+        board.sent_size.delete();
+    endtask
+
+    // Chaining off as the first command: next pages batch only as planes
+    task automatic chain_off_first();
+        chain_packet(0);
+        expect_op(3, 1, 2, 0, 10, 1);
+        expect_op(3, 1, 2, 0, 11, 1);
+        expect_op(4, 5, 6, 3, 20, 1);
+        expect_op(4, 5, 6, 3, 21, 1);
+        for (int i = 0; i < 4; i++) begin
+            expect_op(3, 6, 1, 2, 30 + i, 1);
+        end
+        expect_op(3, 2, 4, 0, 40, 2);
+        expect_op(3, 2, 4, 1, 40, 2);
+        for (int plane = 0; plane < 4; plane++) begin
+            expect_op(4, 4, 5, plane, 50, 4);
+        end
+
+        // A next page, then a second plane of that page
+        expect_op(4, 3, 3, 0, 60, 1);
+        expect_op(4, 3, 3, 0, 61, 2);
+        expect_op(4, 3, 3, 1, 61, 2);
+        expect_op(3, 7, 0, 2, 70, 1);
+        expect_op(3, 7, 0, 2, 71, 2);
+        expect_op(3, 7, 0, 0, 71, 2);
+        expect_back_to_back("chaining off first");
+        check_sizes("chaining off first");
+    endtask
+
+    // A packet in the cycle before and after the second page of a chain,
+    // turning chaining off and on, on one die each
+    task automatic chain_packet_between(int opcode, int channel_index, int first_die);
+        chain_packet(1);
+        drain(1000, "chain between start");
+
+        // Off before the second page
+        expect_op(opcode, channel_index, first_die, 1, 100, 1);
+        chain_packet(0);
+        expect_op(opcode, channel_index, first_die, 1, 101, 1);
+
+        // On before the second page
+        expect_op(opcode, channel_index, first_die + 1, 2, 110, 4);
+        chain_packet(1);
+        for (int i = 1; i < 4; i++) begin
+            expect_op(opcode, channel_index, first_die + 1, 2, 110 + i, 4);
+        end
+
+        // Off after the second page
+        expect_op(opcode, channel_index, first_die + 2, 3, 120, 2);
+        expect_op(opcode, channel_index, first_die + 2, 3, 121, 2);
+        chain_packet(0);
+        expect_op(opcode, channel_index, first_die + 2, 3, 122, 1);
+
+        // On after the second page
+        expect_op(opcode, channel_index, first_die + 3, 0, 130, 1);
+        expect_op(opcode, channel_index, first_die + 3, 0, 131, 4);
+        chain_packet(1);
+        for (int i = 2; i < 5; i++) begin
+            expect_op(opcode, channel_index, first_die + 3, 0, 130 + i, 4);
+        end
+        expect_back_to_back($sformatf("chain packet between pages, opcode %0d", opcode));
+        check_sizes($sformatf("chain packet between pages, opcode %0d", opcode));
+    endtask
+
+    // Chaining turned off while a chain batch is open
+    task automatic chain_off_open();
+        int unsigned last;
+
+        // With a long window: the packet closes nothing, the next page does
+        push_config(0, 3, 200);
+        chain_packet(1);
+        expect_op(4, 6, 3, 2, 210, 2);
+        expect_op(4, 6, 3, 2, 211, 2);
+        last = next_serial;
+        chain_packet(0);
+        wait_commands_taken(200, "chain off, next page");
+        wait_cycles(60);
+        if (op_sent(last)) begin
+            fail("chain off, next page: the chain enable packet closed the open chain batch");
+        end
+        expect_op(4, 6, 3, 2, 212, 1);
+        wait_commands_taken(200, "chain off, next page");
+        wait_cycles(50);
+        if (!op_sent(last)) begin
+            fail("chain off, next page: the next page did not close the open chain batch");
+        end
+
+        // Three pages open, the fourth refused
+        chain_packet(1);
+        for (int i = 0; i < 3; i++) begin
+            expect_op(3, 6, 4, 1, 220 + i, 3);
+        end
+        chain_packet(0);
+        expect_op(3, 6, 4, 1, 223, 1);
+
+        // A read to the die closes it
+        chain_packet(1);
+        expect_op(4, 1, 7, 0, 230, 2);
+        expect_op(4, 1, 7, 0, 231, 2);
+        chain_packet(0);
+        expect_op(0, 1, 7, 0, 231, 1);
+
+        // Off and on again before the next page, which then appends
+        chain_packet(1);
+        expect_op(3, 5, 1, 3, 240, 4);
+        expect_op(3, 5, 1, 3, 241, 4);
+        chain_packet(0);
+        chain_packet(1);
+        expect_op(3, 5, 1, 3, 242, 4);
+        expect_op(3, 5, 1, 3, 243, 4);
+
+        // Neither value closes a multi-plane batch
+        expect_op(0, 3, 6, 0, 250, 4);
+        expect_op(0, 3, 6, 1, 250, 4);
+        chain_packet(0);
+        chain_packet(1);
+        expect_op(0, 3, 6, 2, 250, 4);
+        expect_op(0, 3, 6, 3, 250, 4);
+
+        // A single cache read takes a second plane with chaining off
+        expect_op(3, 4, 2, 0, 260, 2);
+        chain_packet(0);
+        expect_op(3, 4, 2, 1, 260, 2);
+        expect_back_to_back("chain off, open batches");
+        wait_cycles(60);
+        push_config(0, 3, RESET_WINDOW);
+        check_sizes("chain off, open batches");
+
+        // Closed by its window
+        chain_packet(1);
+        expect_op(3, 2, 6, 0, 200, 2);
+        expect_op(3, 2, 6, 0, 201, 2);
+        last = next_serial;
+        chain_packet(0);
+        wait_commands_taken(200, "chain off, window");
+        wait_cycles(RESET_WINDOW + 50);
+        if (!op_sent(last)) begin
+            fail("chain off, window: the open chain batch was not closed by its window");
+        end
+        expect_op(3, 2, 6, 0, 202, 1);
+        check_sizes("chain off, window");
+
+        // Plane count 1: with chaining off a lone cache operation still
+        // waits for its window, since only opcodes 0 to 2 close alone
+        push_config(1, 13, 1);
+        chain_packet(0);
+        expect_op(4, 1, 5, 2, 270, 1);
+        wait_commands_taken(200, "chain off, plane count 1");
+        wait_cycles(8);
+        expect_op(4, 1, 5, 2, 271, 1);
+        check_sizes("chain off, plane count 1");
+        push_config(1, 13, RESET_PLANE_COUNT);
+    endtask
+
+    // Illegal select 3 packets and selects 4 to 7, with the register at
+    // each value: error words, counter 3, and no change
+    function automatic void push_illegal(int select, int index, int value, ref int count);
+        push_config(select, index, value);
+        count++;
+    endfunction
+
+    task automatic chain_illegal();
+        int illegal;
+        int counter_before;
+        illegal = 0;
+        push_command(counter_query(3), 0);
+        drain(1000, "chain illegal counter");
+        counter_before = int'(board.counter_value[3]);
+        for (int state = 1; state >= 0; state--) begin
+            chain_packet(state);
+            for (int index = 1; index < 64; index++) begin
+                push_illegal(3, index, 1 - state, illegal);
+            end
+            for (int i = 0; i < 4; i++) begin
+                push_illegal(3, random_range(1, 63), state, illegal);
+            end
+            for (int bit_index = 1; bit_index < 16; bit_index++) begin
+                push_illegal(3, 0, 1 << bit_index, illegal);
+                push_illegal(3, 0, (1 << bit_index) | (1 - state), illegal);
+            end
+            push_illegal(3, 0, 2, illegal);
+            push_illegal(3, 0, 3, illegal);
+            push_illegal(3, 0, 16'hFFFE, illegal);
+            push_illegal(3, 0, 16'hFFFF, illegal);
+            for (int i = 0; i < 8; i++) begin
+                push_illegal(3, 0, random_range(2, 65535), illegal);
+                push_illegal(3, random_range(1, 63), random_range(2, 65535), illegal);
+            end
+            for (int select = 4; select < 8; select++) begin
+                push_illegal(select, 0, 1 - state, illegal);
+                push_illegal(select, 0, state, illegal);
+                push_illegal(select, random_range(1, 63), random_range(0, 65535), illegal);
+            end
+
+            // The register is unchanged
+            for (int i = 0; i < 4; i++) begin
+                expect_op(3 + state, 2 + 3 * state, 5, 1, 300 + 10 * state + i, state ? 4 : 1);
+            end
+            expect_back_to_back($sformatf("chain illegal, register %0d", state));
+            check_sizes($sformatf("chain illegal, register %0d", state));
+        end
+
+        // Inside an open chain batch they close and change nothing
+        chain_packet(1);
+        expect_op(4, 0, 6, 1, 320, 4);
+        expect_op(4, 0, 6, 1, 321, 4);
+        push_illegal(3, 9, 0, illegal);
+        push_illegal(3, 0, 2, illegal);
+        push_illegal(7, 0, 0, illegal);
+        expect_op(4, 0, 6, 1, 322, 4);
+        expect_op(4, 0, 6, 1, 323, 4);
+        expect_back_to_back("chain illegal, open chain");
+        check_sizes("chain illegal, open chain");
+
+        // Counter 3
+        push_command(counter_query(3), 0);
+        drain(1000, "chain illegal counter");
+        $display("NOTE  chain enable: %0d illegal packets, counter 3 from %0d to %0d", illegal, counter_before,
+                 board.counter_value[3]);
+        if (int'(board.counter_value[3]) - counter_before != illegal) begin
+            fail($sformatf("chain illegal: counter 3 rose by %0d for %0d illegal packets",
+                           int'(board.counter_value[3]) - counter_before, illegal));
+        end
+    endtask
+
+    // Packets back to back with one another and with operations
+    task automatic chain_port();
+        for (int i = 0; i < 48; i++) begin
+            chain_packet(i % 2);
+        end
+        for (int n = 0; n < CHANNELS; n++) begin
+            chain_packet(n % 2);
+            expect_op(3, n, 3, 0, 400, (n % 2) ? 1 : 2);
+            chain_packet(1 - n % 2);
+            expect_op(3, n, 3, 0, 401, (n % 2) ? 1 : 2);
+        end
+        chain_packet(1);
+        expect_back_to_back("chain port");
+        check_sizes("chain port");
+    endtask
+
+    // Off, then on again, in random traffic
+    task automatic chain_traffic();
+        chain_packet(0);
+        stream_kind = STREAM_DENSE;
+        wait_cycles(600);
+        chain_packet(1);
+        wait_cycles(600);
+        random_chain_packets(8);
+        wait_cycles(1200);
+        stream_kind = STREAM_NONE;
+        random_chain_packets(0);
+        drain(3000, "chain dense traffic");
+        chain_packet(0);
+        stream_kind = STREAM_MIXED;
+        wait_cycles(500);
+        chain_packet(1);
+        wait_cycles(500);
+        stream_kind = STREAM_NONE;
+        drain(3000, "chain mixed traffic");
+    endtask
+
+    // Core reset in traffic with chaining off: chains batch again from
+    // the first command after it
+    task automatic chain_core_reset();
+        int accesses;
+        chain_packet(0);
+        set_channels(10, 40, 60);
+        cpl_ready_percent = 60;
+        stream_kind = STREAM_CHAIN;
+        wait_cycles(600);
+        core_reset_pulse(10, 1'b0);
+        for (int i = 0; i < 4; i++) begin
+            expect_op(3, 2, 3, 1, 500 + i, 4);
+        end
+        for (int i = 0; i < 4; i++) begin
+            expect_op(4, 5, 4, 2, 510 + i, 4);
+        end
+        accesses             = first_accesses;
+        first_access_pending = 1'b1;
+        wait_ready(READY_LATE_CYCLES + 20);
+        wait_cycles(1);
+        if (first_accesses != accesses + 1) begin
+            fail("chain core reset: the chain waiting at the port was not taken at the first ready");
+        end
+        set_channels(2, 6, 100);
+        cpl_ready_percent = 100;
+        check_sizes("chain core reset");
+    endtask
+
+    // Channel reset in traffic with chaining off: it stays off
+    task automatic chain_chan_reset();
+        int accesses;
+        chain_packet(0);
+        set_channels(10, 40, 60);
+        stream_kind = STREAM_CHAIN;
+        wait_cycles(500);
+        accesses = chan_first_accesses;
+        chan_reset_pulse(6);
+        wait_cycles(400);
+        stream_kind = STREAM_NONE;
+        drain(4000, "chain channel reset traffic");
+        set_channels(2, 6, 100);
+        if (chan_first_accesses != accesses + 1) begin
+            fail("chain channel reset: no command was taken in the first core cycle after the channel reset");
+        end
+        for (int i = 0; i < 4; i++) begin
+            expect_op(4, 3, 5, 2, 520 + i, 1);
+        end
+        for (int i = 0; i < 4; i++) begin
+            expect_op(3, 6, 6, 3, 530 + i, 1);
+        end
+        check_sizes("chain channel reset");
+        chain_packet(1);
+        for (int i = 0; i < 4; i++) begin
+            expect_op(4, 3, 5, 2, 540 + i, 4);
+        end
+        check_sizes("chain channel reset, on again");
+    endtask
+
+    // +case=NAME runs one case alone
+    task automatic run_chain_enable();
+        string only;
+        only = "";
+        void'($value$plusargs("case=%s", only));
+        board.record_sent = 1'b1;
+        if (only == "" || only == "first") begin
+            chain_off_first();
+        end
+        if (only == "" || only == "between") begin
+            chain_packet_between(3, 0, 1);
+            chain_packet_between(4, 7, 2);
+        end
+        if (only == "" || only == "open") begin
+            chain_off_open();
+        end
+        if (only == "" || only == "illegal") begin
+            chain_illegal();
+        end
+        if (only == "" || only == "port") begin
+            chain_port();
+        end
+        if (only == "" || only == "traffic") begin
+            chain_traffic();
+        end
+        if (only == "" || only == "core_reset") begin
+            chain_core_reset();
+        end
+        if (only == "" || only == "chan_reset") begin
+            chain_chan_reset();
+        end
+        chain_packet(1);
+        board.record_sent = 1'b0;
+    endtask
+
     // ======================================================================
     // Run control
     // ======================================================================
@@ -2044,7 +2563,20 @@ module smolyan_mps_tb;
         $finish;
     endtask
 
+    function automatic void split_tests(string names, ref string parts[$]);
+        int start;
+        parts.delete();
+        start = 0;
+        for (int i = 0; i <= names.len(); i++) begin
+            if (i == names.len() || names[i] == "+") begin
+                parts.push_back(names.substr(start, i - 1));
+                start = i + 1;
+            end
+        end
+    endfunction
+
     initial begin
+        string tests[$];
         test_name = "workload";
         seed      = 1;
         void'($value$plusargs("test=%s", test_name));
@@ -2070,6 +2602,10 @@ module smolyan_mps_tb;
         stream_long_delay    = 0;
         zero_counts          = 0;
         reuse_tag            = -1;
+        chain_packet_percent = 0;
+        record_accepts       = 1'b0;
+        chan_release_pending = 1'b0;
+        chan_first_accesses  = 0;
         core_cycle           = 0;
         last_progress        = 0;
         core_low_edges       = 0;
@@ -2093,29 +2629,35 @@ module smolyan_mps_tb;
             tag_busy[i] = 1'b0;
         end
 
+        // Tests joined by + run in turn in one run
+        split_tests(test_name, tests);
+
         // A command waits at the port from before the power-on release
-        if (test_name == "first_access") begin
+        if (tests[0] == "first_access") begin
             four_plane_parent(0, 0, 1, 10);
             first_access_pending = 1'b1;
         end
         power_on_reset();
 
-        case (test_name)
-            "workload"     : run_workload();
-            "latency"      : run_latency();
-            "batching"     : run_batching();
-            "config"       : run_config();
-            "credit"       : run_credit();
-            "core_reset"   : run_core_reset();
-            "chan_reset"   : run_chan_reset();
-            "first_access" : run_first_access();
-            "ids_slots"    : run_ids_slots();
-            "error_query"  : run_error_query();
-            "beyond_size"  : run_beyond_size();
-            "zero_count"   : run_zero_count();
-            default        : fail($sformatf("unknown test %s", test_name));
-        endcase
-        drain(5000, "end of run");
+        foreach (tests[i]) begin
+            case (tests[i])
+                "workload"     : run_workload();
+                "latency"      : run_latency();
+                "batching"     : run_batching();
+                "config"       : run_config();
+                "credit"       : run_credit();
+                "core_reset"   : run_core_reset();
+                "chan_reset"   : run_chan_reset();
+                "first_access" : run_first_access();
+                "ids_slots"    : run_ids_slots();
+                "error_query"  : run_error_query();
+                "beyond_size"  : run_beyond_size();
+                "zero_count"   : run_zero_count();
+                "chain_enable" : run_chain_enable();
+                default        : fail($sformatf("unknown test %s", tests[i]));
+            endcase
+            drain(5000, $sformatf("end of %s", tests[i]));
+        end
         finish_run();
     end
 

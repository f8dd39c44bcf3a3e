diff -ru a/tb/mps_bench_pkg.sv b/tb/mps_bench_pkg.sv
--- a/tb/mps_bench_pkg.sv
+++ b/tb/mps_bench_pkg.sv
@@ -755,7 +755,7 @@
                     return;
                 end
             end
-            fail($sformatf("configuration error word not expected: %h", word));
+            fail($sformatf("error word not expected: %h", word));
         endfunction
 
         // ------------------------------------------------------------------
@@ -862,7 +862,7 @@
                 fail($sformatf("%0d query answers never came", model.expected_answers.size()));
             end
             foreach (model.expected_errors[i]) begin
-                fail($sformatf("configuration error never came: %h", model.expected_errors[i]));
+                fail($sformatf("error word never came: %h", model.expected_errors[i]));
             end
         endfunction
     endclass
diff -ru a/tb/mps_model.sv b/tb/mps_model.sv
--- a/tb/mps_model.sv
+++ b/tb/mps_model.sv
@@ -192,6 +192,17 @@
         return word;
     endfunction
 
+    function automatic logic [63:0] zero_count_word(int opcode, int die_index, int tag);
+        logic [63:0] word;
+        word        = '0;
+        word[63:62] = WORD_ERROR;
+        word[61:59] = opcode[2:0];
+        word[58:53] = die_index[5:0];
+        word[51]    = 1'b1;
+        word[8:0]   = tag[8:0];
+        return word;
+    endfunction
+
     // ======================================================================
     // Records
     // ======================================================================
@@ -507,6 +518,10 @@
             longint decided;
             decided = cycle + 2;
             expire(decided);
+            if (word[127:126] == KIND_PAGE && word[83:77] == 7'd0) begin
+                zero_count_command(word);
+                return null;
+            end
             case (word[127:126])
                 KIND_PAGE     : return page_command(word, cycle, decided, at_ns);
                 KIND_CONFIG   : config_command(word, decided);
@@ -604,6 +619,13 @@
             endcase
         endfunction
 
+        // Dropped at ingress: no batch, no parent, open batches stay open
+        function void zero_count_command(logic [127:0] word);
+            expected_errors.push_back(zero_count_word(int'(word[125:123]), int'(word[122:117]),
+                                                      int'(word[92:84])));
+            count_error();
+        endfunction
+
         function void reserved_command(logic [127:0] word);
             expected_errors.push_back(error_word(int'(word[125:123]), int'(word[122:117]), 1'b1,
                                                  int'(word[15:0])));
diff -ru a/tb/smolyan_mps_tb.sv b/tb/smolyan_mps_tb.sv
--- a/tb/smolyan_mps_tb.sv
+++ b/tb/smolyan_mps_tb.sv
@@ -131,6 +131,7 @@
     localparam int STREAM_HALF  = 2;
     localparam int STREAM_DENSE = 3;
     localparam int STREAM_KINDS = 4;
+    localparam int STREAM_ZERO  = 5;
 
     typedef struct {
         logic [127:0] data;
@@ -168,6 +169,10 @@
     int stream_error_percent;
     int stream_long_delay;
 
+    // Operations of count 0 and the tag that the next parent takes
+    int zero_counts;
+    int reuse_tag;
+
     // Core side
     bit      core_judged = 1'b0;
     longint  core_cycle;
@@ -491,7 +496,8 @@
 
     function automatic int send_parent();
         int tag;
-        tag = allocate_tag();
+        tag       = (reuse_tag >= 0) ? reuse_tag : allocate_tag();
+        reuse_tag = -1;
         if (tag < 0) begin
             fail("bench: no free parent tag");
             parent_build.delete();
@@ -651,6 +657,7 @@
                 STREAM_MIXED : mixed_parent();
                 STREAM_HALF  : half_parent();
                 STREAM_DENSE : dense_parent();
+                STREAM_ZERO  : zero_parent();
                 default      : kinds_parent();
             endcase
             if (command_queue.size() == queued_before) begin
@@ -1896,6 +1903,117 @@
     endtask
 
     // ======================================================================
+    // Run 12: page operations with a parent operation count of 0
+    // ======================================================================
+
+    function automatic void push_zero_count(int opcode, int channel_index, int die, int plane, int block,
+                                            int page, int tag, int gap);
+        next_serial++;
+        push_command(page_operation(opcode, channel_index, die, plane, block, page, tag, 0,
+                                    host_context(next_serial, 16'h0, 8'h0, 7'h0, 0, 2'(random_word()))),
+                     gap);
+        zero_counts++;
+    endfunction
+
+    // Mixed parents, some behind operations of count 0 on their own tag
+    function automatic void zero_parent();
+        if (random_percent(35)) begin
+            int count;
+            count     = random_range(1, 3);
+            reuse_tag = allocate_tag();
+            for (int i = 0; i < count; i++) begin
+                push_zero_count(random_range(0, 7), stream_channel(), random_range(0, 7), random_range(0, 3),
+                                random_range(0, 4095), random_range(0, 1000), reuse_tag,
+                                random_percent(80) ? 0 : random_range(1, 3));
+            end
+        end
+        mixed_parent();
+    endfunction
+
+    // An open batch of two on one die, operations of count 0 on that die
+    // that would append to it or close it, then the parent that reuses
+    // their tag and fills the batch. The batch must leave as four slots.
+    task automatic zero_count_open_batch(int channel_index, int die, int opcode, int zero_opcode,
+                                         int zero_plane);
+        int tag;
+        add_op(opcode, channel_index, die, 0, 11, 60 + die, 0);
+        add_op(opcode, channel_index, die, 1, 12, 60 + die, 0);
+        void'(send_parent());
+        tag = allocate_tag();
+        push_zero_count(zero_opcode, channel_index, die, zero_plane, 13, 60 + die, tag, 0);
+        push_zero_count(opcode, channel_index, die, 2, 13, 60 + die, tag, 0);
+        add_op(opcode, channel_index, die, 2, 13, 60 + die, 0);
+        set_status(16'h44_10);
+        add_op(opcode, channel_index, die, 3, 14, 60 + die, 0);
+        set_status(16'h21_20);
+        void'(send_parent_tag(tag));
+        drain(2000, "zero count open batch");
+        if (!board.last_parent_word.exists(tag) || board.last_parent_word[tag][52:46] != 7'd2 ||
+            board.last_parent_word[tag][45:38] != 8'h44) begin
+            fail($sformatf("zero count: parent %0d after the operations of count 0 did not complete with count 2 and severity 44",
+                           tag));
+        end
+    endtask
+
+    task automatic run_zero_count();
+        int tag;
+        stream_error_percent = 0;
+
+        // Open multi-plane batches in both halves, on several dies
+        zero_count_open_batch(1, 3, 1, 1, 2);
+        zero_count_open_batch(6, 5, 0, 6, 0);
+        zero_count_open_batch(4, 0, 2, 5, 3);
+        zero_count_open_batch(2, 7, 0, 0, 1);
+
+        // An open cache-read chain, and a count-0 operation on its next page
+        for (int i = 0; i < 2; i++) begin
+            add_op(3, 5, 2, 1, 40, 200 + i, 0);
+        end
+        void'(send_parent());
+        tag = allocate_tag();
+        push_zero_count(3, 5, 2, 1, 40, 202, tag, 0);
+        add_op(3, 5, 2, 1, 40, 202, 0);
+        add_op(3, 5, 2, 1, 40, 203, 0);
+        set_status(16'h30_01);
+        void'(send_parent_tag(tag));
+        drain(2000, "zero count chain");
+
+        // Back to back on dies of both halves, then singles on the same tag
+        tag = allocate_tag();
+        push_zero_count(0, 0, 1, 0, 9, 80, tag, 0);
+        push_zero_count(4, 3, 6, 2, 9, 81, tag, 0);
+        push_zero_count(7, 4, 4, 1, 9, 82, tag, 0);
+        push_zero_count(2, 7, 2, 3, 9, 83, tag, 0);
+        push_zero_count(2, 7, 2, 3, 9, 83, tag, 0);
+        add_op(5, 0, 1, 0, 9, 80, 0);
+        add_op(6, 7, 2, 3, 9, 83, 0);
+        set_status(16'h60_00);
+        void'(send_parent_tag(tag));
+        drain(2000, "zero count back to back");
+
+        // Amid a mixed stream with error statuses
+        stream_error_percent = 10;
+        stream_kind          = STREAM_ZERO;
+        wait_cycles(1500);
+        stream_kind = STREAM_NONE;
+        drain(3000, "zero count stream");
+
+        // Counter 3, error words and sub-ops
+        push_command(counter_query(3), 0);
+        drain(1000, "zero count counter");
+        $display("NOTE  zero count: %0d operations of count 0, %0d error words, counter 3 reads %0d",
+                 zero_counts, board.errors_seen, board.counter_value[3]);
+        if (int'(board.counter_value[3]) != zero_counts || board.errors_seen != zero_counts) begin
+            fail($sformatf("zero count: %0d operations of count 0 gave %0d error words and counter 3 reads %0d",
+                           zero_counts, board.errors_seen, board.counter_value[3]));
+        end
+        if (board.sub_ops != board.page_ops) begin
+            fail($sformatf("zero count: %0d sub-ops left for %0d legal page operations", board.sub_ops,
+                           board.page_ops));
+        end
+    endtask
+
+    // ======================================================================
     // Run control
     // ======================================================================
 
@@ -1950,6 +2068,8 @@
         stream_channels      = 8'hFF;
         stream_error_percent = 5;
         stream_long_delay    = 0;
+        zero_counts          = 0;
+        reuse_tag            = -1;
         core_cycle           = 0;
         last_progress        = 0;
         core_low_edges       = 0;
@@ -1992,6 +2112,7 @@
             "ids_slots"    : run_ids_slots();
             "error_query"  : run_error_query();
             "beyond_size"  : run_beyond_size();
+            "zero_count"   : run_zero_count();
             default        : fail($sformatf("unknown test %s", test_name));
         endcase
         drain(5000, "end of run");

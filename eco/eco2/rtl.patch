diff -ruN a/rtl/cmd_ingress.v b/rtl/cmd_ingress.v
--- a/rtl/cmd_ingress.v
+++ b/rtl/cmd_ingress.v
@@ -42,7 +42,9 @@
     wire legal_window = (select == 3'd0) & (index < 6'd4) & (value < 16'd256);
     wire legal_planes = (select == 3'd1) & (value >= 16'd1) & (value <= 16'd4);
     wire legal_credit = (select == 3'd2) & (index < 6'd8) & (value >= 16'd4) & (value <= 16'd16);
-    wire legal        = legal_window | legal_planes | legal_credit;
+    // Release 1.4: select 3 is the cache chain enable
+    wire legal_chain  = (select == 3'd3) & (index == 6'd0) & (value <= 16'd1);
+    wire legal        = legal_window | legal_planes | legal_credit | legal_chain;
 
     // Release 1.1: a page operation with a parent operation count of 0 is
     // dropped here and answered by an error word, like an illegal packet.
diff -ruN a/rtl/config_regs.v b/rtl/config_regs.v
--- a/rtl/config_regs.v
+++ b/rtl/config_regs.v
@@ -1,5 +1,5 @@
 // ==========================================================================
-// config_regs.v : window lengths, plane counts and credit limits
+// config_regs.v : window, plane, credit and chain registers
 // ==========================================================================
 
 module config_regs (
@@ -14,7 +14,8 @@
 
     output wire [31:0]  window_lengths,
     output wire [127:0] plane_last_slot,
-    output wire [39:0]  credit_limits
+    output wire [39:0]  credit_limits,
+    output reg          chain_enable
 );
 
     // Reset values
@@ -53,11 +54,13 @@
             for (i = 0; i < 8; i = i + 1) begin
                 credit[i] <= CREDIT_RESET;
             end
+            chain_enable <= 1'b1;
         end else begin
             case (write_select)
                 3'd0:    window[write_index[1:0]] <= write_value;
                 3'd1:    planes[write_index]      <= write_value[1:0] - 2'd1;
                 3'd2:    credit[write_index[2:0]] <= write_value[4:0];
+                3'd3:    chain_enable             <= write_value[0];
                 default: ;
             endcase
         end
diff -ruN a/rtl/smolyan_mps.v b/rtl/smolyan_mps.v
--- a/rtl/smolyan_mps.v
+++ b/rtl/smolyan_mps.v
@@ -227,6 +227,7 @@
     wire           dec_page_nonzero;
     wire           dec_batchable;
     wire           dec_cache;
+    wire           chain_enable;
     wire           dec_close_alone;
     wire           dec_window_zero;
     wire [7:0]     dec_window_load;
@@ -286,7 +287,8 @@
         .write_value     (dec_data[7:0]),
         .window_lengths  (window_lengths),
         .plane_last_slot (plane_last_slot),
-        .credit_limits   (credit_limits)
+        .credit_limits   (credit_limits),
+        .chain_enable    (chain_enable)
     );
 
     // Die decoder
@@ -335,6 +337,7 @@
         .dec_window_zero   (dec_window_zero),
         .dec_window_load   (dec_window_load),
         .dec_plane_last    (dec_plane_last),
+        .chain_enable      (chain_enable),
         .fill_time         (fill_time),
         .config_write      (config_write),
         .drain_busy        (drain_busy),
diff -ruN a/rtl/window_engine.v b/rtl/window_engine.v
--- a/rtl/window_engine.v
+++ b/rtl/window_engine.v
@@ -22,6 +22,7 @@
     input  wire              dec_window_zero,
     input  wire [7:0]        dec_window_load,
     input  wire [1:0]        dec_plane_last,
+    input  wire              chain_enable,
 
     input  wire [8:0]        fill_time,
 
@@ -134,7 +135,7 @@
     wire chain_room  = (selected_count != 2'd3);
 
     wire multi_fit = ~selected_chain & ~plane_taken & same_page & multi_room;
-    wire chain_fit = dec_cache & ~selected_multi & plane_taken & same_block & next_page & chain_room;
+    wire chain_fit = dec_cache & chain_enable & ~selected_multi & plane_taken & same_block & next_page & chain_room;
 
     wire append = selected_open & selected_live & dec_batchable & same_opcode & (multi_fit | chain_fit);
 

diff -ru a/rtl/cmd_ingress.v b/rtl/cmd_ingress.v
--- a/rtl/cmd_ingress.v
+++ b/rtl/cmd_ingress.v
@@ -26,7 +26,7 @@
 
     output wire         err_valid,
     input  wire         err_ready,
-    output wire [25:0]  err_data
+    output wire [26:0]  err_data
 );
 
     localparam BUFFER_DEPTH = 3;
@@ -44,10 +44,13 @@
     wire legal_credit = (select == 3'd2) & (index < 6'd8) & (value >= 16'd4) & (value <= 16'd16);
     wire legal        = legal_window | legal_planes | legal_credit;
 
-    wire is_page      = (kind == 2'b00);
+    // Release 1.1: a page operation with a parent operation count of 0 is
+    // dropped here and answered by an error word, like an illegal packet.
+    wire zero_count   = (kind == 2'b00) & (cmd_data[83:77] == 7'd0);
+    wire is_page      = (kind == 2'b00) & ~zero_count;
     wire is_packet    = (kind == 2'b01) & legal;
     wire is_query     = (kind == 2'b10);
-    wire is_error     = (kind == 2'b11) | ((kind == 2'b01) & ~legal);
+    wire is_error     = (kind == 2'b11) | ((kind == 2'b01) & ~legal) | zero_count;
     wire is_close_all = is_packet & (select[2:1] == 2'b00);
 
     // The port reads ready from a flop, gated by the synchronized reset,
@@ -104,7 +107,7 @@
     reg  [1:0]  query_write;
     reg  [1:0]  query_read;
     reg  [1:0]  query_count;
-    reg  [25:0] error_entry [0:BUFFER_DEPTH-1];
+    reg  [26:0] error_entry [0:BUFFER_DEPTH-1];
     reg  [1:0]  error_write;
     reg  [1:0]  error_read;
     reg  [1:0]  error_count;
@@ -114,6 +117,11 @@
     wire error_push = head_valid & head_error;
     wire error_pop  = err_valid & err_ready;
 
+    // An error of kind 00 at the head is a zero-count page operation. Its
+    // entry carries the parent tag in place of the value.
+    wire        error_zero  = (head_data[127:126] == 2'b00);
+    wire [15:0] error_value = error_zero ? {7'd0, head_data[92:84]} : head_data[15:0];
+
     wire [1:0] query_count_next = query_count + {1'b0, query_push} - {1'b0, query_pop};
     wire [1:0] error_count_next = error_count + {1'b0, error_push} - {1'b0, error_pop};
 
@@ -131,7 +139,7 @@
             query_entry[query_write] <= {head_data[125], head_data[124:122], head_data[125] ? 7'd0 : head_data[121:115]};
         end
         if (error_push) begin
-            error_entry[error_write] <= {head_data[125:117], head_data[127], head_data[15:0]};
+            error_entry[error_write] <= {error_zero, head_data[125:117], head_data[127], error_value};
         end
     end
 
diff -ru a/rtl/cpl_egress.v b/rtl/cpl_egress.v
--- a/rtl/cpl_egress.v
+++ b/rtl/cpl_egress.v
@@ -27,7 +27,7 @@
 
     input  wire         err_valid,
     output wire         err_ready,
-    input  wire [25:0]  err_data,
+    input  wire [26:0]  err_data,
 
     input  wire [15:0]  drop_count_north,
     input  wire [15:0]  drop_count_south,
@@ -292,7 +292,7 @@
             source_grant[SOURCE_PARENT0]: source_word = {2'b00, parent_head[33:0],  28'd0};
             source_grant[SOURCE_PARENT1]: source_word = {2'b00, parent_head[67:34], 28'd0};
             source_grant[SOURCE_ANSWER]:  source_word = entry_answer[track_head*64 +: 64];
-            default:                      source_word = {2'b10, err_data[25:16], 36'd0, err_data[15:0]};
+            default:                      source_word = {2'b10, err_data[25:16], err_data[26], 35'd0, err_data[15:0]};
         endcase
     end
 
diff -ru a/rtl/smolyan_mps.v b/rtl/smolyan_mps.v
--- a/rtl/smolyan_mps.v
+++ b/rtl/smolyan_mps.v
@@ -184,7 +184,7 @@
     wire [11:0]    query_data;
     wire           err_valid;
     wire           err_ready;
-    wire [25:0]    err_data;
+    wire [26:0]    err_data;
     wire [7:0]     q_wr_valid;
     wire [7:0]     q_wr_two;
     wire [1023:0]  q_wr_data0;

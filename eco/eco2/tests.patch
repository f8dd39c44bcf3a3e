diff -ru a/tests/gate_enable/gate_enable.sv b/tests/gate_enable/gate_enable.sv
--- a/tests/gate_enable/gate_enable.sv
+++ b/tests/gate_enable/gate_enable.sv
@@ -202,7 +202,9 @@
     // ======================================================================
 
     // A page operation is decided on the die that its die field names, and
-    // a legal packet to select 0 or 1 closes every open batch.
+    // a legal packet to select 0 or 1 closes every open batch. A packet to
+    // select 2, or to select 3 (the chain enable of release 1.4), closes
+    // none, so it is in no gate's terms.
     wire       window_reset = ~`WINDOW.rst_n;
     wire       page_fired   = `WINDOW.dec_valid & ~`WINDOW.dec_config;
     wire [5:0] page_die     = `WINDOW.dec_data[122:117];
diff -ru a/tests/gate_shadow/gate_shadow.sv b/tests/gate_shadow/gate_shadow.sv
--- a/tests/gate_shadow/gate_shadow.sv
+++ b/tests/gate_shadow/gate_shadow.sv
@@ -101,6 +101,9 @@
     // part of what is compared.
     wire core_clk = `DESIGN.core_clk;
 
+    // Release 1.4 adds the chain enable to the window engine. Its reference
+    // is the release 1.1 copy with the same change, made from the window
+    // engine's part of the release's RTL patch.
     window_engine_r11 reference_window_engine (
         .clk               (core_clk),
         .rst_n             (`DESIGN.u_window_engine.rst_n),
@@ -120,6 +123,7 @@
         .dec_window_zero   (`DESIGN.u_window_engine.dec_window_zero),
         .dec_window_load   (`DESIGN.u_window_engine.dec_window_load),
         .dec_plane_last    (`DESIGN.u_window_engine.dec_plane_last),
+        .chain_enable      (`DESIGN.u_window_engine.chain_enable),
         .fill_time         (`DESIGN.u_window_engine.fill_time),
         .config_write      (),
         .drain_busy        (),

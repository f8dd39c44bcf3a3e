diff --git a/design.json b/design.json
index a62c9a5..b749f75 100644
--- a/design.json
+++ b/design.json
@@ -65,9 +65,9 @@
       "+test=chan_reset",
       "+test=first_access",
       "+test=ids_slots",
-      "+test=error_query",
-      "+test=beyond_size",
-      "+test=zero_count"
+      "+test=error_query+beyond_size",
+      "+test=zero_count",
+      "+test=chain_enable"
     ]
   },
   "spec": "doc/interface.rst",

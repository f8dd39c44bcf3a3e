--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=first_access",
       "+test=ids_slots",
       "+test=error_query",
-      "+test=beyond_size"
+      "+test=beyond_size",
+      "+test=zero_count"
     ]
   },
   "spec": "doc/interface.rst",

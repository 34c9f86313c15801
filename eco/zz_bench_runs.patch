--- a/design.json
+++ b/design.json
@@ -59,7 +59,8 @@
       "+test=ring_reset +seed=4",
       "+test=registers",
       "+test=illegal",
-      "+test=shift"
+      "+test=shift",
+      "+test=saturation"
     ]
   },
   "spec": "doc/interface.rst",

diff --git a/design.json b/design.json
index faed44d..4f4f29c 100644
--- a/design.json
+++ b/design.json
@@ -60,7 +60,14 @@
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=random +seed=3",
-      "+test=workload"
+      "+test=workload",
+      "+test=flush",
+      "+test=hits +flush=1",
+      "+test=writes +flush=1",
+      "+test=random +seed=1 +flush=1",
+      "+test=random +seed=2 +flush=1",
+      "+test=mc_reset +flush=1",
+      "+test=workload +flush=1"
     ],
     "timescale": "1ns/1ps"
   },

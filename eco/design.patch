diff --git a/design.json b/design.json
index faed44d..7edcec3 100644
--- a/design.json
+++ b/design.json
@@ -49,18 +49,18 @@
     "data": [],
     "seconds": 10,
     "plusargs": [
-      "+test=hits",
-      "+test=writes",
+      "+test=hits +flush=both",
+      "+test=writes +flush=both",
       "+test=pins",
       "+test=walks",
-      "+test=registers",
-      "+test=mc_reset",
+      "+test=registers +also=flush",
+      "+test=mc_reset +flush=both",
       "+test=fab_reset",
       "+test=both_resets",
-      "+test=random +seed=1",
-      "+test=random +seed=2",
+      "+test=random +seed=1 +flush=both",
+      "+test=random +seed=2 +flush=both",
       "+test=random +seed=3",
-      "+test=workload"
+      "+test=workload +flush=both"
     ],
     "timescale": "1ns/1ps"
   },

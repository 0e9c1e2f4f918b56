diff -ru a/designs/fal_site.json b/designs/fal_site.json
--- a/designs/fal_site.json	2026-12-24 09:41:33.694821014 +0000
+++ b/designs/fal_site.json	2026-12-24 09:41:33.868424844 +0000
@@ -66,9 +66,7 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=interleave +interleave=2",
-      "+test=interleave +interleave=4",
-      "+test=interleave +interleave=max",
+      "+test=interleave +interleave=all",
       "+test=directed",
       "+test=mailbox",
       "+test=site_reset",
@@ -76,7 +74,9 @@
       "+test=backlog",
       "+test=stop",
       "+test=loss_merge",
-      "+test=overtake"
+      "+test=overtake",
+      "+test=clear_directed",
+      "+test=clear_random"
     ],
     "instance": "dut.u_site0"
   },
diff -ru a/designs/fal_top.json b/designs/fal_top.json
--- a/designs/fal_top.json	2026-12-24 09:41:33.694997015 +0000
+++ b/designs/fal_top.json	2026-12-24 09:41:33.868715389 +0000
@@ -101,9 +101,7 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=interleave +interleave=2",
-      "+test=interleave +interleave=4",
-      "+test=interleave +interleave=max",
+      "+test=interleave +interleave=all",
       "+test=directed",
       "+test=mailbox",
       "+test=site_reset",
@@ -111,7 +109,9 @@
       "+test=backlog",
       "+test=stop",
       "+test=loss_merge",
-      "+test=overtake"
+      "+test=overtake",
+      "+test=clear_directed",
+      "+test=clear_random"
     ]
   },
   "spec": "doc/specification.rst",

--- a/rtl/site/site_status.v	2026-12-24 09:26:41.505274530 +0000
+++ b/rtl/site/site_status.v	2026-12-24 09:26:41.680045519 +0000
@@ -1,5 +1,6 @@
 // Site counters and the fabric's copy of the STAT words. The counters run on the
-// gated clock. A snapshot register on the ungated clock takes all of them at once
+// gated clock, and a clear loads the event of its own cycle, so that no event is
+// lost to it. A snapshot register on the ungated clock takes all of them at once
 // and passes them to the fabric over a toggle handshake, so the fabric copies
 // only held data. Handshake, snapshot and copy are cleared only when both sides
 // are in reset, which lets the copy run on through a reset of either side alone.
@@ -96,13 +97,13 @@
             overrun_count  <= 16'd0;
             loss           <= 1'b0;
         end else if (clear_counters) begin
-            vectors        <= 16'd0;
-            fails          <= 16'd0;
-            records        <= 16'd0;
-            lost           <= 16'd0;
-            unframed_count <= 16'd0;
-            overrun_count  <= 16'd0;
-            loss           <= 1'b0;
+            vectors        <= {15'd0, vector_accepted};
+            fails          <= {11'd0, fail_count};
+            records        <= {15'd0, record_written};
+            lost           <= {7'd0, words_lost};
+            unframed_count <= {15'd0, unframed};
+            overrun_count  <= {15'd0, overrun};
+            loss           <= words_lost != 9'd0;
         end else begin
             vectors        <= vectors + {15'd0, vector_accepted};
             fails          <= fails + {11'd0, fail_count};

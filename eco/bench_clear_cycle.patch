--- a/tb/fal_bench.svh
+++ b/tb/fal_bench.svh
@@ -227,6 +227,10 @@
 } fe_vector_t;
 
 fe_vector_t fe_queue[4][$];
+// Ungated site edges counted by each front end. A vector driven after edge e is taken by the
+// partition at edge e + 2, and a flop of the partition that changes at edge e shows on the
+// status pins after edge e + 2.
+longint site_edge[4] = '{0, 0, 0, 0};
 int fe_driven[4];
 int fe_accept_lost[4];
 bit fe_watch_accept[4];
@@ -252,6 +256,7 @@
     forever begin
       fe_vector_t v;
       @(posedge site_root[n]);
+      site_edge[n]++;
       #(DRIVE_NS);
       v.valid = 0;
       if (allowed && fe_queue[n].size() > 0)
@@ -264,6 +269,7 @@
         // a vector sent as the reset asserts is not accepted
         if (site_rst_n[n]) begin
           fe_driven[n]++;
+          model[n].vector_cycle = site_edge[n] + 2;
           model[n].vector(v.first, v.fail, v.mask);
           harness.move_expectations(n);
         end
--- a/tb/fal_model.sv
+++ b/tb/fal_model.sv
@@ -13,6 +13,35 @@
   localparam bit [3:0] OP_END_OF_TEST = 4'h4;
   localparam bit [3:0] OP_CLEAR_COUNTERS = 4'h5;
 
+  // counters of STAT words 1 to 5, one kind per field, fails of overrun vectors apart
+  localparam int COUNT_VECTORS = 0;
+  localparam int COUNT_FAILS = 1;
+  localparam int COUNT_OVERRUN_FAILS = 2;
+  localparam int COUNT_RECORDS = 3;
+  localparam int COUNT_LOST = 4;
+  localparam int COUNT_UNFRAMED = 5;
+  localparam int COUNT_OVERRUN = 6;
+  localparam int COUNT_KINDS = 7;
+
+  // A count of -1 stands for a loss whose size the bench does not know.
+  typedef struct {
+    longint cycle;
+    int kind;
+    int count;
+  } count_event_t;
+
+  typedef struct {
+    int vectors;
+    int fails;
+    int overrun_fails;
+    int records;
+    int lost;
+    int unframed;
+    int overrun;
+    bit loss;
+    bit unknown;
+  } count_state_t;
+
   typedef struct {
     int site;
     int epoch;
@@ -92,12 +121,31 @@
     int overrun;
     bit command_error;
 
+    // With timed_counts set, every counter event is also kept with its site cycle, so that a
+    // clear can be placed in its own cycle once the bench knows it. A vector's events carry the
+    // cycle in which the partition takes it (vector_cycle, set by the bench), and count_delay
+    // gives the cycles from there to its count. Records written and words lost come from the
+    // bench, which counts written records in `written`, since `records` counts the fails.
+    bit timed_counts;
+    longint vector_cycle;
+    int count_delay[COUNT_KINDS];
+    count_event_t count_events[$];
+    longint clear_cycle;
+    int written;
+    int lost_words;
+    bit loss;
+
     fail_expect_t expected[$];
 
     function new(int site, int streams);
       this.site = site;
       this.streams = streams;
       epoch = 0;
+      timed_counts = 0;
+      vector_cycle = 0;
+      clear_cycle = 0;
+      for (int k = 0; k < COUNT_KINDS; k++)
+        count_delay[k] = 0;
       reset_state();
     endfunction
 
@@ -124,14 +172,82 @@
       records = 0;
       unframed = 0;
       overrun = 0;
+      written = 0;
+      lost_words = 0;
+      loss = 0;
     endfunction
 
     // site reset: a new epoch, everything back to reset values
     function void site_reset();
       epoch++;
+      count_events.delete();
       reset_state();
     endfunction
 
+    function void count_event(int kind, longint cycle, int count);
+      count_event_t e;
+      if (!timed_counts)
+        return;
+      e.cycle = cycle;
+      e.kind = kind;
+      e.count = count;
+      count_events.push_back(e);
+      if (cycle + count_delay[kind] < clear_cycle)
+        return;
+      if (kind == COUNT_RECORDS && count > 0)
+        written += count;
+      if (kind == COUNT_LOST && count > 0) begin
+        lost_words = (lost_words + count > 65535) ? 65535 : lost_words + count;
+        loss = 1;
+      end
+    endfunction
+
+    // Counters as a clear in the given cycle leaves them: the clear's own cycle counts.
+    function count_state_t counts_from(longint first_cycle);
+      count_state_t state = '{default: 0};
+      foreach (count_events[i]) begin
+        count_event_t e = count_events[i];
+        if (e.cycle + count_delay[e.kind] < first_cycle)
+          continue;
+        if (e.count < 0) begin
+          state.unknown = 1;
+          continue;
+        end
+        case (e.kind)
+          COUNT_VECTORS: state.vectors += e.count;
+          COUNT_FAILS: state.fails += e.count;
+          COUNT_OVERRUN_FAILS: state.overrun_fails += e.count;
+          COUNT_RECORDS: state.records += e.count;
+          COUNT_LOST: begin
+            state.lost = (state.lost + e.count > 65535) ? 65535 : state.lost + e.count;
+            if (e.count > 0)
+              state.loss = 1;
+          end
+          COUNT_UNFRAMED: state.unframed += e.count;
+          COUNT_OVERRUN: state.overrun += e.count;
+          default: ;
+        endcase
+      end
+      return state;
+    endfunction
+
+    // CLEAR_COUNTERS placed in its cycle, after command() has taken it as a clear of no events.
+    // Events far older than the clear are no longer needed.
+    function void clear_counters_at(longint cycle);
+      count_state_t state = counts_from(cycle);
+      vectors = state.vectors;
+      fails_seen = state.fails;
+      overrun_fails = state.overrun_fails;
+      written = state.records;
+      lost_words = state.lost;
+      unframed = state.unframed;
+      overrun = state.overrun;
+      loss = state.loss;
+      clear_cycle = cycle;
+      while (count_events.size() > 0 && count_events[0].cycle < cycle - 4096)
+        void'(count_events.pop_front());
+    endfunction
+
     function void command(bit [31:0] cmd);
       case (cmd[31:28])
         OP_SET_STREAM: begin
@@ -170,6 +286,7 @@
     function void vector(bit first, bit [15:0] fail, bit [15:0] mask);
       bit [15:0] bits;
       vectors++;
+      count_event(COUNT_VECTORS, vector_cycle, 1);
       if (first) begin
         window_open = 1;
         pattern = next_pattern;
@@ -177,6 +294,7 @@
         cycle = 0;
       end else if (!window_open) begin
         unframed++;
+        count_event(COUNT_UNFRAMED, vector_cycle, 1);
         return;
       end else begin
         cycle++;
@@ -185,9 +303,12 @@
       if (cycle >= WINDOW_CYCLES) begin
         overrun++;
         overrun_fails += $countones(bits);
+        count_event(COUNT_OVERRUN, vector_cycle, 1);
+        count_event(COUNT_OVERRUN_FAILS, vector_cycle, $countones(bits));
         return;
       end
       fails_seen += $countones(bits);
+      count_event(COUNT_FAILS, vector_cycle, $countones(bits));
       for (int c = 0; c < CHANNELS; c++) begin
         if (bits[c]) begin
           fail_expect_t e;
@@ -218,6 +339,7 @@
     int last_key[string];
     int observed_count;
     int site_records[4];
+    bit [31:0] site_log[4][$];
     int loss_pattern[4][$];
     int loss_words[4][$];
     bit epoch_truncated[string];
@@ -274,6 +396,7 @@
       int site = r[31:30];
       observed_count++;
       site_records[site]++;
+      site_log[site].push_back(r);
       if (r[29]) begin
         if (r[28:26] != 0 || r[25:18] != 0 || r[17:9] == 0)
           fail($sformatf("malformed event record %08h", r));
--- a/tb/fal_tb.sv
+++ b/tb/fal_tb.sv
@@ -8,6 +8,67 @@
 
   int stat_lost[4] = '{-1, -1, -1, -1};
 
+  // Clear runs. Status bit 2 rising and bit 3 falling at the pins are noted by site edge, and
+  // every fabric cycle notes each site's edge count, so that bus transfers, vectors and status
+  // changes are all counted in one site's edges.
+  bit clear_logging = 0;
+  bit [3:0] last_status[4];
+  longint status_rise2[4][$];
+  longint status_fall3[4][$];
+  longint status_rise3[4][$];
+  longint fab_log_base = -1;
+  longint fab_log[4][$];
+
+  for (genvar n = 0; n < 4; n++) begin : g_status_log
+    initial begin
+      last_status[n] = 4'h0;
+      wait (clocks_ready);
+      forever begin
+        @(posedge site_root[n]);
+        #(SAMPLE_NS);
+        if (clear_logging) begin
+          if (site_status[n][2] && !last_status[n][2])
+            status_rise2[n].push_back(site_edge[n]);
+          if (!site_status[n][3] && last_status[n][3])
+            status_fall3[n].push_back(site_edge[n]);
+          if (site_status[n][3] && !last_status[n][3])
+            status_rise3[n].push_back(site_edge[n]);
+        end
+        last_status[n] = site_status[n];
+      end
+    end
+  end
+
+  initial begin
+    wait (clocks_ready);
+    forever begin
+      @(posedge fab_root);
+      #0.2;
+      if (clear_logging) begin
+        if (fab_log_base < 0)
+          fab_log_base = fab_cycle;
+        for (int n = 0; n < 4; n++)
+          fab_log[n].push_back(site_edge[n]);
+      end
+    end
+  end
+
+  // STAT word 3 read after a clear, checked once the records are known
+  typedef struct {
+    int site;
+    longint cycle;
+    int value;
+    int writes;
+  } stat3_read_t;
+
+  // one CLEAR_COUNTERS of a batch
+  typedef struct {
+    int site;
+    longint start;
+    longint written;
+    longint busy;
+  } clear_write_t;
+
   typedef struct {
     longint first_cycle;
     longint last_cycle;
@@ -200,15 +261,23 @@
       scoreboard.final_check(stat_lost);
     endtask
 
-    // interleave: every site at one interleave, then a change of interleave between windows
-
+    // Interleave: every site at one interleave, then a change of interleave between windows.
+    // +interleave=all runs 2, 4 and max in turn. Each pass ends drained and read out after
+    // END_OF_TEST, which is when the interface lets the interleave and the chain map change.
     task automatic test_interleave();
       string choice = "4";
-      int interleave;
-      int second;
       void'($value$plusargs("interleave=%s", choice));
-      interleave = (choice == "max") ? streams / 16 : choice.atoi();
-      second = (interleave == 2) ? streams / 16 : 2;
+      if (choice == "all") begin
+        interleave_pass(2);
+        interleave_pass(4);
+        interleave_pass(streams / 16);
+      end else begin
+        interleave_pass((choice == "max") ? streams / 16 : choice.atoi());
+      end
+    endtask
+
+    task automatic interleave_pass(int interleave);
+      int second = (interleave == 2) ? streams / 16 : 2;
       $display("bench: interleave %0d, then %0d", interleave, second);
 
       configure_all(interleave, 1024 / interleave / 2, 1024 / interleave + 8);
@@ -1634,6 +1703,731 @@
       finish_exact();
     endtask
 
+    // Clear runs
+
+    // Records reach a site's FIFO only while the fail memory is full, one for each slot that
+    // the bench reads and frees, so every write shows at the pins as status bit 2 rising two
+    // edges after it. Status bit 3 falls two edges after a clear, which places the clear in its
+    // cycle, unless a word is lost in that very cycle and keeps the bit set.
+    longint blocked_edge[4];
+    int blocked_records[4];
+    int writes_blocked[4];
+    longint reader_edge[4];
+    bit clear_placed[4];
+    int clear_hits[COUNT_KINDS];
+    int record_hits[2];
+    longint clear_cycles[4][$];
+    stat3_read_t stat3_reads[$];
+    int writes_before[4];
+    int last_recipient = 3;
+    int delay_seen[4][COUNT_KINDS];
+    int delay_base[4][3];
+    int delay_driven[4];
+    clear_write_t batch_clears[$];
+    longint batch_start[4];
+    longint batch_free_end = -1;
+    int batch_spacers = 0;
+    longint kill_push_edge;
+    int clear_latency[4] = '{-1, -1, -1, -1};
+    int write_latency = -1;
+    real spacer_offset = -1.0;
+    real push_offset = -1.0;
+    int unplaced = 0;
+    int record_meets = 0;
+
+    function automatic longint edge_at_fab(int n, longint cycle);
+      longint i = cycle - fab_log_base;
+      if (fab_log_base < 0 || i < 0 || i >= fab_log[n].size())
+        return -1;
+      return fab_log[n][i];
+    endfunction
+
+    task automatic clear_start();
+      scoreboard.loss_allowed = 1;
+      for (int n = 0; n < 4; n++) begin
+        model[n].timed_counts = 1;
+        clear_placed[n] = 1;
+        for (int k = 0; k < COUNT_KINDS; k++)
+          delay_seen[n][k] = -1;
+      end
+      for (int k = 0; k < COUNT_KINDS; k++)
+        clear_hits[k] = 0;
+      record_hits = '{0, 0};
+    endtask
+
+    // Pattern 0 on every site, dense in words 0 to 24 and with one fail in each later word, so
+    // that the fail memory and every record FIFO fill while the drain still holds words of
+    // pattern 0. Channel 0 at phase 0 is stream 0, which lies wholly in the next pattern.
+    task automatic clear_fill();
+      for (int n = 0; n < 4; n++) begin
+        mbox_send(n, cmd_set_stream(0, 1, 0));
+        for (int t = 0; t < 1024; t++)
+          push_vector(n, t == 0, (t < 100) ? ((t % 4 == 0) ? 16'hFFFE : 16'hFFFF) : (t % 4 == 1) ? 16'h0002 : 16'h0,
+                      16'h0);
+      end
+      wait_fm_count(4096);
+      wait_blocked();
+    endtask
+
+    // Every record FIFO stays full behind the full fail memory. The records written so far are
+    // all fail records, since no word has been lost yet.
+    task automatic wait_blocked();
+      loop_state_t state;
+      bit [31:0] value;
+      wait_queues_empty();
+      state.count = 0;
+      state.stable = 0;
+      while (state.stable < 8 && state.count < 400) begin
+        site_wait(0, 10);
+        state.flag = 1;
+        for (int n = 0; n < 4; n++)
+          if (!fe_status[n][2])
+            state.flag = 0;
+        state.stable = state.flag ? state.stable + 1 : 0;
+        state.count++;
+      end
+      check(state.stable >= 8, "record FIFOs not all full behind the full fail memory");
+      clear_logging = 1;
+      fab_wait(40);
+      for (int n = 0; n < 4; n++) begin
+        blocked_edge[n] = site_edge[n];
+        stat_read(n, 3, value);
+        blocked_records[n] = value[15:0];
+        stat_read(n, 4, value);
+        check(value == 0 && !fe_status[n][3], $sformatf("site %0d lost words while filling (STAT4 %0d)", n, value));
+      end
+      $display("bench: every record FIFO full, %0d %0d %0d %0d records written", blocked_records[0], blocked_records[1],
+               blocked_records[2], blocked_records[3]);
+    endtask
+
+    task automatic read_oldest_slot();
+      bit [31:0] data;
+      bit resp;
+      int waits;
+      ahb_read(ADDR_WINDOW + 16'(4 * (fm_rptr % 4096)), data, resp, waits);
+      check(!resp, $sformatf("fail memory read of slot %0d got ERROR", fm_rptr % 4096));
+      scoreboard.observe(data);
+      fm_records_read++;
+    endtask
+
+    task automatic note_writes();
+      for (int n = 0; n < 4; n++)
+        writes_before[n] = status_rise2[n].size();
+    endtask
+
+    // Exactly one site writes one record for a freed slot, and every FIFO is full again.
+    task automatic wait_one_write();
+      loop_state_t state;
+      state.count = 0;
+      state.flag = 0;
+      while (!state.flag && state.count < 100) begin
+        site_wait(0, 2);
+        state.last = 0;
+        for (int n = 0; n < 4; n++)
+          state.last += status_rise2[n].size() - writes_before[n];
+        state.flag = state.last > 0;
+        for (int n = 0; n < 4; n++)
+          if (!fe_status[n][2])
+            state.flag = 0;
+        state.count++;
+      end
+      site_wait(0, 8);
+      state.last = 0;
+      for (int n = 0; n < 4; n++)
+        if (status_rise2[n].size() != writes_before[n]) begin
+          state.last += status_rise2[n].size() - writes_before[n];
+          last_recipient = n;
+        end
+      check(state.last == 1, $sformatf("%0d record writes for one freed slot", state.last));
+      for (int n = 0; n < 4; n++)
+        check(fe_status[n][2], $sformatf("site %0d record FIFO not full again after a freed slot", n));
+    endtask
+
+    task automatic free_one_slot();
+      read_oldest_slot();
+      fm_rptr = (fm_rptr + 1) % 8192;
+      note_writes();
+      reg_write(ADDR_FM_RPTR, 32'(fm_rptr));
+      wait_one_write();
+    endtask
+
+    // Counting delays. A stop freezes the counters after its last gated edge, and the site takes
+    // a vector at every edge up to that one, so the counts still missing while it is stopped are
+    // those of the vectors on their way to the counters. Mode per site: 0 one fail each,
+    // 1 plain, 2 overrun, 3 unframed.
+    task automatic measure_delays(int mode[4], bit open_window);
+      bit [31:0] value;
+      for (int n = 0; n < 4; n++)
+        site_wait_idle(n);
+      fab_wait(40);
+      for (int n = 0; n < 4; n++) begin
+        stat_read(n, 1, value);
+        delay_base[n][0] = value[15:0];
+        stat_read(n, 2, value);
+        delay_base[n][1] = value[15:0];
+        stat_read(n, 5, value);
+        delay_base[n][2] = value;
+        delay_driven[n] = fe_driven[n];
+      end
+      for (int n = 0; n < 4; n++)
+        for (int i = 0; i < 80; i++)
+          push_vector(n, open_window && i == 0, (mode[n] == 0) ? 16'h0020 : 16'h0, 16'h0);
+      site_wait(0, 24);
+      reg_write(ADDR_CTRL, 32'hF);
+      site_wait(0, 12);
+      fab_wait(40);
+      for (int n = 0; n < 4; n++) begin
+        int driven = fe_driven[n] - delay_driven[n];
+        check(fe_status[n][1] && fe_queue[n].size() > 0, $sformatf("site %0d not stopped in the middle of its vectors", n));
+        stat_read(n, 1, value);
+        delay_seen[n][COUNT_VECTORS] = driven - ((value[15:0] - delay_base[n][0]) & 16'hFFFF);
+        stat_read(n, 2, value);
+        if (mode[n] == 0)
+          delay_seen[n][COUNT_FAILS] = driven - ((value[15:0] - delay_base[n][1]) & 16'hFFFF);
+        stat_read(n, 5, value);
+        if (mode[n] == 2)
+          delay_seen[n][COUNT_OVERRUN] = driven - ((value[31:16] - delay_base[n][2][31:16]) & 16'hFFFF);
+        if (mode[n] == 3)
+          delay_seen[n][COUNT_UNFRAMED] = driven - ((value[15:0] - delay_base[n][2][15:0]) & 16'hFFFF);
+      end
+      reg_write(ADDR_CTRL, 32'h0);
+      wait_queues_empty();
+      for (int n = 0; n < 4; n++)
+        site_wait(n, 12);
+    endtask
+
+    // A delay is a property of the partition, so every site that measured it must agree.
+    task automatic set_delay(int kind, string name);
+      loop_state_t state;
+      state.last = -1;
+      for (int n = 0; n < 4; n++)
+        if (delay_seen[n][kind] != -1) begin
+          if (state.last == -1)
+            state.last = delay_seen[n][kind];
+          check(delay_seen[n][kind] == state.last, $sformatf("%s counted %0d edges after the vector at site %0d, %0d at another",
+                                                              name, delay_seen[n][kind], n, state.last));
+        end
+      check(state.last >= 0 && state.last <= 8, $sformatf("%s counted %0d edges after the vector", name, state.last));
+      for (int n = 0; n < 4; n++)
+        model[n].count_delay[kind] = state.last;
+      $display("bench: %s counted %0d site edges after the vector is taken", name, state.last);
+    endtask
+
+    // A fail of stream 0 at t = 4w of window 1 is next-pattern data for word w of bank 0, where
+    // pattern 0 still holds an undrained fail, so that word is lost. Vectors pad up to t = 4w.
+    task automatic push_kill(int n, int wait_cycles = 0);
+      int t = model[n].cycle + 1;
+      check(fe_queue[n].size() == 0 && model[n].window_open && model[n].pattern == 1,
+            $sformatf("site %0d not idle in window 1 before a lost word", n));
+      while (t % 4 != 0 || t < 120) begin
+        push_vector(n, 0, 16'h0, 16'h0);
+        t++;
+      end
+      idle_cycles(n, wait_cycles);
+      push_vector(n, 0, 16'h0001, 16'h0);
+      check(t >= 100 && t < 1024, $sformatf("site %0d lost word at t = %0d, outside the single fails of pattern 0", n, t));
+    endtask
+
+    // The first lost word of sites with status bit 3 clear gives the cycle of a loss.
+    task automatic measure_loss_delay();
+      longint kill[4];
+      for (int n = 0; n < 4; n++)
+        push_kill(n);
+      wait_queues_empty();
+      for (int n = 0; n < 4; n++)
+        site_wait(n, 16);
+      for (int n = 0; n < 4; n++) begin
+        kill[n] = model[n].vector_cycle;
+        foreach (status_rise3[n][i])
+          if (status_rise3[n][i] > kill[n] && delay_seen[n][COUNT_LOST] == -1)
+            delay_seen[n][COUNT_LOST] = int'(status_rise3[n][i] - 2 - kill[n]);
+      end
+      set_delay(COUNT_LOST, "lost words");
+      for (int n = 0; n < 4; n++)
+        model[n].count_event(COUNT_LOST, kill[n], 1);
+    endtask
+
+    // a loss of unknown size at a window opening, placed by status bit 3 rising
+    task automatic note_opening_loss(int n, longint since);
+      foreach (status_rise3[n][i])
+        if (status_rise3[n][i] > since)
+          model[n].count_event(COUNT_LOST, status_rise3[n][i] - 2 - model[n].count_delay[COUNT_LOST], -1);
+    endtask
+
+    // Runs one batch: with `free` the slot read last is freed, then `spacers` idle cycles, then a
+    // CLEAR_COUNTERS to each site in `order`. Vectors that the caller queued start with it.
+    task automatic run_clear_batch(bit free, int spacers, int order[$]);
+      ahb_xfer_t x[$];
+      int first = 0;
+      batch_clears.delete();
+      batch_spacers = spacers;
+      if (free) begin
+        x.push_back(ahb_make(1, ADDR_FM_RPTR, 32'(fm_rptr)));
+        for (int i = 0; i < spacers; i++)
+          x.push_back(ahb_make(0, ADDR_ID));
+        first = x.size();
+      end
+      foreach (order[k])
+        x.push_back(ahb_make(1, addr_mbox(order[k]), cmd_op(OP_CLEAR_COUNTERS)));
+      note_writes();
+      for (int n = 0; n < 4; n++)
+        batch_start[n] = site_edge[n];
+      ahb_acquire();
+      ahb_run(x);
+      ahb_release();
+      if (free) begin
+        check(!x[0].resp && x[0].waits == 2, $sformatf("FM_RPTR write in a clear batch: resp %0d, %0d waits", x[0].resp,
+                                                       x[0].waits));
+        batch_free_end = x[0].done_cycle + 1;
+      end
+      foreach (order[k]) begin
+        clear_write_t c;
+        check(!x[first + k].resp, $sformatf("CLEAR_COUNTERS to MBOX %0d got ERROR", order[k]));
+        c.site = order[k];
+        c.start = batch_start[c.site];
+        c.written = edge_at_fab(c.site, x[first + k].done_cycle + 1);
+        c.busy = -1;
+        batch_clears.push_back(c);
+      end
+      foreach (batch_clears[i]) begin
+        bit ok;
+        mbox_wait_free(batch_clears[i].site, 20, ok);
+        check(ok, $sformatf("MBOX %0d CLEAR_COUNTERS not taken in time", batch_clears[i].site));
+        batch_clears[i].busy = site_edge[batch_clears[i].site];
+        model[batch_clears[i].site].command(cmd_op(OP_CLEAR_COUNTERS));
+      end
+    endtask
+
+    // Places one clear of the batch in its cycle, or returns -1.
+    function automatic longint locate_clear(clear_write_t c);
+      int n = c.site;
+      longint found = -1;
+      int candidates = 0;
+      foreach (status_fall3[n][i]) begin
+        longint e = status_fall3[n][i];
+        if (e > c.start && e < c.written)
+          return -1;
+        if (found < 0 && e >= c.written && e <= c.busy + 12)
+          found = e - 2;
+      end
+      if (found >= 0)
+        return found;
+      foreach (model[n].count_events[i]) begin
+        count_event_t e = model[n].count_events[i];
+        longint at = e.cycle + model[n].count_delay[e.kind];
+        if (e.kind == COUNT_LOST && e.count != 0 && at > c.written && at <= c.busy + 10) begin
+          found = at;
+          candidates++;
+        end
+      end
+      return (candidates == 1) ? found : -1;
+    endfunction
+
+    // Every clear of the last batch placed, the models cleared in those cycles, and the events
+    // that met a clear in its cycle counted by kind.
+    task automatic place_clears();
+      for (int n = 0; n < 4; n++)
+        site_wait(n, 14);
+      foreach (batch_clears[i]) begin
+        clear_write_t c = batch_clears[i];
+        int n = c.site;
+        longint cycle = locate_clear(c);
+        bit hit[COUNT_KINDS];
+        if (cycle < 0) begin
+          clear_placed[n] = 0;
+          unplaced++;
+          $display("bench: site %0d clear written at edge %0d could not be placed", n, c.written);
+          continue;
+        end
+        model[n].clear_counters_at(cycle);
+        clear_placed[n] = 1;
+        clear_cycles[n].push_back(cycle);
+        clear_latency[n] = int'(cycle - c.written);
+        for (int k = 0; k < COUNT_KINDS; k++)
+          hit[k] = 0;
+        foreach (model[n].count_events[j])
+          if (model[n].count_events[j].count != 0 &&
+              model[n].count_events[j].cycle + model[n].count_delay[model[n].count_events[j].kind] == cycle)
+            hit[model[n].count_events[j].kind] = 1;
+        for (int k = 0; k < COUNT_KINDS; k++)
+          clear_hits[k] += hit[k];
+      end
+    endtask
+
+    // STAT words 1 to 5 and status bit 3 against the model while the site is quiet. Word 3 is
+    // checked once the records are known, unless `records_known` is set.
+    task automatic check_placed_stats(int n, bit records_known);
+      bit [31:0] value;
+      count_state_t state;
+      if (!clear_placed[n])
+        return;
+      state = model[n].counts_from(model[n].clear_cycle);
+      stat_read(n, 1, value);
+      check(value[15:0] == 16'(model[n].vectors), $sformatf("site %0d STAT1 vectors %0d after its clear, model %0d", n,
+                                                            value[15:0], 16'(model[n].vectors)));
+      stat_read(n, 2, value);
+      check(value[15:0] == 16'(model[n].fails_seen), $sformatf("site %0d STAT2 fails %0d after its clear, model %0d", n,
+                                                               value[15:0], 16'(model[n].fails_seen)));
+      stat_read(n, 3, value);
+      if (records_known) begin
+        check(value[15:0] == 16'(model[n].written), $sformatf("site %0d STAT3 records %0d after its clear, model %0d", n,
+                                                              value[15:0], 16'(model[n].written)));
+      end else begin
+        stat3_read_t r;
+        r.site = n;
+        r.cycle = model[n].clear_cycle;
+        r.value = value[15:0];
+        r.writes = status_rise2[n].size();
+        stat3_reads.push_back(r);
+      end
+      if (!state.unknown) begin
+        stat_read(n, 4, value);
+        check(value[15:0] == 16'(model[n].lost_words), $sformatf("site %0d STAT4 lost words %0d after its clear, model %0d",
+                                                                 n, value[15:0], model[n].lost_words));
+        check(fe_status[n][3] == model[n].loss, $sformatf("site %0d status bit 3 is %0d after its clear, model %0d", n,
+                                                          fe_status[n][3], model[n].loss));
+      end
+      stat_read(n, 5, value);
+      check(value[15:0] == 16'(model[n].unframed), $sformatf("site %0d STAT5 unframed %0d after its clear, model %0d", n,
+                                                             value[15:0], 16'(model[n].unframed)));
+      check(value[31:16] == 16'(model[n].overrun), $sformatf("site %0d STAT5 overrun %0d after its clear, model %0d", n,
+                                                             value[31:16], 16'(model[n].overrun)));
+    endtask
+
+    // The end of a clear run: traffic stops and the fail memory is read out. Each site's records
+    // arrive in the order of its FIFO, so the n-th write seen while blocked is its record at
+    // position (records written before) + n, and every later record came after every clear.
+    task automatic clear_finish();
+      bit [31:0] value;
+      for (int n = 0; n < 4; n++) begin
+        writes_blocked[n] = status_rise2[n].size();
+        reader_edge[n] = site_edge[n];
+      end
+      clear_logging = 0;
+      end_of_test_all();
+      fm_reader_on = 1;
+      fm_read_until_quiet();
+      for (int n = 0; n < 4; n++)
+        wait_drained(n);
+      fm_reader_stop();
+      fm_read_until_quiet(100);
+
+      for (int n = 0; n < 4; n++) begin
+        int known = blocked_records[n] + writes_blocked[n];
+        check(scoreboard.site_log[n].size() >= known,
+              $sformatf("site %0d delivered %0d records, %0d were written before the read-out", n,
+                        scoreboard.site_log[n].size(), known));
+        for (int i = 0; i < blocked_records[n] && i < scoreboard.site_log[n].size(); i++) begin
+          check(!scoreboard.site_log[n][i][29], $sformatf("site %0d record %0d, written while filling, is a loss record", n, i));
+          model[n].count_event(COUNT_RECORDS, blocked_edge[n] - 1, 1);
+        end
+        for (int i = blocked_records[n]; i < scoreboard.site_log[n].size(); i++) begin
+          bit fail_record = !scoreboard.site_log[n][i][29];
+          longint cycle = (i < known) ? status_rise2[n][i - blocked_records[n]] - 2 : reader_edge[n];
+          model[n].count_event(COUNT_RECORDS, cycle, fail_record);
+          if (i < known)
+            foreach (clear_cycles[n][j])
+              if (clear_cycles[n][j] == cycle)
+                record_hits[fail_record]++;
+        end
+      end
+
+      // word 3 as read after each clear
+      foreach (stat3_reads[i]) begin
+        stat3_read_t r = stat3_reads[i];
+        loop_state_t state;
+        state.count = (r.cycle < blocked_edge[r.site]) ? blocked_records[r.site] : 0;
+        for (int w = 0; w < r.writes; w++)
+          if (status_rise2[r.site][w] - 2 >= r.cycle && !scoreboard.site_log[r.site][blocked_records[r.site] + w][29])
+            state.count++;
+        check(r.value == state.count, $sformatf("site %0d STAT3 read %0d after its clear in cycle %0d, %0d fail records written since",
+                                                r.site, r.value, r.cycle, state.count));
+      end
+
+      // every word once traffic has stopped
+      for (int n = 0; n < 4; n++) begin
+        check(clear_placed[n], $sformatf("site %0d: the last clear could not be placed", n));
+        check_placed_stats(n, 1);
+      end
+      scoreboard.final_check(stat_lost);
+      $display("bench: %0d STAT3 reads checked, %0d clears not placed", stat3_reads.size(), unplaced);
+    endtask
+
+    // Aim of a clear batch. The freed slot's record is written a fixed time after the FM_RPTR
+    // write, give or take a synchroniser edge, and so is each clear after its MBOX write. The
+    // spacers put the first clear where the record should land.
+    function automatic int aim_spacers(int x);
+      real ratio = fab_period_ns / period_ns;
+      int spacers = 3;
+      if (write_latency >= 0 && clear_latency[x] >= 0 && spacer_offset >= 0.0)
+        spacers = int'((write_latency - clear_latency[x]) / ratio - spacer_offset + 0.5);
+      spacers += $urandom_range(2) - 1;
+      return (spacers < 0) ? 0 : (spacers > 12) ? 12 : spacers;
+    endfunction
+
+    // The aim of the next batch, from the write of the freed slot at site x, whose clear came
+    // first in the batch.
+    task automatic learn_aim(int x);
+      real ratio = fab_period_ns / period_ns;
+      longint free_end = edge_at_fab(x, batch_free_end);
+      if (status_rise2[x].size() > writes_before[x]) begin
+        write_latency = int'(status_rise2[x][writes_before[x]] - 2 - free_end);
+        if (clear_placed[x] && clear_cycles[x].size() > 0 &&
+            clear_cycles[x][clear_cycles[x].size() - 1] == status_rise2[x][writes_before[x]] - 2)
+          record_meets++;
+      end
+      spacer_offset = (batch_clears[0].written - free_end) / ratio - batch_spacers;
+    endtask
+
+    // idle cycles before site 1's aimed lost word, from the time its clear should take effect
+    function automatic int aim_kill(int spacers, int index, int pads);
+      real ratio = fab_period_ns / period_ns;
+      real written = ratio * ((push_offset >= 0.0 ? push_offset : 4.0) + spacers + index);
+      int latency = (clear_latency[1] >= 0) ? clear_latency[1] : 8;
+      int cycles = int'(written + 0.5) + latency - 3 - pads - model[1].count_delay[COUNT_LOST] + $urandom_range(2) - 1;
+      return (cycles < 0) ? 0 : cycles;
+    endfunction
+
+    // One round of the directed run. Every site first loses a word, so that status bit 3 is set,
+    // then takes a stream of one kind of counted event while one batch clears all four sites and
+    // frees a fail memory slot: site 0 takes vectors with a fail each, site 1 a lost word aimed
+    // at its clear, site 2 overrun and site 3 unframed vectors. The freed slot's record goes to
+    // the next site in turn, whose clear is aimed at it.
+    longint round_edge[4];
+
+    task automatic clear_directed_round();
+      int order[$];
+      int spacers;
+      int pads;
+      for (int n = 0; n < 4; n++)
+        round_edge[n] = site_edge[n];
+
+      // status bit 3 set everywhere
+      push_kill(0);
+      push_kill(1);
+      for (int t = 0; t < 1024; t++)
+        push_vector(2, t == 0, (t < 16) ? 16'hFFFF : 16'h0, 16'h0);
+      for (int t = 0; t < 16; t++)
+        push_vector(3, t == 0, 16'hFFFF, 16'h0);
+      site_wait_idle(3);
+      mbox_send(3, cmd_op(OP_END_OF_TEST));
+      wait_queues_empty();
+      for (int n = 0; n < 4; n++)
+        site_wait(n, 16);
+      for (int n = 0; n < 2; n++)
+        model[n].count_event(COUNT_LOST, model[n].vector_cycle, 1);
+      for (int n = 2; n < 4; n++)
+        note_opening_loss(n, round_edge[n]);
+      for (int n = 0; n < 4; n++)
+        check(fe_status[n][3], $sformatf("site %0d status bit 3 not set before its clear", n));
+
+      // the loss records leave ahead of the record of the batch's freed slot
+      for (int i = 0; i < 8; i++)
+        free_one_slot();
+
+      for (int k = 0; k < 4; k++)
+        order.push_back((last_recipient + 1 + k) % 4);
+      spacers = aim_spacers(order[0]);
+      read_oldest_slot();
+      fm_rptr = (fm_rptr + 1) % 8192;
+
+      // streams that cover every cycle in which the clears can take effect
+      for (int i = 0; i < 40; i++)
+        push_vector(0, 0, 16'h0020, 16'h0);
+      for (int i = 0; i < 60; i++)
+        push_vector(2, 0, 16'h0, 16'h0);
+      for (int i = 0; i < 60; i++)
+        push_vector(3, 0, 16'h0, 16'h0);
+      pads = (model[1].cycle + 1 < 120) ? 119 - model[1].cycle : (4 - (model[1].cycle + 1) % 4) % 4;
+      kill_push_edge = site_edge[1];
+      push_kill(1, aim_kill(spacers, (order[0] == 1) ? 0 : (1 - order[0] + 4) % 4, pads));
+      run_clear_batch(1, spacers, order);
+      wait_queues_empty();
+      wait_one_write();
+      model[1].count_event(COUNT_LOST, model[1].vector_cycle, 1);
+      place_clears();
+
+      learn_aim(order[0]);
+      foreach (batch_clears[i])
+        if (batch_clears[i].site == 1)
+          push_offset = (batch_clears[i].written - kill_push_edge) / (fab_period_ns / period_ns) - spacers - i;
+
+      fab_wait(40);
+      for (int n = 0; n < 4; n++)
+        check_placed_stats(n, 0);
+    endtask
+
+    task automatic test_clear_directed();
+      int modes[4];
+      int rounds = 0;
+      int max_rounds = 16;
+      void'($value$plusargs("clear_rounds=%d", max_rounds));
+      clear_start();
+      clear_fill();
+
+      // delays of vectors and fails in window 1, then of a lost word
+      modes = '{0, 0, 0, 0};
+      measure_delays(modes, 1);
+      set_delay(COUNT_VECTORS, "vectors");
+      set_delay(COUNT_FAILS, "fails");
+      measure_loss_delay();
+
+      // overrun at site 2, which runs past the end of window 1, and unframed at site 3
+      for (int t = model[2].cycle + 1; t < 1024; t++)
+        push_vector(2, 0, 16'h0, 16'h0);
+      site_wait_idle(3);
+      mbox_send(3, cmd_op(OP_END_OF_TEST));
+      modes = '{1, 1, 2, 3};
+      measure_delays(modes, 0);
+      set_delay(COUNT_VECTORS, "vectors");
+      set_delay(COUNT_OVERRUN, "overrun vectors");
+      set_delay(COUNT_UNFRAMED, "unframed vectors");
+
+      while (rounds < 4 || (rounds < max_rounds && (clear_hits[COUNT_LOST] < 2 || record_meets < 3))) begin
+        clear_directed_round();
+        rounds++;
+      end
+      clear_finish();
+      $display("bench: %0d rounds, clears met in their own cycle: vector %0d, fail %0d, unframed %0d, overrun %0d, lost word %0d, fail record %0d, loss record %0d",
+               rounds, clear_hits[COUNT_VECTORS], clear_hits[COUNT_FAILS], clear_hits[COUNT_UNFRAMED], clear_hits[COUNT_OVERRUN],
+               clear_hits[COUNT_LOST], record_hits[1], record_hits[0]);
+      check(clear_hits[COUNT_VECTORS] > 0, "no clear met an accepted vector in its cycle");
+      check(clear_hits[COUNT_FAILS] > 0, "no clear met a fail in its cycle");
+      check(clear_hits[COUNT_UNFRAMED] > 0, "no clear met an unframed vector in its cycle");
+      check(clear_hits[COUNT_OVERRUN] > 0, "no clear met an overrun vector in its cycle");
+      check(clear_hits[COUNT_LOST] > 0, "no clear met a lost word in its cycle");
+      check(record_hits[1] > 0, "no clear met a fail record written in its cycle");
+    endtask
+
+
+    // clear random
+
+    // Losses seen as status bit 3 rising, each logged once with an unknown size
+    longint loss_noted[4] = '{0, 0, 0, 0};
+
+    task automatic note_new_losses();
+      for (int n = 0; n < 4; n++) begin
+        note_opening_loss(n, loss_noted[n]);
+        loss_noted[n] = site_edge[n];
+      end
+    endtask
+
+    function automatic bit all_full();
+      for (int n = 0; n < 4; n++)
+        if (!fe_status[n][2])
+          return 0;
+      return 1;
+    endfunction
+
+    // Traffic on every site: two or three windows of random length and density, each opening
+    // with two dense words, which the opening after next loses while the drain waits.
+    task automatic push_random_traffic();
+      for (int n = 0; n < 4; n++)
+        for (int w = $urandom_range(3, 2); w > 0; w--) begin
+          int cycles = $urandom_range(700, 150);
+          int per_mille = $urandom_range(60, 5);
+          for (int t = 0; t < cycles; t++)
+            push_vector(n, t == 0, (t < 8) ? 16'hFFFF : random_bits(per_mille), random_bits(60));
+        end
+    endtask
+
+    // One round: clears and freed slots at random points while the traffic runs, most freed
+    // slots aimed at a clear of the site that takes them, then every word read once the traffic
+    // has stopped. Slots are freed more often than windows open, so that a fair share of the
+    // writes are fail records rather than loss records.
+    task automatic clear_random_round();
+      loop_state_t state;
+      int order[$];
+      push_random_traffic();
+      state.flag = 1;
+      while (state.flag) begin
+        int n = $urandom_range(3);
+        int x = (last_recipient + 1) % 4;
+        if ($urandom_range(9) < 3) begin
+          if (fe_status[n][3]) begin
+            order.delete();
+            order.push_back(n);
+            run_clear_batch(0, 0, order);
+            place_clears();
+          end
+        end else if (all_full()) begin
+          if (fe_status[x][3]) begin
+            order.delete();
+            order.push_back(x);
+            read_oldest_slot();
+            fm_rptr = (fm_rptr + 1) % 8192;
+            run_clear_batch(1, aim_spacers(x), order);
+            wait_one_write();
+            place_clears();
+            learn_aim(x);
+          end else begin
+            free_one_slot();
+          end
+        end
+        fab_wait($urandom_range(30, 5));
+        state.flag = 0;
+        for (int m = 0; m < 4; m++)
+          if (fe_queue[m].size() > 40)
+            state.flag = 1;
+      end
+      wait_queues_empty();
+      for (int m = 0; m < 4; m++)
+        site_wait(m, 16);
+      note_new_losses();
+      fab_wait(40);
+      for (int m = 0; m < 4; m++)
+        check_placed_stats(m, 0);
+    endtask
+
+    // a site whose last clear could not be placed loses a word and is cleared again
+    task automatic place_last_clears();
+      int order[$];
+      for (int attempt = 0; attempt < 4; attempt++)
+        for (int n = 0; n < 4; n++)
+          if (!clear_placed[n]) begin
+            if (!fe_status[n][3]) begin
+              for (int w = 0; w < 3; w++)
+                for (int t = 0; t < 12; t++)
+                  push_vector(n, t == 0, (w == 0) ? 16'hFFFF : 16'h0, 16'h0);
+              site_wait_idle(n);
+              note_new_losses();
+            end
+            order.delete();
+            order.push_back(n);
+            run_clear_batch(0, 0, order);
+            place_clears();
+            site_wait(n, 16);
+            note_new_losses();
+          end
+    endtask
+
+    task automatic test_clear_random();
+      int modes[4];
+      int rounds = 10;
+      void'($value$plusargs("clear_rounds=%d", rounds));
+      clear_start();
+      clear_fill();
+      modes = '{0, 0, 0, 0};
+      measure_delays(modes, 1);
+      set_delay(COUNT_VECTORS, "vectors");
+      set_delay(COUNT_FAILS, "fails");
+      measure_loss_delay();
+      // words lost while status bit 3 is already set go unseen, so a site's words are known
+      // again only from its first placed clear on
+      for (int n = 0; n < 4; n++) begin
+        loss_noted[n] = site_edge[n];
+        clear_placed[n] = 0;
+      end
+      for (int r = 0; r < rounds; r++)
+        clear_random_round();
+      place_last_clears();
+      clear_finish();
+      $display("bench: %0d rounds, %0d clears placed, clears met a fail record written in their own cycle %0d times, a loss record %0d times",
+               rounds, clear_cycles[0].size() + clear_cycles[1].size() + clear_cycles[2].size() + clear_cycles[3].size(),
+               record_hits[1], record_hits[0]);
+      check(record_hits[1] > 0, "no clear met a fail record written in its cycle");
+    endtask
+
     task automatic run();
       case (test_name)
         "workload": test_workload();
@@ -1647,6 +2441,8 @@
         "loss_merge": test_loss_merge();
         "overtake": test_overtake();
         "drain_skip": test_drain_skip();
+        "clear_directed": test_clear_directed();
+        "clear_random": test_clear_random();
         default: check(0, $sformatf("unknown test %s", test_name));
       endcase
     endtask

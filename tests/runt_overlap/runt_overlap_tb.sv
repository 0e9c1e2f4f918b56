// Runt overlaps of a site reset and the fabric reset while records wait in that site's record FIFO

`timescale 1ns / 1ps

module runt_overlap_tb;

`include "fal_bench.svh"

  // last rising edge of each clock at its pin
  realtime site_pin_edge[4] = '{0.0, 0.0, 0.0, 0.0};
  realtime fab_pin_edge = 0.0;

  for (genvar n = 0; n < 4; n++) begin : g_site_pin_edge
    always @(posedge site_clk[n])
      site_pin_edge[n] = $realtime;
  end

  always @(posedge fab_clk)
    fab_pin_edge = $realtime;

  // The fabric reset is released within the AHB-Lite input budget after the mean clock arrival
  // at the top's registers, which the bench's fabric edges stand for.
`ifdef BENCH_IO_TIMED
  function automatic real fab_edge_offset();
    return fab_io_ns;
  endfunction
`else
  function automatic real fab_edge_offset();
    return 0.0;
  endfunction
`endif

  localparam real RELEASE_EARLIEST_NS = 0.3;
  localparam real RELEASE_LATEST_NS = 4.7;
  localparam real SURE_OVERLAP_NS = 20.0;

  typedef struct {
    int index;
    int site;
    int control;
    bit site_first;
    real overlap_ns;
    real site_phase;
    real fab_phase;
    bit fill;
  } trial_t;

  // reset pin times of one trial
  typedef struct {
    real fab_release_early;
    real site_fall;
    real fab_fall;
    real site_rise;
    real fab_release;
  } pin_plan_t;

  class runt_overlap_test extends fal_harness;

    trial_t trials[$];
    pin_plan_t plan;
    bit [31:0] waiting[4][$];
    bit [31:0] delivered[$];
    // outcomes by reset order (site first) and overlap in units of 10 ps
    int emptied[2][int];
    int kept[2][int];
    string outcome;
    real longest_kept = -1.0;
    real shortest_emptied = -1.0;
    int trial_errors;

    // Overlaps, each at four phases of the site clock (eight over the list) and with the reset
    // order both ways, the fourth phase with a full FIFO. The phases keep clear of the clock pin's
    // own edge, where a zero-delay run would meet a race of the simulator.
    task automatic make_trials(real min_overlap_ns, int limit);
      real overlaps[12] = '{0.3, 0.6, 1.0, 1.5, 2.5, 4.0, 6.0, 8.0, 11.0, 15.0, 20.0, 25.0};
      trial_t t;
      t.index = 0;
      foreach (overlaps[i])
        for (int p = 0; p < 4; p++)
          for (int order = 0; order < 2; order++) begin
            if (overlaps[i] < min_overlap_ns || trials.size() >= limit)
              continue;
            t.site = t.index % 4;
            t.control = (t.index + 1) % 4;
            t.site_first = order;
            t.overlap_ns = overlaps[i];
            t.site_phase = (p + 0.5 * (i % 2) + 0.1) / 4.0;
            t.fab_phase = ((p + i) % 4) / 4.0;
            t.fill = (p == 3);
            trials.push_back(t);
            t.index++;
          end
    endtask

    function automatic real site_phase_of(int n, real at);
      real cycles = (at - site_pin_edge[n]) / period_ns + 1e-6;
      return cycles - $floor(cycles);
    endfunction

    task automatic wait_until(real at);
      if (at > $realtime)
        #(at - $realtime);
    endtask

    // Empty windows first, so that the pattern number of the window with fails differs from one
    // trial to the next and a stale record cannot pass for a waiting one.
    task automatic push_records(int n, int lead, bit fill);
      for (int w = 0; w < lead; w++)
        push_vector(n, 1, 16'h0, 16'h0);
      for (int t = 0; t < (fill ? 24 : 12); t++) begin
        bit [15:0] fail = 16'h0;
        if (fill && t < 20)
          fail = 16'hFFFF;
        else if (!fill && t < 8)
          fail = random_bits(190);
        push_vector(n, t == 0, fail, 16'h0);
      end
    endtask

    // records of site n expected since scoreboard entry `from`, in the order they leave the site
    task automatic collect_waiting(int n, int from);
      fail_expect_t list[$];
      for (int i = from; i < scoreboard.expected.size(); i++)
        if (scoreboard.expected[i].site == n)
          list.push_back(scoreboard.expected[i]);
      list.sort() with (item.cycle * 16 + item.channel);
      waiting[n].delete();
      foreach (list[i])
        waiting[n].push_back(list[i].record);
    endtask

    // fabric release within the input budget, with the site reset falling `overlap` before it at
    // the given phase of the site clock
    function automatic bit plan_fabric_first(trial_t t, real not_before);
      real edge_time = fab_pin_edge + fab_edge_offset();
      for (int k = 1; k < 60; k++) begin
        real fab_edge = edge_time + k * fab_period_ns;
        real site_fall = fab_edge + RELEASE_EARLIEST_NS - t.overlap_ns;
        real cycles = (site_fall - site_pin_edge[t.site]) / period_ns;
        cycles = $ceil(cycles - t.site_phase) + t.site_phase;
        site_fall = site_pin_edge[t.site] + cycles * period_ns;
        if (site_fall < not_before || site_fall + t.overlap_ns - fab_edge > RELEASE_LATEST_NS)
          continue;
        plan.site_fall = site_fall;
        plan.fab_release = site_fall + t.overlap_ns;
        return 1;
      end
      return 0;
    endfunction

    // A first fabric reset, released before the trial, holds the records. The site reset falls
    // 13 ns later, and the fabric reset falls again before the read side offers a record, at the
    // given phase of fab_clk and so that the site release `overlap` later comes at the given phase
    // of the site clock.
    function automatic bit plan_site_first(trial_t t, real not_before);
      real edge_time = fab_pin_edge + fab_edge_offset();
      for (int k = 1; k < 60; k++) begin
        real fab_edge = edge_time + k * fab_period_ns;
        real pin_edge = fab_pin_edge + k * fab_period_ns;
        real fab_fall = pin_edge + t.fab_phase * fab_period_ns;
        real site_rise;
        real cycles;
        while (fab_fall < fab_edge + 25.0)
          fab_fall += fab_period_ns;
        site_rise = fab_fall + t.overlap_ns;
        cycles = (site_rise - site_pin_edge[t.site]) / period_ns;
        cycles = $floor(cycles - t.site_phase + 0.5) + t.site_phase;
        site_rise = site_pin_edge[t.site] + cycles * period_ns;
        if (fab_edge < not_before || site_rise - t.overlap_ns - fab_fall > 0.75 || fab_fall - site_rise + t.overlap_ns > 0.75)
          continue;
        fab_fall = site_rise - t.overlap_ns;
        plan.fab_release_early = fab_edge + RELEASE_EARLIEST_NS + 0.2;
        plan.site_fall = plan.fab_release_early + 13.0;
        plan.fab_fall = fab_fall;
        plan.site_rise = site_rise;
        return 1;
      end
      return 0;
    endfunction

    // The fall is logged for the timing check judgement: flops of that site which the reset does
    // not clear can miss setup while the cleared ones change under them.
    task automatic site_reset_assert(int n);
      $display("runt: site %0d reset falls at %0d ps", n, longint'($realtime * 1000.0));
      set_site_reset(4'(1 << n), 1'b0);
      fe_queue[n].delete();
      model[n].site_reset();
    endtask

    task automatic read_fail_memory();
      bit [31:0] value;
      int count;
      int slot;
      delivered.delete();
      reg_read(ADDR_FM_WPTR, value);
      count = value[12:0];
      slot = 0;
      while (slot < count) begin
        ahb_xfer_t x[$];
        int burst = (count - slot < 256) ? count - slot : 256;
        for (int i = 0; i < burst; i++)
          x.push_back(ahb_make(0, ADDR_WINDOW + 16'(4 * (slot + i)), 0, i == 0 ? NONSEQ : SEQ));
        ahb_acquire();
        ahb_run(x);
        ahb_release();
        foreach (x[i]) begin
          check(!x[i].resp, $sformatf("fail memory read of slot %0d got ERROR", slot + i));
          delivered.push_back(x[i].rdata);
        end
        slot += burst;
      end
    endtask

    // the merge has stopped when FM_WPTR holds still over three reads, 10 fabric cycles apart
    task automatic wait_merge_quiet();
      loop_state_t state;
      state.last = -1;
      state.stable = 0;
      state.count = 0;
      while (state.stable < 3 && state.count < 200) begin
        fab_wait(10);
        reg_read(ADDR_FM_WPTR, state.value);
        if (state.value == state.last)
          state.stable++;
        else
          state.stable = 0;
        state.last = state.value;
        state.count++;
      end
      check(state.stable >= 3, "FM_WPTR never held still after the releases");
    endtask

    function automatic void trial_fail(trial_t t, string text);
      trial_errors++;
      check(0, $sformatf("trial %0d, site %0d, overlap %0.2f ns: %s", t.index, t.site, t.overlap_ns, text));
    endfunction

    // The records of one site after the releases against those that waited for it. `whole`
    // says whether every waiting record must come; with a full FIFO only the first 256 must.
    function automatic int compare_site(trial_t t, int n, bit [31:0] got[$], bit whole);
      int position[bit [31:0]];
      foreach (waiting[n][i])
        position[waiting[n][i]] = i;
      foreach (got[i]) begin
        if (!position.exists(got[i])) begin
          trial_fail(t, $sformatf("site %0d delivered %08h, which was not waiting (stale)", n, got[i]));
          return -1;
        end
        for (int j = 0; j < i; j++)
          if (got[j] == got[i]) begin
            trial_fail(t, $sformatf("site %0d delivered %08h twice", n, got[i]));
            return -1;
          end
        if (position[got[i]] != i) begin
          trial_fail(t, $sformatf("site %0d delivered waiting record %0d of %0d (%08h) as record %0d",
                                  n, position[got[i]], waiting[n].size(), got[i], i));
          return -1;
        end
      end
      if (whole && got.size() != waiting[n].size()) begin
        trial_fail(t, $sformatf("site %0d delivered %0d of %0d waiting records", n, got.size(), waiting[n].size()));
        return -1;
      end
      return got.size();
    endfunction

    task automatic judge(trial_t t);
      bit [31:0] by_site[4][$];
      int count;
      int key;
      foreach (delivered[i])
        by_site[delivered[i][31:30]].push_back(delivered[i]);
      for (int n = 0; n < 4; n++)
        if (n != t.site && n != t.control && by_site[n].size() > 0)
          trial_fail(t, $sformatf("site %0d delivered %0d records with none waiting", n, by_site[n].size()));

      // the fabric reset alone keeps every waiting record of the other site
      void'(compare_site(t, t.control, by_site[t.control], 1));

      // FIFO N emptied on both sides, or left whole on both
      count = by_site[t.site].size();
      key = $rtoi(t.overlap_ns * 100.0 + 0.5);
      if (!emptied[t.site_first].exists(key)) begin
        emptied[t.site_first][key] = 0;
        kept[t.site_first][key] = 0;
      end
      if (count > 0) begin
        if (t.fill && count < 256)
          trial_fail(t, $sformatf("only %0d records delivered from a full FIFO", count));
        void'(compare_site(t, t.site, by_site[t.site], !t.fill));
        if (t.overlap_ns >= SURE_OVERLAP_NS)
          trial_fail(t, $sformatf("FIFO left whole (%0d records delivered)", count));
        if (t.overlap_ns > longest_kept)
          longest_kept = t.overlap_ns;
        kept[t.site_first][key]++;
        outcome = "whole";
      end else begin
        if (shortest_emptied < 0.0 || t.overlap_ns < shortest_emptied)
          shortest_emptied = t.overlap_ns;
        emptied[t.site_first][key]++;
        outcome = "emptied";
      end
    endtask

    task automatic run_trial(trial_t t);
      int from = scoreboard.expected.size();
      real site_release;
      real fab_phase_ns;
      bit [31:0] value;

      // records wait behind a merge held in fabric reset
      fab_wait(1);
      set_fab_reset(1'b0);
      fm_rptr = 0;
      push_records(t.site, t.index / 4 + 1, t.fill);
      push_records(t.control, 0, 0);
      wait_queues_empty(4'(1 << t.site) | 4'(1 << t.control));
      site_wait(t.site, 60);
      for (int i = 0; i < 400 && t.fill && !fe_status[t.site][2]; i++)
        site_wait(t.site, 1);
      site_wait(t.site, t.fill ? 80 : 0);
      collect_waiting(t.site, from);
      collect_waiting(t.control, from);
      if (t.fill)
        check(fe_status[t.site][2], $sformatf("trial %0d: FIFO %0d not full before the resets", t.index, t.site));

      if (!t.site_first) begin
        check(plan_fabric_first(t, $realtime + 1.0), $sformatf("trial %0d: no fabric edge for the plan", t.index));
        wait_until(plan.site_fall);
        site_reset_assert(t.site);
        wait_until(plan.fab_release);
        set_fab_reset(1'b1);
        fab_phase_ns = plan.fab_release - fab_pin_edge;
        site_release = plan.fab_release + 20.0 + $urandom_range(4000) / 100.0;
        wait_until(site_release);
        set_site_reset(4'(1 << t.site), 1'b1);
      end else begin
        check(plan_site_first(t, $realtime + 1.0), $sformatf("trial %0d: no fabric edge for the plan", t.index));
        wait_until(plan.fab_release_early);
        set_fab_reset(1'b1);
        wait_until(plan.site_fall);
        site_reset_assert(t.site);
        wait_until(plan.fab_fall);
        set_fab_reset(1'b0);
        fab_phase_ns = plan.fab_fall - fab_pin_edge;
        wait_until(plan.site_rise);
        set_site_reset(4'(1 << t.site), 1'b1);
        site_release = plan.site_rise;
        wait_until(site_release + 60.0);
        fab_wait(1);
        set_fab_reset(1'b1);
      end

      $display("runt: trial %0d site %0d %s overlap %0.2f ns, site phase %0.3f, fab_clk pin +%0.2f ns, waiting %0d and %0d",
               t.index, t.site, t.site_first ? "site first" : "fabric first", t.overlap_ns,
               site_phase_of(t.site, t.site_first ? site_release : plan.site_fall), fab_phase_ns,
               waiting[t.site].size(), waiting[t.control].size());

      // every record after the releases, and none later
      fab_wait(20);
      wait_merge_quiet();
      read_fail_memory();
      fab_wait(40);
      reg_read(ADDR_FM_WPTR, value);
      check(value[12:0] == delivered.size(), $sformatf("trial %0d: FM_WPTR %0d, %0d records read before",
                                                       t.index, value[12:0], delivered.size()));
      judge(t);
      $display("runt: trial %0d: %0d records delivered, FIFO %0d %s", t.index, delivered.size(), t.site, outcome);

      // the status handshake still carries counts after the joint reset
      for (int i = 0; i < 3; i++)
        push_vector(t.site, i == 0, 16'h0, 16'h0);
      wait_queues_empty(4'(1 << t.site));
      site_wait(t.site, 6);
      fab_wait(40);
      stat_read(t.site, 1, value);
      check(value[15:0] == 16'(model[t.site].vectors),
            $sformatf("trial %0d: site %0d STAT1 reads %0d vectors, model %0d", t.index, t.site, value[15:0],
                      model[t.site].vectors));
    endtask

    task automatic run();
      real min_overlap_ns = 0.0;
      int limit = 1000;
      void'($value$plusargs("min_overlap_ns=%f", min_overlap_ns));
      void'($value$plusargs("trials=%d", limit));
      make_trials(min_overlap_ns, limit);
      foreach (trials[i])
        run_trial(trials[i]);

      foreach (emptied[0][key])
        $display("runt: overlap %0.2f ns, fabric first emptied %0d whole %0d, site first emptied %0d whole %0d",
                 key / 100.0, emptied[0][key], kept[0][key], emptied[1][key], kept[1][key]);
      $display("FIGURE runt_shortest_emptied_ns %0.2f", shortest_emptied);
      $display("FIGURE runt_longest_whole_ns %0.2f", longest_kept);
      $display("runt_overlap: %0d trials, %0d failures", trials.size(), trial_errors);
      $display("runt_overlap: %s", errors == 0 ? "PASS" : "FAIL");
    endtask
  endclass

  runt_overlap_test test;

  initial begin
    test_name = "runt_overlap";
    test = new();
    harness = test;
    test.bench_start();
    test.run();
    test.bench_finish();
  end

endmodule

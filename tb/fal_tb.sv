// Self-checking testbench of fal_top, one run per +test= value

`timescale 1ns / 1ps

module fal_tb;

`include "fal_bench.svh"

  int stat_lost[4] = '{-1, -1, -1, -1};

  // Clear runs. Status bit 2 rising and bit 3 falling at the pins are noted by site edge, and
  // every fabric cycle notes each site's edge count, so that bus transfers, vectors and status
  // changes are all counted in one site's edges.
  bit clear_logging = 0;
  bit [3:0] last_status[4];
  longint status_rise2[4][$];
  longint status_fall3[4][$];
  longint status_rise3[4][$];
  longint fab_log_base = -1;
  longint fab_log[4][$];

  for (genvar n = 0; n < 4; n++) begin : g_status_log
    initial begin
      last_status[n] = 4'h0;
      wait (clocks_ready);
      forever begin
        @(posedge site_root[n]);
        #(SAMPLE_NS);
        if (clear_logging) begin
          if (site_status[n][2] && !last_status[n][2])
            status_rise2[n].push_back(site_edge[n]);
          if (!site_status[n][3] && last_status[n][3])
            status_fall3[n].push_back(site_edge[n]);
          if (site_status[n][3] && !last_status[n][3])
            status_rise3[n].push_back(site_edge[n]);
        end
        last_status[n] = site_status[n];
      end
    end
  end

  initial begin
    wait (clocks_ready);
    forever begin
      @(posedge fab_root);
      #0.2;
      if (clear_logging) begin
        if (fab_log_base < 0)
          fab_log_base = fab_cycle;
        for (int n = 0; n < 4; n++)
          fab_log[n].push_back(site_edge[n]);
      end
    end
  end

  // status bits 2 and 3 at the pins while a drain case runs, counted in site edges
  bit drain_watch = 0;
  int backlog_edges[4] = '{0, 0, 0, 0};
  int loss_edges[4] = '{0, 0, 0, 0};

  for (genvar n = 0; n < 4; n++) begin : g_drain_watch
    initial begin
      wait (clocks_ready);
      forever begin
        @(posedge site_root[n]);
        #(`BENCH_SITE_SAMPLE_NS);
        if (drain_watch && site_status[n][2])
          backlog_edges[n]++;
        if (drain_watch && site_status[n][3])
          loss_edges[n]++;
      end
    end
  end

  // STAT word 3 read after a clear, checked once the records are known
  typedef struct {
    int site;
    longint cycle;
    int value;
    int writes;
  } stat3_read_t;

  // one CLEAR_COUNTERS of a batch
  typedef struct {
    int site;
    longint start;
    longint written;
    longint busy;
  } clear_write_t;

  typedef struct {
    longint first_cycle;
    longint last_cycle;
    int first_wptr;
    int last_wptr;
    int wptr;
    int count;
    int polls;
  } merge_poll_t;

  typedef struct {
    bit [31:0] stat[2][6];
    int records[2];
  } stop_snapshot_t;

  // Second of two mailbox writes. Its distance counts fabric cycles from the first cycle in which
  // the mailbox reads free to its address phase, and is -1 when it was refused.
  typedef struct {
    int distance;
    bit taken;
    int first_busy;
    int second_busy;
  } close_write_t;

  typedef struct {
    int reads;
    int expected_busy;
    bit [31:0] stream_cmd;
    bit [31:0] interleave_cmd;
  } close_trial_t;

  // times of a site reset shorter than a site period, in ns
  typedef struct {
    real fall;
    real rise;
    real first_fab;
    real clear_fab;
    int reads;
  } short_reset_t;

  // aim of END_OF_TEST at one vector, corrected after each try
  typedef struct {
    int tries;
    int lead;
    int hits;
    int closing;
  } close_aim_t;

  class fal_tests extends fal_harness;

    task automatic read_lost_words();
      bit [31:0] value;
      for (int n = 0; n < 4; n++) begin
        stat_read(n, 4, value);
        stat_lost[n] = value[15:0];
      end
    endtask

    task automatic finish_exact();
      end_of_test_all();
      fm_reader_stop();
      fm_read_until_quiet();
      for (int n = 0; n < 4; n++)
        check_stats(n, 1);
      fm_read_until_quiet(100);
      scoreboard.final_check(stat_lost);
    endtask

    // a window with exactly one fail on each of its first `fails` cycles, channels from a set
    task automatic push_counted_window(int n, int cycles, int fails, bit [15:0] channels);
      for (int t = 0; t < cycles; t++) begin
        bit [15:0] bits = 0;
        if (t < fails) begin
          int c;
          do
            c = $urandom_range(15);
          while (!channels[c]);
          bits[c] = 1;
        end
        push_vector(n, t == 0, bits, 16'h0);
      end
    endtask

    // two fails on each of the first `pairs` cycles, on channels c and c + 8
    task automatic push_paired_window(int n, int cycles, int pairs);
      for (int t = 0; t < cycles; t++) begin
        bit [15:0] bits = 0;
        if (t < pairs) begin
          int c = $urandom_range(7);
          bits[c] = 1;
          bits[c + 8] = 1;
        end
        push_vector(n, t == 0, bits, 16'h0);
      end
    endtask

    task automatic wait_fm_count(int target, int limit = 2000);
      loop_state_t state;
      state.count = 0;
      state.value = 0;
      while (state.count < limit) begin
        reg_read(ADDR_FM_COUNT, state.value);
        if (state.value == target)
          break;
        fab_wait(20);
        state.count++;
      end
      check(state.value == target, $sformatf("FM_COUNT %0d, waited for %0d", state.value, target));
    endtask

    // workload: all sites at one vector per cycle until the fail memory fills without read-out

    task automatic test_workload();
      int windows = 6;
      int merge_pct;
      int vector_pct;
      merge_poll_t poll;
      int accepted_at_start[4];
      int accepted[4];
      int driven_at_start[4];
      void'($value$plusargs("windows=%d", windows));
      configure_all(4, 200, 300);
      scoreboard.loss_allowed = 1;
      for (int n = 0; n < 4; n++) begin
        bit [31:0] value;
        stat_read(n, 1, value);
        accepted_at_start[n] = value[15:0];
      end
      for (int n = 0; n < 4; n++) begin
        for (int w = 0; w < windows; w++)
          push_window(n, 1024, 32);
        fe_watch_accept[n] = 1;
        driven_at_start[n] = fe_driven[n];
      end

      // merge rate from FM_WPTR while records wait and the memory is not full
      poll.first_cycle = -1;
      poll.last_cycle = -1;
      poll.polls = 0;
      forever begin
        ahb_xfer_t x[$];
        x.push_back(ahb_make(0, ADDR_FM_WPTR));
        x.push_back(ahb_make(0, ADDR_FM_COUNT));
        ahb_acquire();
        ahb_run(x);
        ahb_release();
        poll.wptr = x[0].rdata[12:0];
        poll.count = x[1].rdata[12:0];
        check(poll.count <= 4096, $sformatf("FM_COUNT %0d", poll.count));
        if (poll.wptr >= 512 && poll.first_cycle < 0) begin
          poll.first_cycle = x[0].done_cycle;
          poll.first_wptr = poll.wptr;
        end
        if (poll.first_cycle >= 0 && poll.count <= 4000) begin
          poll.last_cycle = x[0].done_cycle;
          poll.last_wptr = poll.wptr;
        end
        if (poll.count == 4096 || poll.polls > 2000)
          break;
        poll.polls++;
        fab_wait(40);
      end
      begin
        longint cycles = poll.last_cycle - poll.first_cycle;
        int records = poll.last_wptr - poll.first_wptr;
        check(cycles > 1000, "fail memory filled too early to measure the merge rate");
        if (cycles < 1)
          cycles = 1;
        merge_pct = int'((100 * records + cycles / 2) / cycles);
        $display("bench: merge %0d records in %0d fabric cycles", records, cycles);
        $display("FIGURE merge_rate_pct %0d", merge_pct);
        check(merge_pct >= 100, $sformatf("merge rate %0d%%", merge_pct));
      end

      // the memory stays full for a while so the record FIFOs back up, then a burst read
      fab_wait(1500);
      fm_read_out(256);
      $display("FIGURE burst_read_rate_pct %0d", burst_rate_pct);
      check(burst_rate_pct >= 100, $sformatf("burst read rate %0d%%", burst_rate_pct));
      fm_reader_on = 1;
      wait_queues_empty();

      for (int n = 0; n < 4; n++) begin
        bit [31:0] value;
        stat_read(n, 1, value);
        accepted[n] = (value[15:0] - accepted_at_start[n]) & 16'hFFFF;
      end
      vector_pct = 1000;
      for (int n = 0; n < 4; n++) begin
        int driven = fe_driven[n] - driven_at_start[n];
        check(accepted[n] == (driven & 16'hFFFF), $sformatf("site %0d accepted %0d of %0d vectors", n, accepted[n], driven));
        check(fe_accept_lost[n] == 0, $sformatf("site %0d dropped accept for %0d cycles", n, fe_accept_lost[n]));
        $display("bench: site %0d drove %0d vectors, accepted %0d", n, driven, accepted[n]);
        if (driven > 0 && 100 * accepted[n] / driven < vector_pct)
          vector_pct = 100 * accepted[n] / driven;
        fe_watch_accept[n] = 0;
      end
      $display("FIGURE site_vector_rate_pct %0d", vector_pct);
      check(vector_pct >= 100, $sformatf("site vector rate %0d%%", vector_pct));

      end_of_test_all();
      fm_reader_stop();
      fm_read_until_quiet();
      for (int n = 0; n < 4; n++)
        check_stats(n, 0);
      read_lost_words();
      scoreboard.final_check(stat_lost);
    endtask

    // Interleave: every site at one interleave, then a change of interleave between windows.
    // +interleave=all runs 2, 4 and max in turn. Each pass ends drained and read out after
    // END_OF_TEST, which is when the interface lets the interleave and the chain map change.
    task automatic test_interleave();
      string choice = "4";
      void'($value$plusargs("interleave=%s", choice));
      if (choice == "all") begin
        interleave_pass(2);
        interleave_pass(4);
        interleave_pass(streams / 16);
      end else begin
        interleave_pass((choice == "max") ? streams / 16 : choice.atoi());
      end
    endtask

    task automatic interleave_pass(int interleave);
      int second = (interleave == 2) ? streams / 16 : 2;
      $display("bench: interleave %0d, then %0d", interleave, second);

      configure_all(interleave, 1024 / interleave / 2, 1024 / interleave + 8);
      // a few streams entirely in the next pattern
      mbox_send(0, cmd_set_stream(1, 2, 0));
      mbox_send(1, cmd_set_stream(16 * interleave - 1, 1, 1));
      fm_reader_on = 1;

      for (int n = 0; n < 4; n++) begin
        push_window(n, 1024, 8);
        push_window(n, 300, 8);
        push_window(n, 700, 8);
        push_window(n, 64, 40);
        push_window(n, 1024, 8);
      end
      end_of_test_all();
      for (int n = 0; n < 4; n++)
        wait_drained(n);

      configure_all(second, 1024 / second / 2, 1024 / second + 8);
      for (int n = 0; n < 4; n++) begin
        push_window(n, 1024, 8);
        push_window(n, 512, 8);
        push_window(n, 1024, 8);
      end
      finish_exact();
    endtask

    // STAT word 0 in the middle of a pattern
    task automatic check_open_window(int n);
      bit [31:0] value;
      site_wait_idle(n);
      fab_wait(30);
      stat_read(n, 0, value);
      check(model[n].window_open, $sformatf("site %0d has no window open to check", n));
      check(value[3] == model[n].window_open, $sformatf("site %0d STAT0 %08h: window open should be %0d", n, value, model[n].window_open));
      check(value[31:16] == 16'(model[n].stat_pattern()),
            $sformatf("site %0d STAT0 pattern %0d in an open window, model %0d", n, value[31:16], model[n].stat_pattern()));
    endtask

    // directed: bitmap word reuse, lane 3, next-pattern bits, END_OF_TEST, unframed, overrun

    task automatic test_directed();
      bit [31:0] value;
      bit resp;
      int interleave[4] = '{4, 4, 2, 2};
      fm_reader_on = 1;

      for (int n = 0; n < 3; n++) begin
        configure_site(n, interleave[n], 1023, 1023, 0);
        mbox_send(n, cmd_set_stream(5, 1, 3));
        mbox_send(n, cmd_set_stream(16 + 5, 2, 3));
        mbox_send(n, cmd_set_stream(16 + 6, 3, 50));
      end

      for (int n = 0; n < 3; n++) begin
        // unframed vectors after reset
        for (int i = 0; i < 5; i++)
          push_vector(n, 0, 16'hFFFF, 16'h0);

        // pattern 0: lane 3 fails followed by no fail for the rest of the window
        for (int t = 0; t < 200; t++)
          push_vector(n, t == 0, (t == 3) ? 16'h0004 : (t == 7) ? 16'h0200 : 16'h0, 16'h0);

        // pattern 1: words 10 and 11 fail
        for (int t = 0; t < 100; t++)
          push_vector(n, t == 0, (t == 40) ? 16'h0010 : (t == 41) ? 16'h0080 : (t >= 44 && t < 48) ? 16'h8001 : 16'h0,
                      16'h0);
        // pattern 2: nothing in words 10 and 11
        for (int t = 0; t < 100; t++)
          push_vector(n, t == 0, (t == 80) ? 16'h0100 : 16'h0, 16'h0);
        // pattern 3: same position as pattern 1 on another channel, and a new lane of word 10
        for (int t = 0; t < 100; t++)
          push_vector(n, t == 0, (t == 40) ? 16'h0040 : (t == 42) ? 16'h0002 : 16'h0, 16'h0);

        // Pattern 4: next-pattern bits (streams 5 and 21 are 3 long), some masked. At interleave 4,
        // t = 8 is stream 5 position 2 of pattern 4 and t = 12 is position 3 of pattern 5.
        for (int t = 0; t < 600; t++)
          push_vector(n, t == 0,
                      (t == 8 || t == 9 || t == 12 || t == 13 || t == 401 || t == 402) ? 16'h0020 :
                      (t == 403) ? 16'h0060 : (t == 500) ? 16'hFFFF : 16'h0,
                      (t == 500) ? 16'h00F0 : 16'h0);
        // pattern 5: current bits in the words that hold pattern 5 next-pattern bits
        for (int t = 0; t < 600; t++)
          push_vector(n, t == 0, (t == 400) ? 16'h0008 : (t == 13) ? 16'h0001 : (t == 16 || t == 599) ? 16'h0020 : 16'h0,
                      16'h0);
      end

      for (int n = 0; n < 3; n++)
        check_open_window(n);
      for (int n = 0; n < 3; n++)
        end_of_test(n);

      // after END_OF_TEST: unframed, then a window that overruns
      for (int n = 0; n < 3; n++) begin
        for (int i = 0; i < 3; i++)
          push_vector(n, 0, 16'h0101, 16'h0);
        // site 2 runs 8,200 cycles past the window, so its overrun count passes 8,192
        for (int t = 0; t < ((n == 2) ? 1024 + 8200 : 1030); t++)
          push_vector(n, t == 0, (t == 1020 || t == 1027) ? 16'h0300 : (t % 97 == 5) ? 16'h1000 : 16'h0, 16'h0);
        push_vector(n, 1, 16'h0, 16'h0);
        push_vector(n, 0, 16'h8000, 16'h0);
      end

      // site 3: pattern numbers past 511
      configure_site(3, 4, 1023, 1023, 0);
      for (int w = 0; w < 530; w++) begin
        push_vector(3, 1, (w >= 500) ? 16'(1 << (w % 16)) : 16'h0, 16'h0);
        push_vector(3, 0, (w >= 500 && w % 3 == 0) ? 16'h0001 : 16'h0, 16'h0);
        for (int t = 2; t < 8; t++)
          push_vector(3, 0, 16'h0, 16'h0);
      end

      // Sites 0 and 3: streams 0 and 16 wholly in the next pattern. Pattern a leaves next-pattern
      // bits in word 0, and the vector after the next opening writes pattern a + 2 bits into word 0
      // of the bank that still holds pattern a's drained bits, which must not come back.
      for (int n = 0; n < 4; n += 3) begin
        end_of_test(n);
        mbox_send(n, cmd_set_stream(0, 1, 0));
        mbox_send(n, cmd_set_stream(16, 2, 0));
        for (int t = 0; t < 200; t++)
          push_vector(n, t == 0, (t == 0) ? 16'h0009 : (t == 2) ? 16'h0004 : (t == 3) ? 16'h0020 : 16'h0, 16'h0);
        for (int t = 0; t < 100; t++)
          push_vector(n, t == 0, (t == 1) ? 16'h0001 : 16'h0, 16'h0);
      end

      // invalid commands change nothing
      site_wait_idle(2);
      ahb_write(addr_mbox(2), 32'h7000_0000, resp);
      check(!resp, "MBOX write of an unknown operation got ERROR");
      fab_wait(30);
      model[2].command(32'h7000_0000);
      mbox_send(2, cmd_set_stream(streams, 1, 5));
      mbox_send(2, cmd_set_interleave(1));
      mbox_send(2, cmd_set_interleave(7));
      mbox_send(2, cmd_set_interleave(0));

      // Every word of a bank waiting when a window opens. Stream 0 lies wholly in the next pattern
      // and fails in lane 0 of all 256 words, in an odd and then an even pattern, so each bank in
      // turn holds 256 words of the next pattern when the following window opens.
      for (int n = 0; n < 4; n++) begin
        end_of_test(n);
        wait_drained(n);
        mbox_send(n, cmd_set_stream(0, 2, 0));
        if (model[n].next_pattern % 2 == 0)
          push_vector(n, 1, 16'h0, 16'h0);
        for (int w = 0; w < 2; w++)
          for (int t = 0; t < 1024; t++)
            push_vector(n, t == 0, (t % 4 == 0) ? 16'h0001 : 16'h0, 16'h0);
        for (int t = 0; t < 8; t++)
          push_vector(n, t == 0, 16'h0, 16'h0);
      end

      end_of_test_all();
      fm_reader_stop();
      fm_read_until_quiet();
      for (int n = 0; n < 4; n++)
        check_stats(n, 1);

      // CLEAR_COUNTERS empties STAT words 1 to 5
      for (int n = 0; n < 4; n++)
        mbox_send(n, cmd_op(OP_CLEAR_COUNTERS));
      fab_wait(40);
      for (int n = 0; n < 4; n++) begin
        for (int k = 1; k <= 5; k++) begin
          stat_read(n, k, value);
          check(value == 0, $sformatf("site %0d STAT%0d reads %08h after CLEAR_COUNTERS", n, k, value));
        end
        stat_read(n, 0, value);
        check(value[5] == model[n].command_error, $sformatf("site %0d command error %0d after CLEAR_COUNTERS", n, value[5]));
      end
      scoreboard.final_check(stat_lost);
    endtask

    // mailbox and bus errors

    task automatic expect_error(bit [15:0] addr, bit write, bit [2:0] size, string what);
      ahb_xfer_t x[$];
      x.push_back(ahb_make(write, addr, 32'hFFFF_FFFF, NONSEQ, size));
      ahb_acquire();
      ahb_run(x);
      ahb_release();
      check(x[0].resp == 1, $sformatf("%s at %04h: no ERROR", what, addr));
      check(x[0].waits == (write && addr == ADDR_FM_RPTR && size == 3'd2 ? 3 : 1),
            $sformatf("%s at %04h: ERROR took %0d wait cycles", what, addr, x[0].waits));
    endtask

    // busy time of one command, from the end of the write's data phase
    task automatic mbox_busy_fall(int n, bit [31:0] cmd);
      ahb_xfer_t x[$];
      real limit_ns = 4 * fab_period_ns + 4 * period_ns;
      loop_state_t state;
      x.push_back(ahb_make(1, addr_mbox(n), cmd));
      for (int i = 0; i < 12; i++)
        x.push_back(ahb_make(0, addr_mbox(n)));
      ahb_acquire();
      ahb_run(x);
      ahb_release();
      check(!x[0].resp, $sformatf("MBOX %0d write %08h got ERROR", n, cmd));
      state.count = -1;
      for (int i = 1; i < x.size(); i++)
        if (!x[i].rdata[0]) begin
          state.count = int'(x[i].address_cycle - x[0].address_cycle) - 2;
          break;
        end
      check(state.count >= 0 && state.count * fab_period_ns <= limit_ns,
            $sformatf("MBOX %0d busy for %0d fabric cycles after a write, limit %0.2f ns", n, state.count, limit_ns));
      model[n].command(cmd);
    endtask

    // Last cycle that x[k]'s mailbox reads busy and first that it reads free, from the reads after
    // the accepted write x[k]. A later write to that mailbox reads busy when refused and free when
    // accepted. The busy bit falls at the end of one of the cycles from last_busy to first_free - 1.
    function automatic void find_busy_fall(ahb_xfer_t x[$], int k, output longint last_busy,
                                           output longint first_free, output int free_index);
      last_busy = x[k].address_cycle;
      first_free = -1;
      free_index = -1;
      for (int i = k + 1; i < x.size(); i++) begin
        bit busy = x[i].write ? x[i].resp : x[i].rdata[0];
        if (!busy) begin
          first_free = x[i].address_cycle;
          free_index = i;
          return;
        end
        last_busy = x[i].address_cycle;
      end
    endfunction

    // Two commands to MBOX n with `reads` reads between them, so that the second write comes
    // shortly before or after the first's busy fall, and 16 reads after it. +close_bound=first
    // holds every second write to the shorter bound, the bad case that must fail.
    bit close_first_bound = 0;

    task automatic mbox_close_pair(int n, int reads, bit [31:0] first_cmd, bit [31:0] second_cmd,
                                   output close_write_t result);
      ahb_xfer_t x[$];
      int second = reads + 1;
      real first_limit_ns = 4 * fab_period_ns + 4 * period_ns;
      real limit_ns;
      longint last_busy;
      longint first_free;
      int free_index;
      x.push_back(ahb_make(1, addr_mbox(n), first_cmd));
      for (int i = 0; i < reads; i++)
        x.push_back(ahb_make(0, addr_mbox(n)));
      x.push_back(ahb_make(1, addr_mbox(n), second_cmd));
      for (int i = 0; i < 16; i++)
        x.push_back(ahb_make(0, addr_mbox(n)));
      ahb_acquire();
      ahb_run(x);
      ahb_release();

      result.distance = -1;
      result.taken = 0;
      result.first_busy = -1;
      result.second_busy = -1;
      check(!x[0].resp, $sformatf("MBOX %0d write %08h got ERROR", n, first_cmd));
      find_busy_fall(x, 0, last_busy, first_free, free_index);
      if (first_free < 0) begin
        check(0, $sformatf("MBOX %0d busy for all %0d reads after a write", n, x.size() - 2));
        return;
      end
      check(free_index > 1, $sformatf("MBOX %0d free in the transfer after an accepted write", n));
      result.first_busy = int'(last_busy - x[0].address_cycle) - 1;
      check(result.first_busy * fab_period_ns <= first_limit_ns,
            $sformatf("MBOX %0d busy for %0d fabric cycles after a write, limit %0.2f ns", n, result.first_busy,
                      first_limit_ns));
      for (int i = free_index + 1; i < (x[second].resp ? x.size() : second); i++)
        check(x[i].write || !x[i].rdata[0], $sformatf("MBOX %0d busy again after its busy bit fell", n));

      if (x[second].resp) begin
        check(free_index > second, $sformatf("MBOX %0d refused a write after its busy bit fell", n));
        return;
      end
      result.distance = int'(x[second].address_cycle - first_free);
      result.taken = 1;

      // its data phase ends distance + 2 cycles after the busy bit fell
      limit_ns = 4 * fab_period_ns + ((result.distance + 2 >= 4 || close_first_bound) ? 4 : 6) * period_ns;
      find_busy_fall(x, second, last_busy, first_free, free_index);
      if (first_free < 0) begin
        check(0, $sformatf("MBOX %0d busy for all 16 reads after a write at distance %0d from the busy fall",
                           n, result.distance));
        return;
      end
      result.second_busy = int'(last_busy - x[second].address_cycle) - 1;
      check(result.second_busy * fab_period_ns <= limit_ns,
            $sformatf("MBOX %0d busy for %0d fabric cycles after a write at distance %0d from the busy fall, limit %0.2f ns",
                      n, result.second_busy, result.distance, limit_ns));
      for (int i = free_index + 1; i < x.size(); i++)
        check(!x[i].rdata[0], $sformatf("MBOX %0d busy again after its busy bit fell", n));
    endtask

    // The first command of a pair writes a stream of its own, seen later in the records, and the
    // second changes the interleave, seen in STAT word 6. Hits are counted by distance, with
    // refused writes first and 6 or more last.
    int close_hits[4][8];
    int close_busy_min[8];
    int close_busy_max[8];
    int close_first_min = 1000;
    int close_first_max = -1;

    task automatic mbox_close_writes(int n);
      close_write_t result;
      close_trial_t trial;
      loop_state_t state;
      bit [31:0] value;
      trial.expected_busy = 6;
      state.count = 0;
      state.flag = 0;
      while (state.count < 48 && !state.flag) begin
        // aim at distances -1 to 5 in turn from the last busy time seen
        trial.reads = state.count % 7 + trial.expected_busy;
        if (trial.reads < 1)
          trial.reads = 1;
        trial.stream_cmd = cmd_set_stream(state.count, $urandom_range(3, 1), $urandom_range(40, 1));
        trial.interleave_cmd = cmd_set_interleave(model[n].interleave == 2 ? streams / 16 : 2);
        site_wait(n, $urandom_range(5, 1));
        fab_wait($urandom_range(3));
        mbox_close_pair(n, trial.reads, trial.stream_cmd, trial.interleave_cmd, result);
        model[n].command(trial.stream_cmd);
        if (result.taken)
          model[n].command(trial.interleave_cmd);
        fab_wait(30);
        stat_read(n, 6, value);
        check(value[2:0] == model[n].interleave,
              $sformatf("site %0d interleave %0d after a write at distance %0d (%0s), model %0d", n, value[2:0],
                        result.distance, result.taken ? "taken" : "refused", model[n].interleave));
        if (result.first_busy >= 0) begin
          trial.expected_busy = result.first_busy;
          close_first_min = result.first_busy < close_first_min ? result.first_busy : close_first_min;
          close_first_max = result.first_busy > close_first_max ? result.first_busy : close_first_max;
        end
        if (result.distance >= -1) begin
          int bucket = (result.distance > 6 ? 6 : result.distance) + 1;
          close_hits[n][bucket]++;
          if (result.taken) begin
            if (close_busy_min[bucket] < 0 || result.second_busy < close_busy_min[bucket])
              close_busy_min[bucket] = result.second_busy;
            if (result.second_busy > close_busy_max[bucket])
              close_busy_max[bucket] = result.second_busy;
          end
        end
        state.count++;
        state.flag = state.count >= 14;
        for (int d = 0; d < 6; d++)
          if (close_hits[n][d + 1] < 2)
            state.flag = 0;
      end
      for (int d = 0; d < 6; d++)
        check(close_hits[n][d + 1] > 0, $sformatf("MBOX %0d: no write at distance %0d from the busy fall", n, d));
      $display("bench: MBOX %0d, %0d pairs, refused %0d, distances 0 to 5: %0d %0d %0d %0d %0d %0d, more %0d", n,
               state.count, close_hits[n][0], close_hits[n][1], close_hits[n][2], close_hits[n][3], close_hits[n][4],
               close_hits[n][5], close_hits[n][6], close_hits[n][7]);
    endtask

    task automatic test_mailbox();
      bit [31:0] value;
      bit [31:0] first_value;
      bit resp;
      int waits;
      ahb_xfer_t x[$];

      // registers and their reset values
      reg_read(ADDR_CTRL, value);
      check(value == 0, $sformatf("CTRL reads %08h after reset", value));
      for (int n = 0; n < 4; n++) begin
        reg_read(addr_mbox(n), value);
        check(value == 0, $sformatf("MBOX %0d reads %08h after reset", n, value));
        stat_read(n, 7, value);
        check(value == 0, $sformatf("STAT %0d 7 reads %08h", n, value));
      end
      reg_read(ADDR_FM_COUNT, value);
      check(value == 0, $sformatf("FM_COUNT reads %08h after reset", value));
      reg_write(ADDR_CTRL, 32'hFFFF_FFF5);
      reg_read(ADDR_CTRL, value);
      check(value == 32'h5, $sformatf("CTRL reads %08h after writing FFFFFFF5", value));
      reg_write(ADDR_CTRL, 0);
      reg_read(ADDR_CTRL, value);
      check(value == 0, $sformatf("CTRL reads %08h after writing 0", value));

      // read-only registers ignore writes
      reg_write(ADDR_ID, 32'h1234_5678);
      reg_write(ADDR_FM_WPTR, 32'h0000_0123);
      reg_write(ADDR_FM_COUNT, 32'h0000_0321);
      reg_read(ADDR_ID, value);
      check(value == ID_VALUE, $sformatf("ID reads %08h after a write", value));
      reg_read(ADDR_FM_WPTR, value);
      check(value == 0, $sformatf("FM_WPTR reads %08h after a write", value));
      reg_read(ADDR_FM_COUNT, value);
      check(value == 0, $sformatf("FM_COUNT reads %08h after a write", value));

      // unmapped addresses, sizes other than 32 bits
      begin
        bit [15:0] unmapped[11] = '{16'h0008, 16'h000C, 16'h001C, 16'h0020, 16'h00FC, 16'h0104, 16'h011C, 16'h0200,
                                    16'h3FFC, 16'h8000, 16'hFFFC};
        foreach (unmapped[i]) begin
          expect_error(unmapped[i], 0, 3'd2, "read of an unmapped address");
          expect_error(unmapped[i], 1, 3'd2, "write to an unmapped address");
        end
      end
      expect_error(ADDR_CTRL, 1, 3'd0, "byte write");
      expect_error(ADDR_CTRL, 1, 3'd1, "halfword write");
      expect_error(ADDR_CTRL, 1, 3'd3, "doubleword write");
      expect_error(ADDR_ID, 0, 3'd0, "byte read");
      expect_error(addr_mbox(1), 1, 3'd1, "halfword mailbox write");
      reg_read(ADDR_CTRL, value);
      check(value == 0, $sformatf("CTRL reads %08h after refused writes", value));

      // HSEL low: the transfer belongs to another slave
      x.delete();
      x.push_back(ahb_make(1, ADDR_CTRL, 32'h0000_000F, NONSEQ, 3'd2, 0));
      x.push_back(ahb_make(1, addr_mbox(0), 32'h7000_0000, NONSEQ, 3'd2, 0));
      x.push_back(ahb_make(0, ADDR_CTRL));
      ahb_acquire();
      ahb_run(x);
      ahb_release();
      check(x[2].rdata == 0 && !x[2].resp, $sformatf("CTRL reads %08h after writes with HSEL low", x[2].rdata));

      // DR-03: two writes to one mailbox in consecutive transfers
      x.delete();
      x.push_back(ahb_make(1, addr_mbox(1), cmd_set_interleave(2)));
      x.push_back(ahb_make(1, addr_mbox(1), cmd_set_interleave(3)));
      x.push_back(ahb_make(0, addr_mbox(1)));
      ahb_acquire();
      ahb_run(x);
      ahb_release();
      check(!x[0].resp, "first of two mailbox writes got ERROR");
      check(x[1].resp, "second of two back-to-back mailbox writes got OKAY");
      model[1].command(cmd_set_interleave(2));

      // the site takes the command within 4 fabric cycles plus 4 site cycles
      x.delete();
      x.push_back(ahb_make(1, addr_mbox(0), cmd_set_capture(2, 1)));
      for (int i = 0; i < 14; i++)
        x.push_back(ahb_make(0, addr_mbox(0)));
      ahb_acquire();
      ahb_run(x);
      ahb_release();
      check(!x[0].resp, "mailbox write got ERROR");
      begin
        int busy_reads = 0;
        for (int i = 1; i < x.size(); i++)
          busy_reads += x[i].rdata[0];
        // 4 x 10 ns + 4 x 7.142 ns after the write's data phase, with a few cycles for the busy flag
        check(busy_reads <= 10, $sformatf("mailbox busy for %0d reads after a write", busy_reads));
        check(!x[x.size() - 1].rdata[0], "mailbox command never taken");
      end
      model[0].command(cmd_set_capture(2, 1));

      // the busy bit falls in time at any phase between the clocks
      for (int n = 0; n < 4; n++)
        for (int i = 0; i < 16; i++) begin
          site_wait(n, $urandom_range(5, 1));
          mbox_busy_fall(n, cmd_set_capture(i % 4, $urandom_range(3)));
        end
      fab_wait(40);
      stat_read(1, 6, value);
      check(value[2:0] == 2, $sformatf("site 1 interleave %0d, the first of two writes sets 2", value[2:0]));

      // a busy mailbox of a stopped site refuses writes, and the command waits for the restart
      reg_write(ADDR_CTRL, 32'h2);
      fab_wait(20);
      check(fe_status[1][1] && !fe_status[1][0], $sformatf("site 1 status %b while stopped", fe_status[1]));
      ahb_write(addr_mbox(1), cmd_set_interleave(streams / 16), resp);
      check(!resp, "mailbox write to a stopped site got ERROR");
      fab_wait(30);
      reg_read(addr_mbox(1), value);
      check(value[0], "mailbox of a stopped site not busy with a command");
      ahb_write(addr_mbox(1), cmd_set_interleave(2), resp);
      check(resp, "write to a busy mailbox got OKAY");
      stat_read(1, 6, value);
      check(value[2:0] == 2, $sformatf("site 1 took a command while stopped (interleave %0d)", value[2:0]));
      reg_write(ADDR_CTRL, 32'h0);
      begin
        bit ok;
        mbox_wait_free(1, 20, ok);
        check(ok, "mailbox command not taken after the restart");
      end
      model[1].command(cmd_set_interleave(streams / 16));
      fab_wait(40);
      stat_read(1, 6, value);
      check(value[2:0] == streams / 16, $sformatf("site 1 interleave %0d after the restart", value[2:0]));

      // a site in reset: busy and in reset, writes refused
      set_site_reset(4'(1 << 2), 1'b0);
      model[2].site_reset();
      fab_wait(8);
      reg_read(addr_mbox(2), value);
      check(value[1:0] == 2'b11, $sformatf("MBOX 2 reads %08h with site 2 in reset", value));
      ahb_write(addr_mbox(2), cmd_set_interleave(2), resp);
      check(resp, "mailbox write to a site in reset got OKAY");
      set_site_reset(4'(1 << 2), 1'b1);
      site_wait(2, 10);
      fab_wait(40);
      reg_read(addr_mbox(2), value);
      check(value[1:0] == 2'b00, $sformatf("MBOX 2 reads %08h after the reset", value));
      stat_read(2, 6, value);
      check(value[2:0] == 4, $sformatf("site 2 interleave %0d after a refused write", value[2:0]));

      // a command waiting in a stopped site's mailbox is discarded by a reset of that site
      reg_write(ADDR_CTRL, 32'h8);
      fab_wait(20);
      ahb_write(addr_mbox(3), cmd_set_interleave(2), resp);
      check(!resp, "mailbox write to stopped site 3 got ERROR");
      set_site_reset(4'(1 << 3), 1'b0);
      model[3].site_reset();
      site_wait(3, 6);
      set_site_reset(4'(1 << 3), 1'b1);
      site_wait(3, 10);
      check(fe_status[3] == 0, $sformatf("site 3 status %b released while stopped", fe_status[3]));
      fab_wait(30);
      reg_read(addr_mbox(3), value);
      check(value[1:0] == 2'b11, $sformatf("MBOX 3 reads %08h after a release while stopped", value));
      ahb_write(addr_mbox(3), cmd_set_interleave(2), resp);
      check(resp, "MBOX 3 write after a release while stopped got OKAY");
      stat_read(3, 0, value);
      check(value[2] && !value[0], $sformatf("site 3 STAT0 %08h after a release while stopped", value));
      reg_write(ADDR_CTRL, 32'h0);
      site_wait(3, 20);
      check(fe_status[3][0], "site 3 does not accept after the restart");
      fab_wait(40);
      reg_read(addr_mbox(3), value);
      check(value[1:0] == 0, $sformatf("MBOX 3 reads %08h after the restart", value));
      stat_read(3, 6, value);
      check(value[2:0] == 4, $sformatf("site 3 interleave %0d, the discarded command took effect", value[2:0]));

      // writes right behind the previous busy fall
      begin
        string bound = "interface";
        void'($value$plusargs("close_bound=%s", bound));
        close_first_bound = (bound == "first");
        if (close_first_bound)
          $display("bench: every close write held to 4 fabric plus 4 site cycles");
      end
      for (int b = 0; b < 8; b++) begin
        close_busy_min[b] = -1;
        close_busy_max[b] = -1;
      end
      for (int n = 0; n < 4; n++)
        mbox_close_writes(n);
      $display("bench: first writes busy %0d to %0d fabric cycles", close_first_min, close_first_max);
      for (int b = 1; b < 8; b++)
        $display("bench: close writes at distance %0d%0s, busy %0d to %0d fabric cycles", b - 1, b == 7 ? " or more" : "",
                 close_busy_min[b], close_busy_max[b]);
      // every stream fails at position 0 and at 45, past each length set above
      for (int n = 0; n < 4; n++) begin
        if (model[n].interleave != streams / 16)
          mbox_send(n, cmd_set_interleave(streams / 16));
        for (int t = 0; t < 400; t++)
          push_vector(n, t == 0, (t < streams / 16 || (t >= 45 * streams / 16 && t < 46 * streams / 16)) ? 16'hFFFF : 16'h0,
                      16'h0);
      end

      // some records to read, write-protect and free
      for (int n = 0; n < 4; n++)
        push_window(n, 200, 30);
      end_of_test_all();
      for (int n = 0; n < 4; n++)
        wait_drained(n);
      fab_wait(300);
      begin
        bit [31:0] count;
        bit [31:0] slot0;
        reg_read(ADDR_FM_COUNT, count);
        check(count > 2, $sformatf("FM_COUNT %0d after traffic", count));
        ahb_read(ADDR_WINDOW, slot0, resp, waits);
        check(!resp && waits == 2, $sformatf("window read: resp %0d, %0d wait states", resp, waits));
        expect_error(ADDR_WINDOW, 1, 3'd2, "write to the fail memory window");
        expect_error(ADDR_WINDOW + 16'h3FFC, 1, 3'd2, "write to the fail memory window");
        ahb_read(ADDR_WINDOW, value, resp, waits);
        check(value == slot0, $sformatf("slot 0 reads %08h after a refused write, was %08h", value, slot0));

        // IDLE and BUSY inside a burst get zero-wait OKAY
        x.delete();
        x.push_back(ahb_make(0, ADDR_WINDOW, 0, NONSEQ));
        x.push_back(ahb_make(0, ADDR_WINDOW + 4, 0, BUSY));
        x.push_back(ahb_make(0, ADDR_WINDOW + 4, 0, SEQ));
        x.push_back(ahb_make(0, ADDR_ID, 0, IDLE));
        ahb_acquire();
        ahb_run(x);
        ahb_release();
        check(x[0].rdata == slot0, "burst start reads another slot 0");
        check(!x[1].resp && x[1].waits == 0, "BUSY transfer not a zero-wait OKAY");
        check(!x[2].resp && x[2].waits == 0, $sformatf("SEQ after BUSY took %0d wait states", x[2].waits));
        check(!x[3].resp && x[3].waits == 0, "IDLE transfer not a zero-wait OKAY");

        // freeing more than FM_COUNT holds
        reg_read(ADDR_FM_COUNT, count);
        expect_error(ADDR_FM_RPTR, 1, 3'd2, "FM_RPTR write of all ones");
        ahb_write(ADDR_FM_RPTR, count + 1, resp);
        check(resp, $sformatf("FM_RPTR write freeing %0d of %0d records got OKAY", count + 1, count));
        reg_read(ADDR_FM_RPTR, value);
        check(value == 0, $sformatf("FM_RPTR reads %08h after a refused write", value));
        reg_read(ADDR_FM_COUNT, value);
        check(value == count, $sformatf("FM_COUNT reads %0d after a refused write, was %0d", value, count));
      end
      fm_read_until_quiet();
      for (int n = 0; n < 4; n++)
        check_stats(n, 1);
      scoreboard.final_check(stat_lost);
    endtask

    // resets of one domain alone

    // fails of even epochs on channels 7:0, of odd epochs on 15:8, so a record names its epoch
    function automatic bit [15:0] epoch_channels(int n);
      return model[n].epoch % 2 ? 16'hFF00 : 16'h00FF;
    endfunction

    task automatic push_epoch_traffic(int n, int windows, int cycles, int per_mille);
      for (int w = 0; w < windows; w++)
        for (int t = 0; t < cycles; t++)
          push_vector(n, t == 0, random_bits(per_mille) & epoch_channels(n), random_bits(60));
    endtask

    // Asserts site n's reset, checks what the fabric side shows, and releases it at a fabric
    // edge with a write and a read in that first cycle. Records of the ended epoch may stop
    // short unless the site had drained.
    task automatic site_reset_cycle(int n, bit drained, int traffic_windows);
      bit [31:0] value;
      bit resp;
      ahb_xfer_t x[$];
      int old_epoch = model[n].epoch;
      bit [31:0] capture_cmd = cmd_set_capture(3, 2);

      @(posedge site_root[n]);
      #($urandom_range(600) / 100.0);
      set_site_reset(4'(1 << n), 1'b0);
      fe_queue[n].delete();
      model[n].site_reset();
      if (!drained)
        scoreboard.truncate_epoch(n, old_epoch);
      #0.2;
      check(site_status[n] == 0, $sformatf("site %0d status %b just after its reset asserts", n, site_status[n]));
      fab_wait(8);
      reg_read(addr_mbox(n), value);
      check(value[1:0] == 2'b11, $sformatf("MBOX %0d reads %08h in reset", n, value));
      ahb_write(addr_mbox(n), cmd_set_interleave(2), resp);
      check(resp, $sformatf("MBOX %0d write in reset got OKAY", n));
      check(fe_status[n] == 0, $sformatf("site %0d status %b in reset", n, fe_status[n]));
      fab_wait(24);
      stat_read(n, 0, value);
      check(value[2] && !value[0], $sformatf("site %0d STAT0 %08h in reset", n, value));
      push_epoch_traffic(n, traffic_windows, 300, 14);

      ahb_acquire();
      @(posedge fab_root);
      #(DRIVE_NS);
      set_site_reset(4'(1 << n), 1'b1);
      x.push_back(ahb_make(1, addr_mbox(n), capture_cmd));
      x.push_back(ahb_make(0, ADDR_ID));
      ahb_run(x, 1);
      ahb_release();
      check(x[1].rdata == ID_VALUE && !x[1].resp, $sformatf("ID read after site %0d reset: %08h", n, x[1].rdata));
      if (!x[0].resp) begin
        bit ok;
        mbox_wait_free(n, 20, ok);
        check(ok, $sformatf("MBOX %0d command after the release not taken", n));
        model[n].command(capture_cmd);
      end
      $display("bench: site %0d reset, first mailbox write after release %s", n, x[0].resp ? "refused" : "taken");
    endtask

    task automatic test_site_reset();
      int order[$] = '{0, 1, 2, 3};
      bit [31:0] value;
      configure_all(4, 100, 300);
      fm_reader_on = 1;
      order.shuffle();
      for (int n = 0; n < 4; n++)
        push_epoch_traffic(n, 6, 300, 14);

      // each site alone in mid-traffic
      foreach (order[i]) begin
        site_wait(order[i], $urandom_range(900, 300));
        site_reset_cycle(order[i], 0, 2);
      end
      wait_queues_empty();
      end_of_test_all();
      for (int n = 0; n < 4; n++)
        wait_drained(n);

      // reconfigured after the reset, with domain 3 showing the capture written after release
      for (int n = 0; n < 4; n++) begin
        configure_site(n, 2, 60, 300, 100, 0);
        push_epoch_traffic(n, 2, 400, 14);
      end
      end_of_test_all();
      for (int n = 0; n < 4; n++)
        wait_drained(n);
      fm_reader_stop();
      fm_read_until_quiet();

      // records waiting in the FIFOs behind a full fail memory survive a site reset
      for (int n = 0; n < 4; n++)
        push_counted_window(n, 1024, 1000, epoch_channels(n));
      end_of_test_all();
      for (int n = 0; n < 4; n++)
        wait_drained(n);
      fab_wait(600);
      reg_read(ADDR_FM_COUNT, value);
      $display("bench: fail memory holds %0d records before the FIFO fill", value);
      for (int n = 0; n < 4; n++)
        push_counted_window(n, 200, 180, epoch_channels(n));
      end_of_test_all();
      for (int n = 0; n < 4; n++)
        wait_drained(n);
      fab_wait(100);
      reg_read(ADDR_FM_COUNT, value);
      check(value == 4096, $sformatf("fail memory holds %0d records, not full", value));
      foreach (order[i])
        site_reset_cycle(order[i], 1, 1);
      fm_read_until_quiet();
      finish_exact();

      test_reset_edges();
      for (int n = 0; n < 4; n++)
        short_reset_trial(n);
      joint_reset();
      test_mode_resets();
    endtask

    // Site reset assertion seen at the AHB-Lite ports. Edge k is the k-th rising edge of fab_clk
    // after siteN_rst_n falls, and a transfer is placed by the edge that ends its address phase.
    // site_in_reset sets at edge 2 or 3, so MBOX reads 0 up to edge 2 and 0x3 from edge 4, and a
    // STAT read shows the old copy up to edge 1 and reset values from edge 3. A write gets OKAY
    // up to edge 0, OKAY or a two-cycle ERROR at edges 1 to 3, and ERROR from edge 4. A command
    // written then must never act after the release. Kinds: 0 a train of MBOX reads, 1 a write at
    // edge `at` among MBOX reads, 2 a train of STAT reads after `at` MBOX reads.
    int edge_writes[2][8];
    int edge_trials = 0;
    int edge3_in_reset = 0;
    int edge3_clear = 0;

    function automatic bit [31:0] stat_old_value(int n, int k);
      case (k)
        0: return {16'(model[n].stat_pattern()), 10'h0, model[n].command_error, 1'b1, model[n].window_open, 3'b000};
        1: return 32'(16'(model[n].vectors));
        2: return 32'(16'(model[n].fails_seen));
        3: return 32'(16'(model[n].records));
        5: return {16'(model[n].overrun), 16'(model[n].unframed)};
        6: return 32'(streams) << 8 | 32'(model[n].interleave);
        default: return 0;
      endcase
    endfunction

    function automatic bit [31:0] stat_reset_value(int k);
      case (k)
        0: return 32'h0000_0010;
        6: return 32'(streams) << 8 | 32'h4;
        default: return 0;
      endcase
    endfunction

    // the site drained with counts of its own, an interleave other than 4 and pattern 1 shown
    task automatic reset_edge_prepare(int n, int interleave);
      mbox_send(n, cmd_set_interleave(interleave));
      push_vector(n, 0, 16'h0, 16'h0);
      for (int t = 0; t < 8; t++)
        push_vector(n, t == 0, (t == 0) ? 16'h0020 : (t == 5) ? 16'h0101 : 16'h0, 16'h0);
      end_of_test(n);
      wait_drained(n);
      fab_wait(30);
    endtask

    task automatic reset_edge_trial(int n, int kind, int at, real offset);
      ahb_xfer_t x[$];
      bit [31:0] old_stat[8];
      bit [31:0] cmd;
      bit [31:0] value;
      bit pending;
      bit seen_in_reset;
      int interleave = (edge_trials % 2) ? 2 : 3;
      int stat_words[6] = '{0, 1, 6, 2, 3, 5};
      int first_edge = -2;
      int settle = 3;
      longint base;
      loop_state_t state;
      string where;

      reset_edge_prepare(n, interleave);
      for (int k = 0; k < 8; k++)
        old_stat[k] = stat_old_value(n, k);
      cmd = (edge_trials % 3 == 1) ? cmd_set_stream(5, 3, 0) : cmd_set_interleave(interleave == 2 ? 3 : 2);

      if (kind == 0) begin
        for (int i = 0; i < 12; i++)
          x.push_back(ahb_make(0, addr_mbox(n)));
      end else if (kind == 1) begin
        for (int i = first_edge; i < at; i++)
          x.push_back(ahb_make(0, addr_mbox(n)));
        x.push_back(ahb_make(1, addr_mbox(n), cmd));
        for (int i = 0; i < 6; i++)
          x.push_back(ahb_make(0, addr_mbox(n)));
      end else begin
        for (int i = 0; i < at; i++)
          x.push_back(ahb_make(0, addr_mbox(n)));
        for (int i = 0; i < 4; i++)
          x.push_back(ahb_make(0, addr_stat(n, stat_words[(i + edge_trials) % 6])));
        x.push_back(ahb_make(0, addr_mbox(n)));
        x.push_back(ahb_make(0, addr_mbox(n)));
      end

      // The first address phase ends at edge -2, so the reset falls `offset` after the edge
      // three cycles on.
      ahb_acquire();
      @(posedge fab_root);
      #(DRIVE_NS);
      base = fab_cycle;
      fork
        begin
          #((1 - first_edge) * fab_period_ns + offset - DRIVE_NS);
          set_site_reset(4'(1 << n), 1'b0);
        end
      join_none
      ahb_run(x, 1);
      ahb_release();
      model[n].site_reset();
      where = $sformatf("site %0d reset falling %0.2f ns after a fab_clk edge", n, offset);

      pending = 0;
      seen_in_reset = 0;
      foreach (x[i]) begin
        int k = int'(x[i].address_cycle - base) + first_edge;
        if (x[i].write) begin
          bit okay = !x[i].resp && x[i].waits == 0;
          bit error = x[i].resp && x[i].waits == 1;
          check(okay || error, $sformatf("%s: MBOX %0d write at edge %0d: %s with %0d wait states", where, n, k,
                                         x[i].resp ? "ERROR" : "OKAY", x[i].waits));
          if (k <= 0)
            check(okay, $sformatf("%s: MBOX %0d write at edge %0d refused, before the reset reached it", where, n, k));
          else if (k >= 4)
            check(error, $sformatf("%s: MBOX %0d write at edge %0d got OKAY, site in reset from edge 4", where, n, k));
          edge_writes[x[i].resp][k + 2]++;
          pending |= !x[i].resp;
        end else if (x[i].addr == addr_mbox(n)) begin
          value = x[i].rdata;
          check(!x[i].resp && x[i].waits == 0,
                $sformatf("%s: MBOX %0d read at edge %0d: resp %0d, %0d wait states", where, n, k, x[i].resp, x[i].waits));
          if (k <= 2)
            check(value == 32'(pending),
                  $sformatf("%s: MBOX %0d reads %08h at edge %0d, in reset not before edge 3", where, n, value, k));
          else if (k == 3)
            check(value[31:2] == 0 && (value[1] || value[0] == pending),
                  $sformatf("%s: MBOX %0d reads %08h at edge 3", where, n, value));
          else
            check(value == 32'h3, $sformatf("%s: MBOX %0d reads %08h at edge %0d, busy and in reset from edge 4",
                                            where, n, value, k));
          if (k == 3) begin
            edge3_in_reset += value[1];
            edge3_clear += !value[1];
          end
          check(!seen_in_reset || value[1], $sformatf("%s: MBOX %0d in reset bit fell at edge %0d", where, n, k));
          seen_in_reset |= value[1];
        end else begin
          int word = (x[i].addr - addr_stat(n, 0)) / 4;
          bit [31:0] live = (word == 0) ? 32'h7 : 32'h0;
          value = x[i].rdata;
          check(!x[i].resp && x[i].waits == 2,
                $sformatf("%s: STAT %0d %0d read at edge %0d: resp %0d, %0d wait states", where, n, word, k, x[i].resp,
                          x[i].waits));
          if (k <= 1)
            check((value & ~live) == old_stat[word] || word >= 1 && word <= 4 && value[15:0] == old_stat[word][15:0],
                  $sformatf("%s: STAT %0d %0d reads %08h at edge %0d, the copy %08h until site_in_reset sets",
                            where, n, word, value, k, old_stat[word]));
          else if (k == 2)
            check((value & ~live) == old_stat[word] || (value & ~live) == stat_reset_value(word) ||
                  word >= 1 && word <= 4 && value[15:0] == old_stat[word][15:0],
                  $sformatf("%s: STAT %0d %0d reads %08h at edge 2", where, n, word, value));
          else
            check((value & ~live) == stat_reset_value(word),
                  $sformatf("%s: STAT %0d %0d reads %08h at edge %0d, reset value %08h from edge 3",
                            where, n, word, value, k, stat_reset_value(word)));
          if (word == 0 && k >= 3)
            check(value[1:0] == 2'b00, $sformatf("%s: STAT %0d 0 reads %08h at edge %0d, accept shown after the reset",
                                                 where, n, value, k));
          if (word == 0 && k >= 4)
            check(value[2], $sformatf("%s: STAT %0d 0 reads %08h at edge %0d, not in reset", where, n, value, k));
        end
      end

      // release, and no trace of the command
      fab_wait($urandom_range(12, 2));
      @(posedge site_root[n]);
      #($urandom_range(700) / 100.0);
      set_site_reset(4'(1 << n), 1'b1);
      state.count = 0;
      while (!fe_status[n][0] && state.count < 50) begin
        site_wait(n, 1);
        state.count++;
      end
      check(fe_status[n][0], $sformatf("%s: site %0d never accepts after the release", where, n));
      begin
        bit ok;
        mbox_wait_free(n, 40, ok);
        check(ok, $sformatf("%s: MBOX %0d still busy after the release", where, n));
      end
      fab_wait(30);
      stat_read(n, 6, value);
      check(value == stat_reset_value(6),
            $sformatf("%s: STAT %0d 6 reads %08h after the release, a command written at the reset took effect",
                      where, n, value));
      edge_trials++;
    endtask

    task automatic test_reset_edges();
      real offsets[4] = '{0.01, fab_period_ns - 0.01, fab_period_ns / 2.0, 0.0};
      int trial = 0;
      fm_reader_on = 1;
      for (int phase = 0; phase < 4; phase++) begin
        for (int kind = 0; kind < 11; kind++) begin
          int n = (kind + phase) % 4;
          real offset = (phase == 3) ? $urandom_range(950, 50) / 100.0 : offsets[phase];
          if (kind == 0)
            reset_edge_trial(n, 0, 0, offset);
          else if (kind <= 7)
            reset_edge_trial(n, 1, kind - 2, offset);
          else
            reset_edge_trial(n, 2, kind - 8, offset);
          trial++;
        end
      end

      // the records of the last traffic show whether a SET_STREAM acted after its release
      for (int n = 0; n < 4; n++)
        reset_edge_prepare(n, 2);
      $display("bench: %0d site reset assertions against fab_clk; MBOX in reset at edge 3 in %0d, not in %0d", trial,
               edge3_in_reset, edge3_clear);
      for (int k = -1; k <= 5; k++)
        $display("bench: MBOX write at edge %0d after the reset fell: OKAY %0d, ERROR %0d", k, edge_writes[0][k + 2],
                 edge_writes[1][k + 2]);
      fm_read_until_quiet();
      finish_exact();
    endtask

    // A site reset of 1 ns between two site edges. The release still comes at the third site edge
    // after the pin rises, so MBOX N reads 0x3 from the fourth fab_clk edge after the fall to the
    // second fab_clk edge after that release. The pulse is placed so that a fab_clk edge falls
    // between the first and second site edges after it, where an early release would show.
    task automatic short_reset_trial(int n);
      ahb_xfer_t x[$];
      short_reset_t plan;
      loop_state_t state;
      real site_ns;
      real fab_ns;
      longint base;
      bit [31:0] value;

      mbox_send(n, cmd_set_interleave(2));
      fab_wait(30);
      ahb_acquire();
      @(posedge site_root[n]);
      site_ns = $realtime;
      @(posedge fab_root);
      fab_ns = $realtime;
      #(DRIVE_NS);
      base = fab_cycle;

      // first site edge e0 with a fab_clk edge 0.6 to 4.0 ns after it and 0.3 ns clear of e1 to e3
      plan.fall = -1;
      for (int j = 2; j < 40 && plan.fall < 0; j++) begin
        real e0 = site_ns + j * period_ns;
        real first = fab_ns + fab_period_ns * $ceil((e0 + 0.3 - fab_ns) / fab_period_ns);
        bit clear = (first - e0 > 0.6) && (first - e0 < 4.0);
        for (int m = 0; m < 5; m++)
          for (int k = 1; k <= 3; k++)
            if ((first + m * fab_period_ns - (e0 + k * period_ns)) ** 2 < 0.09)
              clear = 0;
        if (clear) begin
          plan.fall = e0 + 0.3;
          plan.rise = e0 + 1.3;
          plan.first_fab = first;
          plan.clear_fab = fab_ns + fab_period_ns * ($ceil((e0 + 3 * period_ns - fab_ns) / fab_period_ns) + 1);
        end
      end
      check(plan.fall > 0, $sformatf("site %0d: no place found for a short reset", n));
      plan.reads = int'($ceil((plan.clear_fab - fab_ns) / fab_period_ns)) + 3;
      for (int i = 0; i < plan.reads; i++)
        x.push_back(ahb_make(0, addr_mbox(n)));

      fork
        begin
          #(plan.fall - $realtime);
          set_site_reset(4'(1 << n), 1'b0);
          #(plan.rise - $realtime);
          set_site_reset(4'(1 << n), 1'b1);
        end
      join_none
      ahb_run(x, 1);
      ahb_release();
      model[n].site_reset();

      foreach (x[i]) begin
        real end_ns = fab_ns + fab_period_ns * (x[i].address_cycle - base + 1);
        int k = int'((end_ns - plan.first_fab) / fab_period_ns) + 1;
        string where = $sformatf("site %0d reset for 1 ns between site edges: MBOX %0d read at fab_clk edge %0d after the fall",
                                 n, n, k);
        check(!x[i].resp && x[i].waits == 0, $sformatf("%s: resp %0d, %0d wait states", where, x[i].resp, x[i].waits));
        if (end_ns < plan.first_fab)
          check(x[i].rdata == 0, $sformatf("%s reads %08h before the reset", where, x[i].rdata));
        else if (k >= 4 && end_ns < plan.clear_fab + 1.0)
          check(x[i].rdata == 32'h3, $sformatf("%s reads %08h, busy and in reset until edge %0d", where, x[i].rdata,
                                               int'((plan.clear_fab - plan.first_fab) / fab_period_ns) + 1));
        else if (end_ns > plan.clear_fab + 1.0 && end_ns < plan.clear_fab + fab_period_ns + 1.0)
          check(!x[i].rdata[1], $sformatf("%s reads %08h, still in reset", where, x[i].rdata));
        else if (end_ns > plan.clear_fab + fab_period_ns + 1.0)
          check(x[i].rdata == 0, $sformatf("%s reads %08h after the release", where, x[i].rdata));
      end

      $display("bench: site %0d reset for 1 ns between site edges, MBOX %0d busy and in reset from fab_clk edge 4 to %0d",
               n, n, int'((plan.clear_fab - plan.first_fab) / fab_period_ns) + 1);

      // the reset took effect: accept returns and the interleave is back at 4
      state.count = 0;
      while (!fe_status[n][0] && state.count < 20) begin
        site_wait(n, 1);
        state.count++;
      end
      check(fe_status[n][0], $sformatf("site %0d never accepts after a short reset", n));
      fab_wait(30);
      stat_read(n, 6, value);
      check(value == stat_reset_value(6), $sformatf("site %0d STAT6 reads %08h after a short reset", n, value));
    endtask

    // Every domain together in func while vectors arrive, the STAT copies move and every record
    // FIFO is full. The fabric comes first with reads in its first cycle, then each site at a
    // random point of its period. The overlap empties every FIFO, so no record reaches the fail
    // memory after the releases, and every STAT word reads its reset value. The registers behind
    // each partition's joint reset are watched by tb/joint_reset_check.sv where that is bound in.
    task automatic joint_reset();
      int order[$] = '{0, 1, 2, 3};
      ahb_xfer_t x[$];
      bit [31:0] cmd[4];
      bit [31:0] value;
      loop_state_t state;
      order.shuffle();

      // interleave 2, so that STAT6 must fall back to 4
      for (int n = 0; n < 4; n++)
        cmd[n] = cmd_set_interleave(2);
      mbox_send_all(cmd, 4'hF);
      // Two fails in every other cycle leave the drain the cycles between, so every site makes
      // records faster than the merge takes them from four sites and its FIFO fills.
      for (int n = 0; n < 4; n++)
        for (int t = 0; t < 800; t++)
          push_vector(n, t == 0, (t % 2 == 0) ? 16'h0101 << (t / 2 % 8) : 16'h0, 16'h0);
      state.count = 0;
      state.flag = 0;
      while (!state.flag && state.count < 150) begin
        site_wait(0, 4);
        state.flag = fe_status[0][2] && fe_status[1][2] && fe_status[2][2] && fe_status[3][2];
        state.count++;
      end
      check(state.flag, $sformatf("record FIFOs not all full before the joint reset (status bit 2 %b%b%b%b)",
                                  fe_status[3][2], fe_status[2][2], fe_status[1][2], fe_status[0][2]));
      fab_wait($urandom_range(40, 4));

      ahb_acquire();
      @(posedge fab_root);
      #($urandom_range(900) / 100.0);
      set_site_reset(4'hF, 1'b0);
      set_fab_reset(1'b0);
      for (int n = 0; n < 4; n++) begin
        fe_queue[n].delete();
        scoreboard.truncate_epoch(n, model[n].epoch);
        model[n].site_reset();
        scoreboard.min_epoch[n] = model[n].epoch;
      end
      #0.2;
      for (int n = 0; n < 4; n++)
        check(site_status[n] == 0, $sformatf("site %0d status %b as every reset asserts", n, site_status[n]));
      fab_wait(8);
      fm_rptr = 0;

      // fabric release
      @(posedge fab_root);
      #(DRIVE_NS);
      set_fab_reset(1'b1);
      x.push_back(ahb_make(0, ADDR_ID));
      x.push_back(ahb_make(0, ADDR_FM_COUNT));
      x.push_back(ahb_make(0, addr_mbox(order[0])));
      ahb_run(x, 1);
      ahb_release();
      check(x[0].rdata == ID_VALUE && !x[0].resp, $sformatf("ID read in the first cycle after every reset: %08h", x[0].rdata));
      check(x[1].rdata == 0 && !x[1].resp, $sformatf("FM_COUNT reads %08h after every reset", x[1].rdata));
      check(x[2].rdata[1:0] == 2'b11 && !x[2].resp, $sformatf("MBOX %0d reads %08h with its site in reset", order[0], x[2].rdata));

      // site releases
      foreach (order[i]) begin
        @(posedge site_root[order[i]]);
        #(DRIVE_NS + $urandom_range(600) / 100.0);
        set_site_reset(4'(1 << order[i]), 1'b1);
        site_wait(order[i], 4);
      end
      fab_wait(60);
      reg_read(ADDR_FM_WPTR, value);
      if (value != 0) begin
        bit [31:0] record;
        bit resp;
        int waits;
        ahb_read(ADDR_WINDOW, record, resp, waits);
        check(0, $sformatf("FM_WPTR reads %0d after every reset with every record FIFO full, slot 0 holds %08h of site %0d",
                           value, record, record[31:30]));
      end

      for (int n = 0; n < 4; n++)
        check_stats(n, 1);
      check_pointers();
      $display("bench: every reset together in func, sites released in order %0d %0d %0d %0d",
               order[0], order[1], order[2], order[3]);

      // records of the new epochs, each merged once
      fm_reader_on = 1;
      for (int n = 0; n < 4; n++)
        push_epoch_traffic(n, 2, 300, 14);
      finish_exact();
    endtask

    // Test mode (scan_mode = 1, scan_en = 0): every root runs on scan_clk and the resets come
    // from their pins, joint reset included. The block must work as in func at that rate.
    task automatic test_mode_resets();
      int order[$] = '{0, 1, 2, 3};
      ahb_xfer_t x[$];
      loop_state_t state;
      enter_test_mode();
      order.shuffle();

      // all resets together, which also empties the record FIFOs and the fail memory
      set_site_reset(4'hF, 1'b0);
      set_fab_reset(1'b0);
      for (int n = 0; n < 4; n++) begin
        fe_queue[n].delete();
        model[n].site_reset();
      end
      #0.2;
      for (int n = 0; n < 4; n++)
        check(site_status[n] == 0, $sformatf("site %0d status %b as the resets assert in test mode", n, site_status[n]));
      fab_wait(8);
      fm_rptr = 0;

      // the fabric first, with a read in its first cycle
      ahb_acquire();
      @(posedge fab_root);
      #(DRIVE_NS);
      set_fab_reset(1'b1);
      x.push_back(ahb_make(0, ADDR_ID));
      ahb_run(x, 1);
      ahb_release();
      check(x[0].rdata == ID_VALUE && !x[0].resp, $sformatf("ID read in the first test mode cycle: %08h", x[0].rdata));

      // then each site at a random point of the scan period
      foreach (order[i]) begin
        @(posedge site_root[order[i]]);
        #(DRIVE_NS + $urandom_range(3000) / 100.0);
        set_site_reset(4'(1 << order[i]), 1'b1);
        site_wait(order[i], 3);
      end

      configure_all(2, 60, 300);
      fm_reader_on = 1;
      for (int n = 0; n < 4; n++)
        push_epoch_traffic(n, 4, 300, 14);

      // one site alone in mid-traffic, once its first records have been read
      state.count = 0;
      state.value = scoreboard.site_records[order[0]];
      while (scoreboard.site_records[order[0]] == state.value && state.count < 200) begin
        fab_wait(16);
        state.count++;
      end
      check(scoreboard.site_records[order[0]] != state.value, $sformatf("no record of site %0d in test mode", order[0]));
      site_reset_cycle(order[0], 0, 1);
      wait_queues_empty();
      finish_exact();

      steady_inputs = 1;
      for (int n = 0; n < 4; n++)
        symmetry_run(n);
      check_symmetry();
    endtask

    // In test mode every root runs on scan_clk and the four partitions are one design, so the
    // same stimulus at the same edges after each site's release must give the same reads at every
    // site. The status handshake is self-timed, and a counter that moves every cycle makes a shift
    // of one edge in its rhythm show in the copies, although the interface's bounds allow it.
    typedef struct {
      longint cycle;
      bit [15:0] addr;
      bit resp;
      bit [31:0] data;
    } trace_read_t;

    trace_read_t symmetry_trace[4][$];

    task automatic symmetry_run(int n);
      ahb_xfer_t x[$];
      longint release_cycle;
      bit ok;

      // every domain in reset
      ahb_acquire();
      @(posedge fab_root);
      #(DRIVE_NS);
      set_site_reset(4'hF, 1'b0);
      set_fab_reset(1'b0);
      for (int m = 0; m < 4; m++) begin
        fe_queue[m].delete();
        model[m].site_reset();
      end
      fab_wait(8);
      fm_rptr = 0;

      // the fabric, then site n four edges later with its vectors queued
      set_fab_reset(1'b1);
      release_cycle = fab_cycle;
      fab_wait(4);
      set_site_reset(4'(1 << n), 1'b1);
      for (int t = 0; t < 80; t++)
        push_vector(n, 0, 16'h0, 16'h0);
      for (int t = 0; t < 200; t++)
        push_vector(n, t == 0, 16'h0, 16'h0);

      // first copies after the release
      for (int i = 0; i < 8; i++) begin
        x.push_back(ahb_make(0, addr_stat(n, 0)));
        x.push_back(ahb_make(0, addr_stat(n, 1)));
        x.push_back(ahb_make(0, ADDR_ID));
      end

      // a command while unframed vectors arrive
      x.push_back(ahb_make(1, addr_mbox(n), cmd_set_interleave(2)));
      for (int i = 0; i < 10; i++)
        x.push_back(ahb_make(0, addr_mbox(n)));

      // counting
      for (int i = 0; i < 16; i++) begin
        x.push_back(ahb_make(0, addr_stat(n, 1)));
        x.push_back(ahb_make(0, addr_stat(n, 5)));
        x.push_back(ahb_make(0, ADDR_ID));
      end
      x.push_back(ahb_make(0, addr_stat(n, 0)));
      x.push_back(ahb_make(0, addr_stat(n, 6)));
      ahb_run(x, 1);
      ahb_release();

      foreach (x[i]) begin
        trace_read_t r;
        r.cycle = x[i].address_cycle - release_cycle;
        r.addr = x[i].addr;
        r.resp = x[i].resp;
        r.data = x[i].write ? 32'h0 : x[i].rdata;
        symmetry_trace[n].push_back(r);
        check(!x[i].resp, $sformatf("test mode: %s of site %0d got ERROR", trace_name(x[i].addr), n));
      end
      mbox_wait_free(n, 12, ok);
      check(ok, $sformatf("MBOX %0d command not taken in test mode", n));
      model[n].command(cmd_set_interleave(2));

      // the site counted what it was sent
      wait_queues_empty(4'(1 << n));
      check_stats(n, 1);
    endtask

    function automatic string trace_name(bit [15:0] addr);
      if (addr == ADDR_ID)
        return "ID";
      if (addr[5:0] == 6'h00)
        return "MBOX";
      return $sformatf("STAT%0d", (addr[5:0] - 6'h20) / 4);
    endfunction

    function automatic string trace_text(trace_read_t r);
      string text = $sformatf("%08h at cycle %0d", r.data, r.cycle);
      if (r.resp)
        text = {text, " with ERROR"};
      return text;
    endfunction

    task automatic check_symmetry();
      for (int n = 1; n < 4; n++) begin
        int first = -1;
        check(symmetry_trace[n].size() == symmetry_trace[0].size(),
              $sformatf("test mode: site %0d made %0d reads, site 0 %0d", n, symmetry_trace[n].size(), symmetry_trace[0].size()));
        foreach (symmetry_trace[0][i])
          if (first < 0 && i < symmetry_trace[n].size())
            if (symmetry_trace[n][i].cycle != symmetry_trace[0][i].cycle || symmetry_trace[n][i].resp != symmetry_trace[0][i].resp
                || symmetry_trace[n][i].data != symmetry_trace[0][i].data)
              first = i;
        if (first >= 0)
          check(0, $sformatf("test mode: read %0d of %0d (%s) differs between the sites, site %0d %s, site 0 %s", first,
                             symmetry_trace[0].size(), trace_name(symmetry_trace[0][first].addr), n,
                             trace_text(symmetry_trace[n][first]), trace_text(symmetry_trace[0][first])));
      end
      $display("bench: test mode reads of the four sites compared, %0d each", symmetry_trace[0].size());
    endtask

    task automatic test_fab_reset();
      bit [31:0] value;
      bit resp;
      // domain 3 stays unused until its capture is written after the reset
      configure_all(4, 100, 300, 4'hF, -1, 2);
      fm_reader_on = 1;
      for (int n = 0; n < 4; n++)
        push_epoch_traffic(n, 8, 400, 14);

      for (int round = 0; round < 2; round++) begin
        ahb_xfer_t x[$];
        bit [31:0] held_cmd = cmd_set_interleave(2);
        int wptr;
        longint wptr_cycle;
        longint reset_cycle;
        fab_wait($urandom_range(1500, 500));

        // sites 2 and 3 stopped, site 3 with a command waiting in its mailbox
        reg_write(ADDR_CTRL, 32'hC);
        fab_wait(20);
        ahb_write(addr_mbox(3), held_cmd, resp);
        check(!resp, "mailbox write to stopped site 3 got ERROR");

        fm_reader_stop();
        fm_read_out();
        x.push_back(ahb_make(0, ADDR_FM_WPTR));
        ahb_acquire();
        ahb_run(x);
        wptr = x[0].rdata[12:0];
        wptr_cycle = x[0].done_cycle;
        @(posedge fab_root);
        #($urandom_range(900) / 100.0);
        set_fab_reset(1'b0);
        reset_cycle = fab_cycle;
        scoreboard.pardon_budget += ((wptr - fm_rptr + 8192) % 8192) + int'(reset_cycle - wptr_cycle) + 1 + 8;
        fab_wait($urandom_range(8, 2));

        // HRESETn is released at an edge and the bus is used in the first cycle
        @(posedge fab_root);
        #(DRIVE_NS);
        set_fab_reset(1'b1);
        x.delete();
        if (round == 0) begin
          x.push_back(ahb_make(1, ADDR_CTRL, 32'h2));
          x.push_back(ahb_make(0, ADDR_CTRL));
        end else begin
          x.push_back(ahb_make(0, ADDR_ID));
          x.push_back(ahb_make(1, addr_mbox(0), cmd_set_capture(3, 1)));
        end
        x.push_back(ahb_make(0, ADDR_FM_RPTR));
        ahb_run(x, 1);
        ahb_release();
        fm_rptr = 0;
        if (round == 0) begin
          check(!x[0].resp && !x[1].resp, "CTRL access in the first cycle after the fabric reset got ERROR");
          check(x[1].rdata == 32'h2, $sformatf("CTRL reads %08h after writing 2 in the first cycle", x[1].rdata));
          reg_write(ADDR_CTRL, 0);
        end else begin
          check(x[0].rdata == ID_VALUE && !x[0].resp, $sformatf("ID reads %08h in the first cycle", x[0].rdata));
          check(!x[1].resp, "mailbox write in the first cycle after the fabric reset got ERROR");
          if (!x[1].resp) begin
            bit ok;
            mbox_wait_free(0, 20, ok);
            model[0].command(cmd_set_capture(3, 1));
          end
          reg_read(ADDR_CTRL, value);
          check(value == 0, $sformatf("CTRL reads %08h after the fabric reset", value));
        end
        check(x[2].rdata == 0, $sformatf("FM_RPTR reads %08h after the fabric reset", x[2].rdata));

        // stopped sites restart, the waiting command is gone
        site_wait(2, 30);
        check(fe_status[2][0] && fe_status[3][0], "sites 2 and 3 not accepting after the fabric reset");
        fab_wait(40);
        reg_read(addr_mbox(3), value);
        check(value[1:0] == 0, $sformatf("MBOX 3 reads %08h after the fabric reset", value));
        stat_read(3, 6, value);
        check(value[2:0] == 4, $sformatf("site 3 interleave %0d, the discarded command took effect", value[2:0]));
        fm_reader_on = 1;
      end
      wait_queues_empty();
      end_of_test_all();
      for (int n = 0; n < 4; n++)
        wait_drained(n);

      // domain 3 shows the capture written in the first cycle
      for (int n = 0; n < 4; n++) begin
        configure_site(n, 4, 60, 300, 100, 0);
        push_epoch_traffic(n, 2, 400, 14);
      end
      end_of_test_all();
      for (int n = 0; n < 4; n++)
        wait_drained(n);
      fm_reader_stop();
      fm_read_until_quiet();

      // records in the FIFOs behind a full fail memory survive a fabric reset
      for (int n = 0; n < 4; n++)
        push_counted_window(n, 1024, 1000, 16'hFFFF);
      end_of_test_all();
      for (int n = 0; n < 4; n++)
        wait_drained(n);
      fab_wait(600);
      for (int n = 0; n < 4; n++)
        push_counted_window(n, 200, 180, 16'hFFFF);
      end_of_test_all();
      for (int n = 0; n < 4; n++)
        wait_drained(n);
      fab_wait(100);
      reg_read(ADDR_FM_COUNT, value);
      check(value == 4096, $sformatf("fail memory holds %0d records, not full", value));
      ahb_acquire();
      @(posedge fab_root);
      #2.0;
      set_fab_reset(1'b0);
      scoreboard.pardon_budget += 4096 + 8;
      fab_wait(5);
      set_fab_reset(1'b1);
      ahb_release();
      fm_rptr = 0;
      fm_read_until_quiet();
      finish_exact();
      $display("bench: %0d records lost to fabric resets, %0d allowed",
               scoreboard.expected_count() - scoreboard.seen_count(), scoreboard.pardon_budget);
    endtask

    // backlog: FIFO full, fail memory full, drain deadline missed

    task automatic test_backlog();
      bit [31:0] value;
      bit [31:0] cmd[4];
      int pattern_n;
      loop_state_t state;
      scoreboard.loss_allowed = 1;
      configure_all(4, 256, 256);

      // fill the fail memory and every FIFO with dense traffic
      for (int n = 0; n < 4; n++) begin
        push_window(n, 1024, 60);
        push_window(n, 1024, 60);
      end
      state.count = 0;
      while (state.count < 400) begin
        reg_read(ADDR_FM_COUNT, state.value);
        if (state.value == 4096)
          break;
        fab_wait(20);
        state.count++;
      end
      check(state.value == 4096, $sformatf("fail memory not full (%0d)", state.value));
      wait_queues_empty(4'h1);
      state.flag = 0;
      state.count = 0;
      while (state.count < 200 && !state.flag) begin
        site_wait(0, 5);
        state.flag = fe_status[0][2];
        state.count++;
      end
      check(state.flag, "site 0 never shows its record FIFO full");

      // site 0: pattern n fails in words 0 to 150 and word 200, window n+1 has no fail,
      // window n+2 fails in word 200 on another lane
      pattern_n = model[0].next_pattern;
      for (int t = 0; t < 1024; t++)
        push_vector(0, t == 0, (t < 600 && t % 3 == 0) ? 16'h0011 : (t == 800) ? 16'h0008 : 16'h0, 16'h0);
      for (int t = 0; t < 1024; t++)
        push_vector(0, t == 0, 16'h0, 16'h0);
      for (int t = 0; t < 1024; t++)
        push_vector(0, t == 0, (t == 801) ? 16'h0020 : 16'h0, 16'h0);
      for (int t = 0; t < 1024; t++)
        push_vector(0, t == 0, 16'h0, 16'h0);

      // site 1: windows denser than one record per cycle, site 2 and 3 keep going
      for (int w = 0; w < 3; w++)
        for (int t = 0; t < 1024; t++)
          push_vector(1, t == 0, 16'h000F, 16'h0);
      push_window(2, 1024, 60);
      push_window(2, 1024, 60);
      push_window(3, 2048, 60);

      state.flag = 0;
      while (fe_queue[0].size() > 0) begin
        site_wait(0, 16);
        if (fe_status[0][3])
          state.flag = 1;
      end
      check(state.flag, "site 0 status never shows a loss");
      reg_read(ADDR_FM_COUNT, value);
      check(value == 4096, $sformatf("fail memory emptied (%0d) during the held drain", value));

      wait_queues_empty();
      end_of_test_all();
      fm_read_until_quiet();
      for (int n = 0; n < 4; n++)
        check_stats(n, 0);
      read_lost_words();

      // pattern n's fail in word 200 is lost, and nothing of it appears under pattern n+2
      foreach (scoreboard.expected[i]) begin
        fail_expect_t e = scoreboard.expected[i];
        if (e.site == 0 && e.pattern == pattern_n && e.cycle == 800)
          check(!scoreboard.seen[i], "site 0: pattern n word 200 reported although its drain was held");
      end
      scoreboard.final_check(stat_lost);

      // CLEAR_COUNTERS clears the loss count and status bit 3
      for (int n = 0; n < 4; n++)
        mbox_send(n, cmd_op(OP_CLEAR_COUNTERS));
      fab_wait(40);
      site_wait(0, 4);
      for (int n = 0; n < 4; n++) begin
        stat_read(n, 4, value);
        check(value == 0, $sformatf("site %0d STAT4 reads %0d after CLEAR_COUNTERS", n, value));
        check(!fe_status[n][3], $sformatf("site %0d status bit 3 set after CLEAR_COUNTERS", n));
      end
    endtask

    // Sites 2 and 3 fill the fail memory exactly, then sites 0 and 1 back up behind it and are
    // stopped with words still in their bitmaps. While stopped they may deliver only their record
    // FIFO and prefetch register (257) and the two records the merge may already hold.
    task automatic stop_with_backlog();
      bit [31:0] value;
      stop_snapshot_t snapshot;
      fm_reader_stop();
      fm_read_until_quiet(100);

      // fill
      for (int n = 2; n < 4; n++)
        push_paired_window(n, 1024, 1024);
      for (int n = 2; n < 4; n++)
        end_of_test(n);
      wait_fm_count(4096);

      // backlog
      for (int n = 0; n < 2; n++)
        push_counted_window(n, 1024, 600, 16'hFFFF);
      wait_queues_empty(4'h3);
      site_wait(0, 20);
      for (int n = 0; n < 2; n++)
        check(fe_status[n][2], $sformatf("site %0d record FIFO not full behind a full fail memory", n));

      // more records than the FIFO and the merge hold, so words wait in the bitmaps
      fab_wait(30);
      for (int n = 0; n < 2; n++) begin
        stat_read(n, 0, value);
        check(!value[4], $sformatf("site %0d STAT0 %08h shows drained with 600 records behind a full fail memory", n, value));
      end

      // stop, then free the fail memory
      reg_write(ADDR_CTRL, 32'h3);
      fab_wait(40);
      for (int n = 0; n < 2; n++) begin
        for (int k = 1; k < 6; k++)
          stat_read(n, k, snapshot.stat[n][k]);
        snapshot.records[n] = scoreboard.site_records[n];
      end
      fm_read_until_quiet(200);
      for (int n = 0; n < 2; n++) begin
        int delivered = scoreboard.site_records[n] - snapshot.records[n];
        $display("bench: stopped site %0d delivered %0d records", n, delivered);
        check(delivered >= 257 && delivered <= 259,
              $sformatf("stopped site %0d delivered %0d records, its record FIFO held 257", n, delivered));
        check(fe_status[n][1] && !fe_status[n][0], $sformatf("site %0d status %b while stopped", n, fe_status[n]));
        for (int k = 1; k < 6; k++) begin
          stat_read(n, k, value);
          check(value == snapshot.stat[n][k],
                $sformatf("stopped site %0d STAT%0d moved from %08h to %08h", n, k, snapshot.stat[n][k], value));
        end
      end

      // restart, the rest arrives
      reg_write(ADDR_CTRL, 32'h0);
      site_wait(0, 10);
      for (int n = 0; n < 2; n++)
        end_of_test(n);
      fm_read_until_quiet();
      for (int n = 0; n < 4; n++)
        wait_drained(n);
      fm_reader_on = 1;
    endtask

    // Loss records of two window openings merged in front of a full record FIFO. Two sites fill
    // the fail memory exactly, and another backs up behind it. One freed slot lets the first loss
    // record reach the FIFO input, where it waits when the second loss is due. Site 2 and then
    // site 0 take the backed-up part.

    task automatic loss_merge_round(int site, bit [3:0] fillers, bit [3:0] lossy);
      bit [31:0] value;
      int loss_count;
      int loss_sum;
      int pattern_f;

      // fill
      for (int n = 0; n < 4; n++)
        if (fillers[n])
          push_paired_window(n, 1024, 1024);
      for (int n = 0; n < 4; n++)
        if (fillers[n])
          end_of_test(n);
      wait_fm_count(4096);

      // Pattern f: four fails in lane 0 of every word. The bank is written in one cycle of four,
      // which leaves the drain room to fill the record FIFO.
      pattern_f = model[site].next_pattern;
      for (int t = 0; t < 1024; t++)
        push_vector(site, t == 0, (t % 4 == 0) ? 16'h1111 : 16'h0, 16'h0);

      // pattern f + 1 in words 0 to 2
      for (int t = 0; t < 64; t++)
        push_vector(site, t == 0, (t == 0 || t == 4 || t == 9) ? 16'h0002 : 16'h0, 16'h0);
      wait_queues_empty(4'(1 << site));
      site_wait(site, 20);
      check(fe_status[site][2], $sformatf("site %0d record FIFO not full behind a full fail memory", site));

      // pattern f + 2 opens and drops what is left of pattern f
      push_vector(site, 1, 16'h0, 16'h0);
      site_wait_idle(site);
      check(fe_status[site][3], $sformatf("site %0d status shows no loss after the first opening", site));

      // one slot freed, then pattern f + 3 opens and drops pattern f + 1
      fm_read_out(1);
      fab_wait(60);
      reg_read(ADDR_FM_COUNT, value);
      check(value == 4096, $sformatf("fail memory holds %0d records after one slot was freed", value));
      push_vector(site, 1, 16'h0, 16'h0);
      site_wait_idle(site);

      end_of_test(site);
      fm_read_until_quiet();
      for (int n = 0; n < 4; n++)
        check_stats(n, !lossy[n]);
      read_lost_words();

      // one loss record, and below 511 words it adds up to the lost-word counter
      loss_count = scoreboard.loss_words[site].size();
      loss_sum = 0;
      foreach (scoreboard.loss_words[site][i])
        loss_sum += scoreboard.loss_words[site][i];
      $display("bench: site %0d lost %0d words in %0d loss records, STAT4 %0d", site, loss_sum, loss_count, stat_lost[site]);
      check(stat_lost[site] > 3 && stat_lost[site] < 511, $sformatf("site %0d STAT4 counts %0d lost words", site, stat_lost[site]));
      check(loss_count == 1, $sformatf("site %0d sent %0d loss records, the second loss did not merge into the waiting one",
                                       site, loss_count));
      check(loss_count > 0 && loss_sum == stat_lost[site],
            $sformatf("site %0d loss records give %0d words, STAT4 %0d", site, loss_sum, stat_lost[site]));
      if (loss_count > 0)
        check(scoreboard.loss_pattern[site][loss_count - 1] == (pattern_f + 1) % 512,
              $sformatf("site %0d last loss record names pattern %0d, not %0d", site,
                        scoreboard.loss_pattern[site][loss_count - 1], (pattern_f + 1) % 512));
    endtask

    task automatic test_loss_merge();
      scoreboard.loss_allowed = 1;
      loss_merge_round(2, 4'b0011, 4'b0100);
      loss_merge_round(0, 4'b1100, 4'b0101);
      scoreboard.final_check(stat_lost);
    endtask

    // stop: sites stopped and restarted at random while the front ends obey accept

    task automatic test_stop();
      bit [3:0] ctrl = 0;
      bit [31:0] value;
      bit resp;
      int held_stream = streams - 1;
      int held_site = -1;
      bit [31:0] held = cmd_set_stream(held_stream, 2, 7);
      configure_all(2, 60, 300);
      fm_reader_on = 1;
      for (int n = 0; n < 4; n++)
        push_window(n, 1024, 8);
      for (int n = 0; n < 4; n++)
        for (int w = 0; w < 5; w++)
          push_window(n, 512, 8);

      for (int i = 0; i < 16; i++) begin
        int n = $urandom_range(3);
        ctrl[n] = ~ctrl[n];
        reg_write(ADDR_CTRL, 32'(ctrl));
        fab_wait($urandom_range(120, 15));
        if (ctrl[n]) begin
          fab_wait(10);
          check(fe_status[n][1] && !fe_status[n][0], $sformatf("site %0d status %b after a stop", n, fe_status[n]));
          fab_wait(24);
          stat_read(n, 0, value);
          check(value[1] && !value[0] || !ctrl[n], $sformatf("site %0d STAT0 %08h while stopped", n, value));
        end
        // a command for a stopped site is held until the restart
        if (i >= 6 && held_site < 0 && ctrl != 0 && held_stream >= 32) begin
          int s = 0;
          while (!ctrl[s])
            s++;
          ahb_write(addr_mbox(s), held, resp);
          check(!resp, "mailbox write to a stopped site got ERROR");
          fab_wait(30);
          reg_read(addr_mbox(s), value);
          check(value[0], "command for a stopped site not held");
          ctrl[s] = 0;
          reg_write(ADDR_CTRL, 32'(ctrl));
          begin
            bit ok;
            mbox_wait_free(s, 20, ok);
            check(ok, "held command not taken after the restart");
          end
          model[s].command(held);
          held_site = s;
        end
      end
      reg_write(ADDR_CTRL, 0);
      site_wait(0, 10);
      for (int n = 0; n < 4; n++)
        check(fe_status[n][0] && !fe_status[n][1], $sformatf("site %0d status %b after the last restart", n, fe_status[n]));
      wait_queues_empty();
      end_of_test_all();
      for (int n = 0; n < 4; n++)
        wait_drained(n);
      stop_with_backlog();

      // the held stream keeps what the held command wrote
      configure_all(streams / 16, 60, 300, 4'hF, held_stream);
      for (int n = 0; n < 4; n++)
        push_window(n, 1024, 8);
      finish_exact();
      for (int n = 0; n < 4; n++)
        check(fe_driven[n] == model[n].vectors, $sformatf("site %0d: %0d vectors driven, model %0d", n,
              fe_driven[n], model[n].vectors));
    endtask


    // Overtake: the drain of pattern 1 is overtaken by the unload of pattern 2 in the other bank.
    // Pattern 1 fails in every cycle, so its bank port stays busy and its drain can only start
    // in the pause after the window. Five records a word then keep the drain a little slower
    // than the vectors, which pass it within the first 64 words of pattern 2.

    task automatic idle_cycles(int n, int cycles);
      fe_vector_t v;
      v.valid = 0;
      repeat (cycles)
        fe_queue[n].push_back(v);
    endtask

    task automatic test_overtake();
      push_vector(0, 1, 16'h0, 16'h0);
      for (int t = 0; t < 1024; t++)
        push_vector(0, t == 0, (t % 4 == 0) ? 16'h0101 << (t / 4 % 8) : 16'h1 << (t % 16), 16'h0);
      idle_cycles(0, 40);
      for (int t = 0; t < 1024; t++)
        push_vector(0, t == 0, 16'h1 << (t % 16), 16'h0);
      finish_exact();
    endtask

    // Drain cursor against its registered group search. Window 0 leaves one next-pattern fail in
    // word 85 (group 5) of bank 1. The only fail of window 1 is in lane 3 of word 79, the last word
    // of group 4, so group 5 comes within the limit in the same cycle that word 79 turns dirty,
    // while the search registered a cycle earlier still shows group 5 alone. Word 79 must still be
    // drained and reported.
    task automatic test_drain_skip();
      fm_reader_on = 1;
      mbox_send(0, cmd_set_stream(1, 0, 10));
      for (int t = 0; t < 400; t++)
        push_vector(0, t == 0, (t == 340) ? 16'h0002 : 16'h0, 16'h0);
      for (int t = 0; t < 400; t++)
        push_vector(0, t == 0, (t == 319) ? 16'h0004 : 16'h0, 16'h0);
      finish_exact();
    endtask

    // Drain deadline cases on site 0. Each starts from a site reset, so the configuration is
    // the reset one and the first window is pattern 0, and the host reads the fail memory all
    // the time. The plan holds every word's completion and deadline, and each case keeps to
    // traffic in which the rule lets no word be lost.

    int drain_loss_records;

    function automatic string count_text(int count, string noun);
      if (count == 1)
        return {"1 ", noun};
      return $sformatf("%0d %ss", count, noun);
    endfunction

    task automatic drain_case_start();
      loop_state_t state;
      @(posedge site_root[0]);
      #(DRIVE_NS);
      set_site_reset(4'h1, 1'b0);
      fe_queue[0].delete();
      model[0].site_reset();
      site_wait(0, 8);
      set_site_reset(4'h1, 1'b1);
      state.count = 0;
      while (!fe_status[0][0] && state.count < 50) begin
        site_wait(0, 1);
        state.count++;
      end
      check(fe_status[0][0], "site 0 never accepts after its reset in a drain case");

      // every record of the earlier epochs has been read out by now
      scoreboard.min_epoch[0] = model[0].epoch;
      drain_loss_records = scoreboard.loss_pattern[0].size();
      backlog_edges[0] = 0;
      loss_edges[0] = 0;
      drain_watch = 1;
      fm_reader_on = 1;
    endtask

    // The premise of a case: under the rule its traffic loses exactly `lost_expected` words,
    // which is none but where a case sits one cycle short of its bound.
    task automatic drain_plan_push(string name, fal_drain_plan plan, int lost_expected = 0, bit push = 1);
      int lost = plan.drain(1);
      $display("bench: %s: %0d vectors, %s due, the rule's drain reads the closest %s before its deadline%s",
               name, plan.fail.size(), count_text(plan.due_words(), "word"), count_text(plan.tightest_slack, "site cycle"),
               lost > 0 ? $sformatf(" and loses %s", count_text(lost, "word")) : "");
      check(lost == lost_expected, $sformatf("%s: the rule lets the traffic lose %s, the case is made for %0d", name,
                                             count_text(lost, "word"), lost_expected));
      if (push)
        foreach (plan.fail[i])
          push_vector(0, plan.first[i], plan.fail[i], 16'h0);
    endtask

    // Every record of the case arrives but those of the words that the plan's last drain lost,
    // STAT word 4 counts those words, status bit 3 follows them, one loss record names each
    // pattern with lost words and its count, and the record FIFO never fills. Where the rule
    // allows two outcomes, `alternative` is the other plan, and STAT word 4 picks the plan that
    // the rest must match.
    task automatic drain_case_finish(string name, fal_drain_plan plan, fal_drain_plan alternative = null);
      bit [31:0] value;
      int pattern_lost[int];
      string plan_records;
      int expected;
      int arrived;
      int lost;
      int loss_count;
      int loss_words;
      int lost_records;
      int wrong;
      bit lost_word[string];
      string losses;
      string plan_losses;
      wait_queues_empty(4'h1);
      end_of_test(0);
      fm_reader_stop();
      fm_read_until_quiet();
      check_stats(0, plan.lost_words.size() == 0 && alternative == null);
      drain_watch = 0;
      stat_read(0, 4, value);
      if (alternative != null) begin
        if (value[15:0] == alternative.lost_words.size() && value[15:0] != plan.lost_words.size()) begin
          $display("bench: %s: STAT word 4 %0d, as the plan with %s after the close gives", name, value[15:0],
                   count_text(alternative.end_of_test_cycles, "site cycle"));
          plan = alternative;
        end
      end

      plan_losses = "";
      lost_records = 0;
      foreach (plan.lost_words[j]) begin
        int k = plan.lost_words[j];
        lost_word[$sformatf("%0d/%0d", plan.word_pattern[k], plan.word_index[k])] = 1;
        lost_records += plan.word_records[k];
        plan_losses = {plan_losses, plan_losses == "" ? "" : ", ",
                       $sformatf("pattern %0d word %0d", plan.word_pattern[k], plan.word_index[k])};
        pattern_lost[plan.word_pattern[k]] = pattern_lost.exists(plan.word_pattern[k]) ?
                                             pattern_lost[plan.word_pattern[k]] + 1 : 1;
      end
      plan_records = "";
      foreach (pattern_lost[p])
        plan_records = {plan_records, plan_records == "" ? "" : ", ",
                        $sformatf("pattern %0d with %s", p % 512, count_text(pattern_lost[p], "word"))};
      if (plan_records == "")
        plan_records = "none";
      lost = value[15:0];
      expected = 0;
      arrived = 0;
      wrong = 0;
      foreach (scoreboard.expected[i])
        if (scoreboard.expected[i].site == 0 && scoreboard.expected[i].epoch == model[0].epoch) begin
          bit gone = lost_word.exists($sformatf("%0d/%0d", scoreboard.expected[i].pattern, scoreboard.expected[i].word));
          expected++;
          arrived += scoreboard.seen[i];
          wrong += (scoreboard.seen[i] == gone);
        end
      loss_count = scoreboard.loss_pattern[0].size() - drain_loss_records;
      loss_words = 0;
      losses = "";
      for (int i = drain_loss_records; i < scoreboard.loss_pattern[0].size(); i++) begin
        if (losses != "")
          losses = {losses, ", "};
        losses = {losses, $sformatf("pattern %0d with %s", scoreboard.loss_pattern[0][i],
                                    count_text(scoreboard.loss_words[0][i], "word"))};
        loss_words += scoreboard.loss_words[0][i];
      end
      if (losses == "")
        losses = "none";
      $display("bench: %s: %0d of %0d records arrived, STAT word 4 %0d, status bit 3 at %s, loss records %s",
               name, arrived, expected, lost, count_text(loss_edges[0], "site edge"), losses);
      if (plan.lost_words.size() == 0) begin
        check(arrived == expected && lost == 0 && loss_edges[0] == 0 && loss_count == 0,
              $sformatf("%s: %0d of %0d records arrived, STAT word 4 counts %s, status bit 3 set at %s, loss records: %s",
                        name, arrived, expected, count_text(lost, "lost word"), count_text(loss_edges[0], "site edge"), losses));
      end else begin
        check(wrong == 0 && arrived == expected - lost_records && lost == plan.lost_words.size() && loss_edges[0] > 0 &&
              loss_words == lost && losses == plan_records,
              $sformatf("%s: %0d of %0d records arrived (%0d wrong), STAT word 4 counts %s, status bit 3 set at %s, loss records: %s; the rule loses %s, loss records: %s",
                        name, arrived, expected, wrong, count_text(lost, "lost word"), count_text(loss_edges[0], "site edge"),
                        losses, plan_losses, plan_records));
        foreach (plan.lost_words[j])
          scoreboard.lose_word(0, model[0].epoch, plan.word_pattern[plan.lost_words[j]], plan.word_index[plan.lost_words[j]]);
      end
      check(backlog_edges[0] == 0, $sformatf("%s: record FIFO full at %s, so the case does not hold", name,
                                             count_text(backlog_edges[0], "site edge")));
    endtask

    // Case A: a fail in lane 3 of word w at t = 4w + 3, the last vector of pattern 0 (stream 49,
    // position w), then a pattern 1 window of `cycles` vectors and the opening of pattern 2, which
    // is the word's deadline. The fault report gives word 1, and word 255 ends a full window.
    task automatic drain_deadline_edge_case(int word, int cycles);
      string name = $sformatf("drain deadline edge, word %0d, pattern 1 window of %s", word,
                              count_text(cycles, "vector"));
      fal_drain_plan plan;
      drain_case_start();
      plan = new(model[0]);
      for (int t = 0; t <= 4 * word + 3; t++)
        plan.add(t == 0, (t == 4 * word + 3) ? 16'h0002 : 16'h0);
      for (int t = 0; t < cycles; t++)
        plan.add(t == 0, 16'h0);
      for (int t = 0; t < 3; t++)
        plan.add(t == 0, 16'h0);
      drain_plan_push(name, plan);
      drain_case_finish(name, plan);
    endtask

    // Case B: odd streams of length 0, so window A's fails on channel 1 at t = 600, 608, ... 800
    // are 26 words of pattern A + 1 (stream 1, positions 150 to 200). Window B is too short to
    // reach them, so they complete when it closes, and window C of `cycles` vectors is all the
    // time they have before window D opens. At 27 vectors that is exactly the bound, and at 26
    // the last word is lost.
    task automatic drain_next_pattern_case(int cycles, int lost_expected = 0);
      string name = $sformatf("drain next pattern, window C of %0d vectors", cycles);
      fal_drain_plan plan;
      drain_case_start();
      for (int s = 1; s < 16 * model[0].interleave; s += 2)
        mbox_send(0, cmd_set_stream(s, 0, 0));
      plan = new(model[0]);
      for (int t = 0; t < 1024; t++)
        plan.add(t == 0, (t >= 600 && t <= 800 && t % 8 == 0) ? 16'h0002 : 16'h0);
      for (int t = 0; t < 100; t++)
        plan.add(t == 0, 16'h0);
      for (int t = 0; t < cycles; t++)
        plan.add(t == 0, 16'h0);
      for (int t = 0; t < 4; t++)
        plan.add(t == 0, 16'h0);
      scoreboard.loss_allowed = lost_expected > 0;
      drain_plan_push(name, plan, lost_expected);
      drain_case_finish(name, plan);
      scoreboard.loss_allowed = 0;
    endtask

    // The plan followed by a window of `cycles` vectors and the opening of the next, with the
    // drain losing `end_of_test_cycles` after each close
    function automatic fal_drain_plan with_window(fal_drain_plan plan, int cycles, int end_of_test_cycles);
      fal_drain_plan trial = new(model[0]);
      trial.first = plan.first;
      trial.fail = plan.fail;
      trial.close_at = plan.close_at;
      trial.end_of_test_cycles = end_of_test_cycles;
      for (int t = 0; t < cycles; t++)
        trial.add(t == 0, 16'h0);
      for (int t = 0; t < 4; t++)
        trial.add(t == 0, 16'h0);
      void'(trial.drain(1));
      return trial;
    endfunction

    // The shortest such window with which the rule's drain loses none of the plan's words, or -1
    function automatic int bound_window(fal_drain_plan plan, int end_of_test_cycles = 2);
      for (int cycles = 1; cycles < 40; cycles++)
        if (with_window(plan, cycles, end_of_test_cycles).lost_words.size() == 0)
          return cycles;
      return -1;
    endfunction

    // END_OF_TEST costs up to two cycles after its close, so the bound of the window after the
    // close must fall by one vector with one cycle. A window one vector short of the bound then
    // lets the drain lose the word that the plan names or nothing, and the plan with one cycle,
    // which loses nothing, is returned as the alternative.
    function automatic fal_drain_plan end_of_test_alternative(string name, fal_drain_plan plan, int window, int shorter);
      fal_drain_plan alternative;
      $display("bench: %s: bound of the window after the close %0d, %0d and %0d vectors with 2, 1 and 0 site cycles after it",
               name, window, bound_window(plan, 1), bound_window(plan, 0));
      check(bound_window(plan, 1) == window - 1,
            $sformatf("%s: the bound with one site cycle after the close is %0d vectors, the case is made for %0d", name,
                      bound_window(plan, 1), window - 1));
      if (shorter == 0)
        return null;
      alternative = with_window(plan, window - shorter, 1);
      check(alternative.lost_words.size() == 0,
            $sformatf("%s: the plan with one site cycle after the close loses %s", name,
                      count_text(alternative.lost_words.size(), "word")));
      return alternative;
    endfunction

    // Next-pattern words drained across END_OF_TEST. Window 0 fails on stream 1 (length 0) at
    // every t = 4w, so all 256 words of pattern 1 hold one record each and complete at the close.
    // The close comes with a vector of a train that runs on through it, and STAT word 5 shows
    // afterwards how many of the train were taken into window 0 (overrun) before it. The train
    // then runs for 250 cycles after the close, so that the drain passes group 15 while it still
    // reads the next-pattern flags, and window 2 lasts until the rule's bound for pattern 1, which
    // is due when window 3 opens.
    task automatic drain_end_of_test_case(int shorter = 0);
      string name = {"drain after END_OF_TEST, 256 next-pattern words", shorter ? ", window 2 one vector short" : ""};
      fal_drain_plan plan;
      fal_drain_plan alternative;
      int train = 150;
      int after_close = 250;
      int overrun_before;
      int overrun;
      int moved;
      int window;
      bit [31:0] value;
      drain_case_start();
      for (int s = 1; s < 16 * model[0].interleave; s += 2)
        mbox_send(0, cmd_set_stream(s, 0, 0));
      plan = new(model[0]);
      for (int t = 0; t < 1024; t++)
        plan.add(t == 0, (t % 4 == 0) ? 16'h0002 : 16'h0);
      foreach (plan.fail[i])
        push_vector(0, plan.first[i], plan.fail[i], 16'h0);
      for (int i = 0; i < train; i++)
        push_vector(0, 0, 16'h0, 16'h0);

      // END_OF_TEST once window 0 is in, then the close found from the overrun count
      overrun_before = model[0].overrun;
      while (fe_queue[0].size() > train - 10)
        @(posedge site_root[0]);
      mbox_send(0, cmd_op(OP_END_OF_TEST));
      fab_wait(30);
      stat_read(0, 5, value);
      overrun = value[31:16];
      check(fe_queue[0].size() > 0 && overrun > 0 && overrun < train,
            $sformatf("%s: %0d train vectors overrun before the close, %0d still queued", name, overrun, fe_queue[0].size()));
      // the model took the train as overrun until the command, the site only until the close
      moved = model[0].overrun - overrun_before - overrun;
      model[0].overrun -= moved;
      model[0].unframed += moved;

      for (int i = 0; i < overrun; i++)
        plan.add(0, 16'h0);
      plan.add_end_of_test();
      for (int i = 0; i < after_close; i++)
        plan.add(0, 16'h0);
      for (int i = 0; i < overrun + after_close - train; i++)
        push_vector(0, 0, 16'h0, 16'h0);

      window = bound_window(plan);
      check(window > 1, $sformatf("%s: no window 2 found at the bound", name));
      alternative = end_of_test_alternative(name, plan, window, shorter);
      window -= shorter;
      for (int t = 0; t < window; t++)
        plan.add(t == 0, 16'h0);
      for (int t = 0; t < 4; t++)
        plan.add(t == 0, 16'h0);
      $display("bench: %s: close with train vector %0d, window 2 of %s", name, overrun, count_text(window, "vector"));
      scoreboard.loss_allowed = shorter > 0;
      drain_plan_push(name, plan, shorter, 0);
      for (int i = plan.fail.size() - window - 4; i < plan.fail.size(); i++)
        push_vector(0, plan.first[i], plan.fail[i], 16'h0);
      drain_case_finish(name, plan, alternative);
      scoreboard.loss_allowed = 0;
    endtask

    // One next-pattern word written by the vector that END_OF_TEST closes its window with. A
    // train of one-vector windows holds the close off until the train ends, so the close comes
    // with the vector after it, at t = 1 of the last window, which fails on stream 17 (length 0)
    // in word 0 of the next pattern. Nothing else is left to drain, and the window after the close
    // lasts until the rule's bound for that word.
    task automatic drain_end_of_test_last_vector_case();
      string name = "drain after END_OF_TEST, next-pattern word of the closing vector";
      fal_drain_plan plan;
      fe_vector_t closing;
      int train = 80;
      int window;
      bit resp;
      bit ok;
      drain_case_start();
      for (int s = 1; s < 16 * model[0].interleave; s += 2)
        mbox_send(0, cmd_set_stream(s, 0, 0));
      plan = new(model[0]);
      for (int i = 0; i < train; i++)
        plan.add(1, 16'h0);
      plan.add(0, 16'h0002);
      plan.add_end_of_test();
      window = bound_window(plan);
      check(window > 1, $sformatf("%s: no window found at the bound", name));
      void'(end_of_test_alternative(name, plan, window, 0));
      for (int t = 0; t < window; t++)
        plan.add(t == 0, 16'h0);
      for (int t = 0; t < 4; t++)
        plan.add(t == 0, 16'h0);
      drain_plan_push(name, plan, 0, 0);
      for (int i = 0; i < train; i++)
        push_vector(0, 1, 16'h0, 16'h0);
      closing.valid = 1;
      closing.first = 0;
      closing.fail = 16'h0002;
      closing.mask = 16'h0;
      closing.end_of_test = 1;
      fe_queue[0].push_back(closing);
      for (int i = train + 2; i < plan.fail.size(); i++)
        push_vector(0, plan.first[i], plan.fail[i], 16'h0);

      // the command must reach the site while the train still opens windows
      while (fe_queue[0].size() > plan.fail.size() - 10)
        @(posedge site_root[0]);
      ahb_write(addr_mbox(0), cmd_op(OP_END_OF_TEST), resp);
      check(!resp, $sformatf("%s: END_OF_TEST got ERROR", name));
      mbox_wait_free(0, 20, ok);
      check(ok && fe_queue[0].size() > window + 4,
            $sformatf("%s: END_OF_TEST taken after the train, %0d vectors still queued", name, fe_queue[0].size()));
      $display("bench: %s: close after %0d one-vector windows, next window of %s", name, train,
               count_text(window, "vector"));
      drain_case_finish(name, plan);
    endtask

    // Cases of the two costs that the interface states exactly. Odd streams are of length 0, so
    // channel 1 always carries the next pattern and channel 0 the current one. Each case loses one
    // word by design, which is the cost's event, and its window of `cycles` vectors ends with the
    // open that is the deadline of the words read after the event.
    localparam int COST_OPEN_DROP = 0;
    localparam int COST_LOST_WRITE = 1;

    // COST_OPEN_DROP: window 0 leaves pattern 1 one next-pattern word in each of words 0 to 47,
    // window 1 is one vector long, and window 2 of 48 vectors gives them 47 site cycles, so the
    // open of window 3 drops word 47. Window 2 also fails in lane 3 of words 0 to 9 of pattern 2,
    // which wait behind pattern 1 and are read from the cycle after that open, so window 3 needs
    // 11 vectors.
    //
    // COST_LOST_WRITE: window 0 leaves pattern 1 words 0, 16 and 32 to 41, and window 1 is one
    // vector long. Window 2 reads word 0 at t = 1 and then writes pattern 3 into bank 1 at t = 2 to
    // 64, which holds the drain off word 16 until the write at t = 64 loses it. Words 32 to 41 are
    // read from t = 66, so window 2 needs 76 vectors.
    function automatic fal_drain_plan cost_traffic(int kind, int cycles);
      fal_drain_plan plan = new(model[0]);
      if (kind == COST_OPEN_DROP) begin
        for (int t = 0; t < 192; t++)
          plan.add(t == 0, (t % 4 == 0) ? 16'h0002 : 16'h0);
        plan.add(1, 16'h0);
        for (int t = 0; t < 48; t++)
          plan.add(t == 0, (t % 4 == 3 && t < 40) ? 16'h0001 : 16'h0);
      end else begin
        for (int t = 0; t < 168; t++)
          plan.add(t == 0, (t == 0 || t == 64 || t >= 128 && t % 4 == 0) ? 16'h0002 : 16'h0);
        plan.add(1, 16'h0);
      end
      for (int t = 0; t < cycles; t++)
        plan.add(t == 0, (kind == COST_LOST_WRITE && t >= 2 && t <= 64) ? 16'h0002 : 16'h0);
      for (int t = 0; t < 4; t++)
        plan.add(t == 0, 16'h0);
      void'(plan.drain(1));
      return plan;
    endfunction

    function automatic string plan_word(fal_drain_plan plan, int k);
      return $sformatf("pattern %0d word %0d", plan.word_pattern[k], plan.word_index[k]);
    endfunction

    // The case at its bound, where the rule with the cost added loses only the event's word, or
    // one vector short of it, where it loses the last word read after the event as well. Without
    // the cost the shorter window would lose nothing more, so the cost is what the case measures.
    task automatic drain_cost_case(int kind, int shorter);
      string event_name = (kind == COST_OPEN_DROP) ? "an open that drops a word" : "a word lost to a pattern n + 2 write";
      string event_word = (kind == COST_OPEN_DROP) ? "pattern 1 word 47" : "pattern 1 word 16";
      string last_word = (kind == COST_OPEN_DROP) ? "pattern 2 word 9" : "pattern 1 word 41";
      int window_number = (kind == COST_OPEN_DROP) ? 3 : 2;
      int bound_expected = (kind == COST_OPEN_DROP) ? 11 : 76;
      string name;
      fal_drain_plan plan;
      fal_drain_plan free_plan;
      int bound = -1;
      drain_case_start();
      for (int s = 1; s < 16 * model[0].interleave; s += 2)
        mbox_send(0, cmd_set_stream(s, 0, 0));
      for (int cycles = 1; cycles < 100 && bound < 0; cycles++)
        if (cost_traffic(kind, cycles).lost_words.size() <= 1)
          bound = cycles;
      name = $sformatf("drain cost of %s, window %0d of %s", event_name, window_number, count_text(bound - shorter, "vector"));

      plan = cost_traffic(kind, bound);
      check(bound == bound_expected && plan.lost_words.size() == 1 && plan_word(plan, plan.lost_words[0]) == event_word,
            $sformatf("%s: the rule's bound is %s with %s lost, the case is made for %0d with %s", name,
                      count_text(bound, "vector"), plan.lost_words.size() ? plan_word(plan, plan.lost_words[0]) : "no word",
                      bound_expected, event_word));
      plan = cost_traffic(kind, bound - 1);
      free_plan = cost_traffic(kind, bound - 1);
      if (kind == COST_OPEN_DROP)
        free_plan.open_drop_cycles = 0;
      else
        free_plan.lost_write_cycles = 0;
      void'(free_plan.drain(1));
      check(plan.lost_words.size() == 2 && plan_word(plan, plan.lost_words[1]) == last_word &&
            free_plan.lost_words.size() == 1,
            $sformatf("%s: one vector short of the bound the rule loses %s with the cost and %s without it, the case is made for 2 (%s) and 1",
                      name, count_text(plan.lost_words.size(), "word"), count_text(free_plan.lost_words.size(), "word"), last_word));

      plan = cost_traffic(kind, bound - shorter);
      scoreboard.loss_allowed = 1;
      drain_plan_push(name, plan, 1 + shorter);
      drain_case_finish(name, plan);
      scoreboard.loss_allowed = 0;
    endtask

    // Random windows of mixed lengths, a quarter of them one to three vectors long. Odd streams
    // are 0 to 6 long, so fails on odd channels mostly belong to the next pattern, and even
    // channels carry the current one. Fails are then dropped from the words that the rule's drain
    // at half its rate would lose, until it loses none. +seed=N picks the traffic.
    task automatic drain_random_case();
      string name;
      fal_drain_plan plan;
      fal_random random;
      int seed = 1;
      int windows = 60;
      int passes = 0;
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("drain_windows=%d", windows));
      name = $sformatf("drain random, seed %0d", seed);
      random = new(seed);
      drain_case_start();
      for (int s = 1; s < 16 * model[0].interleave; s += 2)
        mbox_send(0, cmd_set_stream(s, random.range(3), random.range(6)));
      plan = new(model[0]);

      for (int w = 0; w < windows; w++) begin
        int kind = random.range(99);
        int cycles = (kind < 25) ? random.range(3, 1) : (kind < 55) ? random.range(40, 4) : random.range(600, 41);
        bit [15:0] bits[$];
        for (int t = 0; t < cycles; t++)
          bits.push_back(16'h0);
        for (int i = random.range(cycles / 6); i > 0; i--)
          bits[random.range(cycles - 1)][2 * random.range(7) + 1] = 1'b1;
        for (int i = random.range(cycles / 24); i > 0; i--)
          bits[random.range(cycles - 1)][2 * random.range(7)] = 1'b1;
        // a fail in the window's last vector, whose word completes at or just before the close
        if (random.range(2) == 0)
          bits[cycles - 1][2 * random.range(7)] = 1'b1;
        foreach (bits[t])
          plan.add(t == 0, bits[t]);
      end

      while (plan.drain(2) > 0) begin
        plan.remove_lost(random);
        passes++;
      end
      $display("bench: %s: %0d windows, fails dropped in %0d passes", name, windows, passes);
      drain_plan_push(name, plan);
      drain_case_finish(name, plan);
    endtask

    // Cases of the group search. In each, a complete unread word waits in a group that the drain
    // must still find after a close or an open, and the site must drain it in time.

    // STAT word 0 bit 4 set in a read that starts within `limit` fabric cycles
    task automatic expect_drained(string name, string since, int limit);
      loop_state_t state;
      longint start = fab_cycle;
      state.flag = 0;
      while (!state.flag && fab_cycle - start < limit) begin
        stat_read(0, 0, state.value);
        state.flag = state.value[4];
      end
      state.count = int'(fab_cycle - start);
      check(state.flag, $sformatf("%s: site 0 not drained within %0d fabric cycles of %s (STAT0 %08h)", name, limit,
                                  since, state.value));
      if (state.flag)
        $display("bench: %s: drained within %0d fabric cycles of %s", name, state.count, since);
    endtask

    // One fail record of site 0 read from the fail memory within `limit` fabric cycles. The
    // reader frees and rereads in rounds, which can take a few hundred cycles behind a stream of
    // records.
    task automatic expect_record(string name, int pattern, int stream, int position, int limit);
      string key = scoreboard.key_of(0, model[0].epoch, pattern % 512, stream, position);
      string text = $sformatf("pattern %0d stream %0d position %0d", pattern, stream, position);
      loop_state_t state;
      state.flag = scoreboard.index.exists(key);
      check(state.flag, $sformatf("%s: the model holds no fail of %s", name, text));
      if (!state.flag)
        return;
      state.count = 0;
      while (!scoreboard.seen[scoreboard.index[key]] && state.count < limit) begin
        fab_wait(1);
        state.count++;
      end
      check(scoreboard.seen[scoreboard.index[key]],
            $sformatf("%s: no record of %s read from the fail memory within %0d fabric cycles", name, text, limit));
    endtask

    // The site closed its window with the vector at t = `closing`, which the model learns only
    // now. The `after` vectors behind it were unframed, so their fails leave the scoreboard, whose
    // latest entries they are, and the counts.
    task automatic close_model_late(string name, int closing, int after, int fails_after);
      int removed = 0;
      while (scoreboard.expected.size() > 0) begin
        fail_expect_t e = scoreboard.expected[$];
        if (e.site != 0 || e.epoch != model[0].epoch || e.pattern < model[0].pattern || e.cycle <= closing)
          break;
        check(!scoreboard.seen[$], $sformatf("%s: record of the unframed vector t = %0d", name, e.cycle));
        scoreboard.index.delete(scoreboard.key_of(0, e.epoch, e.pattern % 512, e.stream, e.position));
        void'(scoreboard.expected.pop_back());
        void'(scoreboard.seen.pop_back());
        removed++;
      end
      check(removed == fails_after, $sformatf("%s: %0d fails after the close taken back, %0d expected", name, removed,
                                              fails_after));
      model[0].fails_seen -= removed;
      model[0].records -= removed;
      model[0].unframed += after;
      model[0].command(cmd_op(OP_END_OF_TEST));
    endtask

    // One try of the case below: windows A and B, END_OF_TEST aimed at vector `target` of B
    task automatic close_write_try(string name, fal_drain_plan plan, int length, int target, inout close_aim_t aim);
      bit [31:0] value;
      bit resp;
      bit ok;
      int unframed;
      int pattern;
      int after;
      int fails_after;
      bit hit;
      stat_read(0, 5, value);
      unframed = value[15:0];
      for (int t = 0; t < 1024; t++)
        push_vector(0, t == 0, (t == 800) ? 16'h0002 : 16'h0, 16'h0);
      for (int t = 0; t < length; t++)
        push_vector(0, t == 0, (t % 4 == 1 || t % 4 == 2) ? 16'h0001 : 16'h0, 16'h0);

      // The fail memory reader pauses here, because its bursts would delay the write by a
      // varying time.
      fm_reader_stop();
      while (fe_queue[0].size() > length - target + aim.lead)
        @(posedge site_root[0]);
      ahb_write(addr_mbox(0), cmd_op(OP_END_OF_TEST), resp);
      check(!resp, $sformatf("%s: END_OF_TEST got ERROR", name));
      mbox_wait_free(0, 20, ok);
      check(ok, $sformatf("%s: END_OF_TEST not taken", name));
      fm_reader_on = 1;
      pattern = model[0].pattern;

      // The rule reads word 200 three cycles after the close, which comes before the busy fall,
      // and the STAT copy is at most 24 fabric cycles old.
      expect_drained(name, "the busy fall of END_OF_TEST", 40);
      expect_record(name, pattern, 1, 200, 1000);

      // the closing vector from those left unframed
      wait_queues_empty(4'h1);
      site_wait(0, 4);
      fab_wait(30);
      stat_read(0, 5, value);
      after = (value[15:0] - unframed) & 16'hFFFF;
      aim.closing = length - 1 - after;
      check(aim.closing > 0, $sformatf("%s: END_OF_TEST taken before window B, %0d vectors unframed", name, after));
      fails_after = 0;
      for (int t = aim.closing + 1; t < length; t++)
        fails_after += (t % 4 == 1 || t % 4 == 2);
      close_model_late(name, aim.closing, after, fails_after);

      for (int t = 0; t < 1024; t++)
        plan.add(t == 0, (t == 800) ? 16'h0002 : 16'h0);
      for (int t = 0; t < length; t++) begin
        plan.add(t == 0, (t % 4 == 1 || t % 4 == 2) ? 16'h0001 : 16'h0);
        if (t == aim.closing)
          plan.add_end_of_test();
      end
      hit = aim.closing % 4 == 1 || aim.closing % 4 == 2;
      $display("bench: %s: try %0d, END_OF_TEST taken with t = %0d, which %0s", name, aim.tries + 1, aim.closing,
               hit ? "fails" : "does not fail");
      aim.hits += hit;
      aim.lead += aim.closing - target;
    endtask

    // END_OF_TEST taken with a vector that fails in the pattern it closes. Window A fails only on
    // channel 1 at t = 800, which leaves word 200 (group 12) to pattern B, and window B fails on
    // channel 0 at t mod 4 = 1 and 2 (streams 16 and 32). END_OF_TEST is aimed at t = 141 of B
    // (word 35, group 2), so the drain leaves group 2 in the cycle after the close and must go on
    // to word 200. The site's own cycle of the command shows only afterwards, in STAT word 5,
    // so a close with a vector that does not fail is tried again with the aim moved by the miss.
    // Each further try opens the pattern after the next one, which drops nothing from a drained
    // site, and a last open is the deadline of the last pattern B.
    task automatic drain_close_write_case();
      string name = "drain after END_OF_TEST taken with a failing vector";
      int length = 200;
      int target = 141;
      close_aim_t aim;
      fal_drain_plan plan;
      drain_case_start();
      for (int s = 1; s < 16 * model[0].interleave; s += 2)
        mbox_send(0, cmd_set_stream(s, 0, 0));
      plan = new(model[0]);

      // the command reaches the site six vectors after the write starts at 7.142 ns
      aim.lead = 6;
      aim.hits = 0;
      aim.tries = 0;
      while (aim.hits == 0 && aim.tries < 4) begin
        close_write_try(name, plan, length, target, aim);
        aim.tries++;
      end
      check(aim.hits > 0, $sformatf("%s: no END_OF_TEST taken with a failing vector in %0d tries", name, aim.tries));

      for (int t = 0; t < 4; t++) begin
        push_vector(0, t == 0, 16'h0, 16'h0);
        plan.add(t == 0, 16'h0);
      end
      drain_plan_push(name, plan, 0, 0);
      drain_case_finish(name, plan);
    endtask

    // The plan's own drain writes one record a cycle and reads no word ahead of them, so where
    // the rule's drain gives other losses, the case names them: words `first` to `last` of
    // `pattern`.
    function automatic void plan_lose(fal_drain_plan plan, int pattern, int first, int last);
      foreach (plan.word_pattern[k])
        if (plan.word_pattern[k] == pattern && plan.word_index[k] >= first && plan.word_index[k] <= last)
          plan.lost_words.push_back(k);
    endfunction

    // An open after END_OF_TEST that drops words in the bank of the next pattern. Window 0 leaves
    // one next-pattern record in each of the 256 words of pattern 1 (stream 1), window 1 is one
    // vector, and window 2 of 110 vectors writes words 0 and 25 of pattern 3 (channel 1 at t = 0
    // and 100). END_OF_TEST closes window 2 in the pause after it, and the open of pattern 4
    // drops what is left of pattern 1 in bank 1, which pattern 3 shares. Words 0 and 25 of pattern
    // 3 must be read right after that open and not wait for the open of pattern 5.
    //
    // Losses: the pattern 3 write at t = 0 of window 2 loses word 0 of pattern 1 before its words
    // complete. From t = 1 the drain reads one pattern 1 word a cycle but at t = 100, where the
    // vector writes bank 1, and the close costs the older pattern no cycle. The open after a pause
    // of P cycles therefore drops words 109 + P to 255, and one loss record names pattern 1 with
    // 148 - P words.
    task automatic drain_open_after_close_case();
      string name = "drain after an open that drops words past END_OF_TEST";
      int pause = 40;
      int window4 = 600;
      int pause5 = 30;
      fal_drain_plan plan;
      bit resp;
      bit ok;
      drain_case_start();
      for (int s = 1; s < 16 * model[0].interleave; s += 2)
        mbox_send(0, cmd_set_stream(s, 0, 0));
      plan = new(model[0]);
      for (int t = 0; t < 1024; t++)
        plan.add(t == 0, (t % 4 == 0) ? 16'h0002 : 16'h0);
      plan.add(1, 16'h0);
      for (int t = 0; t < 110; t++)
        plan.add(t == 0, (t == 0 || t == 100) ? 16'h0002 : 16'h0);
      plan.add_end_of_test();
      foreach (plan.fail[i])
        push_vector(0, plan.first[i], plan.fail[i], 16'h0);
      idle_cycles(0, pause);
      for (int t = 0; t < window4; t++) begin
        push_vector(0, t == 0, 16'h0, 16'h0);
        plan.add(t == 0, 16'h0);
      end
      idle_cycles(0, pause5);
      for (int t = 0; t < 4; t++) begin
        push_vector(0, t == 0, 16'h0, 16'h0);
        plan.add(t == 0, 16'h0);
      end
      plan.analyse();
      plan.lost_words.delete();
      plan_lose(plan, 1, 0, 0);
      plan_lose(plan, 1, 109 + pause, 255);
      scoreboard.loss_allowed = 1;

      // END_OF_TEST 16 cycles into the pause, which leaves it some ten cycles before the open,
      // with the bus free of the fail memory reader
      fm_reader_stop();
      while (fe_queue[0].size() > pause + window4 + pause5 + 4)
        @(posedge site_root[0]);
      site_wait(0, 16);
      ahb_write(addr_mbox(0), cmd_op(OP_END_OF_TEST), resp);
      check(!resp, $sformatf("%s: END_OF_TEST got ERROR", name));
      mbox_wait_free(0, 20, ok);
      check(ok && fe_queue[0].size() > window4 + pause5 + 4,
            $sformatf("%s: END_OF_TEST not taken in the pause, %0d vectors still queued", name, fe_queue[0].size()));
      model[0].command(cmd_op(OP_END_OF_TEST));
      fm_reader_on = 1;

      // The rule reads words 0 and 25 one and two cycles after the open, and the STAT copy is at
      // most 24 fabric cycles old.
      while (fe_queue[0].size() > window4 - 1 + pause5 + 4)
        @(posedge site_root[0]);
      expect_drained(name, "the open of pattern 4", 100);
      check(fe_queue[0].size() > pause5 + 4, $sformatf("%s: pattern 5 opened before the site drained", name));
      expect_record(name, 3, 1, 0, 1000);
      expect_record(name, 3, 1, 25, 1000);
      $display("bench: %s: pause of %0d cycles, the rule loses %0d words of pattern 1", name, pause,
               plan.lost_words.size());
      drain_case_finish(name, plan);
      scoreboard.loss_allowed = 0;
    endtask

    // Two opens in successive cycles, the first dropping words of pattern 0 in groups 6 to 15.
    // Window 0 fails on the even channels from t = 400, so words 100 to 255 of pattern 0 hold 32
    // records each and cannot be read while the window writes their bank. Window 1 of 30 vectors
    // leaves word 5 of pattern 2 (channel 1 at t = 20), window 2 is one vector and window 3 opens
    // in the cycle after it. Word 5 must be read after that open, not lost at its deadline, the
    // open of pattern 4 600 cycles later.
    //
    // Losses: the drain reads words 100 to 102 at t = 0 to 2 of window 1 and then waits with three
    // words of records in flight, so the open of pattern 2 drops words 103 to 255, and one loss
    // record names pattern 0 with 153 words.
    task automatic drain_open_pair_case();
      string name = "drain after two opens in successive cycles";
      int window3 = 600;
      fal_drain_plan plan;
      drain_case_start();
      for (int s = 1; s < 16 * model[0].interleave; s += 2)
        mbox_send(0, cmd_set_stream(s, 0, 0));
      plan = new(model[0]);
      for (int t = 0; t < 1024; t++)
        plan.add(t == 0, (t >= 400) ? 16'h5555 : 16'h0);
      for (int t = 0; t < 30; t++)
        plan.add(t == 0, (t == 20) ? 16'h0002 : 16'h0);
      plan.add(1, 16'h0);
      for (int t = 0; t < window3; t++)
        plan.add(t == 0, 16'h0);
      for (int t = 0; t < 4; t++)
        plan.add(t == 0, 16'h0);
      foreach (plan.fail[i])
        push_vector(0, plan.first[i], plan.fail[i], 16'h0);
      plan.analyse();
      plan.lost_words.delete();
      plan_lose(plan, 0, 103, 255);
      scoreboard.loss_allowed = 1;

      // The last of the 96 records of words 100 to 102 leaves some 70 site cycles after the open,
      // with word 5 behind it, and the STAT copy is at most 24 fabric cycles old.
      while (fe_queue[0].size() > window3 - 1 + 4)
        @(posedge site_root[0]);
      expect_drained(name, "the open of pattern 3", 120);
      check(fe_queue[0].size() > 4, $sformatf("%s: pattern 4 opened before the site drained", name));
      expect_record(name, 2, 1, 5, 1000);
      drain_case_finish(name, plan);
      scoreboard.loss_allowed = 0;
    endtask

    task automatic test_drain_search();
      drain_close_write_case();
      drain_open_after_close_case();
      drain_open_pair_case();
      scoreboard.final_check(stat_lost);
    endtask

    task automatic test_drain_deadline_edge();
      drain_deadline_edge_case(1, 1);
      drain_deadline_edge_case(1, 2);
      drain_deadline_edge_case(255, 1);
      scoreboard.final_check(stat_lost);
    endtask

    task automatic test_drain_next_pattern();
      drain_next_pattern_case(27);
      drain_next_pattern_case(26, 1);
      drain_next_pattern_case(30);
      drain_next_pattern_case(40);
      drain_next_pattern_case(60);
      drain_next_pattern_case(80);
      scoreboard.final_check(stat_lost);
    endtask

    task automatic test_drain_end_of_test();
      drain_end_of_test_case();
      drain_end_of_test_case(1);
      drain_end_of_test_last_vector_case();
      scoreboard.final_check(stat_lost);
    endtask

    task automatic test_drain_random();
      drain_random_case();
      scoreboard.final_check(stat_lost);
    endtask

    // Sign-off's bench list allows twelve runs, so one run takes the overtake case and then the
    // deadline cases.
    task automatic test_drain();
      test_overtake();
      drain_deadline_edge_case(1, 1);
      drain_deadline_edge_case(1, 2);
      drain_deadline_edge_case(255, 1);
      drain_next_pattern_case(27);
      drain_next_pattern_case(26, 1);
      drain_next_pattern_case(30);
      drain_next_pattern_case(40);
      drain_next_pattern_case(60);
      drain_next_pattern_case(80);
      drain_end_of_test_case();
      drain_end_of_test_case(1);
      drain_end_of_test_last_vector_case();
      test_drain_costs_cases();
      drain_close_write_case();
      drain_open_after_close_case();
      drain_open_pair_case();
      drain_random_case();
      scoreboard.final_check(stat_lost);
    endtask

    task automatic test_drain_costs_cases();
      drain_cost_case(COST_OPEN_DROP, 0);
      drain_cost_case(COST_OPEN_DROP, 1);
      drain_cost_case(COST_LOST_WRITE, 0);
      drain_cost_case(COST_LOST_WRITE, 1);
    endtask

    task automatic test_drain_costs();
      drain_end_of_test_case();
      drain_end_of_test_case(1);
      drain_end_of_test_last_vector_case();
      test_drain_costs_cases();
      scoreboard.final_check(stat_lost);
    endtask

    // Clear runs

    // Records reach a site's FIFO only while the fail memory is full, one for each slot that
    // the bench reads and frees, so every write shows at the pins as status bit 2 rising two
    // edges after it. Status bit 3 falls two edges after a clear, which places the clear in its
    // cycle, unless a word is lost in that very cycle and keeps the bit set.
    longint blocked_edge[4];
    int blocked_records[4];
    int writes_blocked[4];
    longint reader_edge[4];
    bit clear_placed[4];
    int clear_hits[COUNT_KINDS];
    int record_hits[2];
    longint clear_cycles[4][$];
    stat3_read_t stat3_reads[$];
    int writes_before[4];
    int last_recipient = 3;
    int delay_seen[4][COUNT_KINDS];
    int delay_base[4][3];
    int delay_driven[4];
    clear_write_t batch_clears[$];
    longint batch_start[4];
    longint batch_free_end = -1;
    int batch_spacers = 0;
    longint kill_push_edge;
    int clear_latency[4] = '{-1, -1, -1, -1};
    int write_latency = -1;
    real spacer_offset = -1.0;
    real push_offset = -1.0;
    int unplaced = 0;
    int record_meets = 0;

    function automatic longint edge_at_fab(int n, longint cycle);
      longint i = cycle - fab_log_base;
      if (fab_log_base < 0 || i < 0 || i >= fab_log[n].size())
        return -1;
      return fab_log[n][i];
    endfunction

    task automatic clear_start();
      scoreboard.loss_allowed = 1;
      for (int n = 0; n < 4; n++) begin
        model[n].timed_counts = 1;
        clear_placed[n] = 1;
        for (int k = 0; k < COUNT_KINDS; k++)
          delay_seen[n][k] = -1;
      end
      for (int k = 0; k < COUNT_KINDS; k++)
        clear_hits[k] = 0;
      record_hits = '{0, 0};
    endtask

    // Pattern 0 on every site, dense in words 0 to 24 and with one fail in each later word, so
    // that the fail memory and every record FIFO fill while the drain still holds words of
    // pattern 0. Channel 0 at phase 0 is stream 0, which lies wholly in the next pattern.
    task automatic clear_fill();
      for (int n = 0; n < 4; n++) begin
        mbox_send(n, cmd_set_stream(0, 1, 0));
        for (int t = 0; t < 1024; t++)
          push_vector(n, t == 0, (t < 100) ? ((t % 4 == 0) ? 16'hFFFE : 16'hFFFF) : (t % 4 == 1) ? 16'h0002 : 16'h0,
                      16'h0);
      end
      wait_fm_count(4096);
      wait_blocked();
    endtask

    // Every record FIFO stays full behind the full fail memory. The records written so far are
    // all fail records, since no word has been lost yet.
    task automatic wait_blocked();
      loop_state_t state;
      bit [31:0] value;
      wait_queues_empty();
      state.count = 0;
      state.stable = 0;
      while (state.stable < 8 && state.count < 400) begin
        site_wait(0, 10);
        state.flag = 1;
        for (int n = 0; n < 4; n++)
          if (!fe_status[n][2])
            state.flag = 0;
        state.stable = state.flag ? state.stable + 1 : 0;
        state.count++;
      end
      check(state.stable >= 8, "record FIFOs not all full behind the full fail memory");
      clear_logging = 1;
      fab_wait(40);
      for (int n = 0; n < 4; n++) begin
        blocked_edge[n] = site_edge[n];
        stat_read(n, 3, value);
        blocked_records[n] = value[15:0];
        stat_read(n, 4, value);
        check(value == 0 && !fe_status[n][3], $sformatf("site %0d lost words while filling (STAT4 %0d)", n, value));
      end
      $display("bench: every record FIFO full, %0d %0d %0d %0d records written", blocked_records[0], blocked_records[1],
               blocked_records[2], blocked_records[3]);
    endtask

    task automatic read_oldest_slot();
      bit [31:0] data;
      bit resp;
      int waits;
      ahb_read(ADDR_WINDOW + 16'(4 * (fm_rptr % 4096)), data, resp, waits);
      check(!resp, $sformatf("fail memory read of slot %0d got ERROR", fm_rptr % 4096));
      scoreboard.observe(data);
      fm_records_read++;
    endtask

    task automatic note_writes();
      for (int n = 0; n < 4; n++)
        writes_before[n] = status_rise2[n].size();
    endtask

    // Exactly one site writes one record for a freed slot, and every FIFO is full again.
    task automatic wait_one_write();
      loop_state_t state;
      state.count = 0;
      state.flag = 0;
      while (!state.flag && state.count < 100) begin
        site_wait(0, 2);
        state.last = 0;
        for (int n = 0; n < 4; n++)
          state.last += status_rise2[n].size() - writes_before[n];
        state.flag = state.last > 0;
        for (int n = 0; n < 4; n++)
          if (!fe_status[n][2])
            state.flag = 0;
        state.count++;
      end
      site_wait(0, 8);
      state.last = 0;
      for (int n = 0; n < 4; n++)
        if (status_rise2[n].size() != writes_before[n]) begin
          state.last += status_rise2[n].size() - writes_before[n];
          last_recipient = n;
        end
      check(state.last == 1, $sformatf("%0d record writes for one freed slot", state.last));
      for (int n = 0; n < 4; n++)
        check(fe_status[n][2], $sformatf("site %0d record FIFO not full again after a freed slot", n));
    endtask

    task automatic free_one_slot();
      read_oldest_slot();
      fm_rptr = (fm_rptr + 1) % 8192;
      note_writes();
      reg_write(ADDR_FM_RPTR, 32'(fm_rptr));
      wait_one_write();
    endtask

    // Counting delays. A stop freezes the counters after its last gated edge, and the site takes
    // a vector at every edge up to that one, so the counts still missing while it is stopped are
    // those of the vectors on their way to the counters. Mode per site: 0 one fail each,
    // 1 plain, 2 overrun, 3 unframed.
    task automatic measure_delays(int mode[4], bit open_window);
      bit [31:0] value;
      for (int n = 0; n < 4; n++)
        site_wait_idle(n);
      fab_wait(40);
      for (int n = 0; n < 4; n++) begin
        stat_read(n, 1, value);
        delay_base[n][0] = value[15:0];
        stat_read(n, 2, value);
        delay_base[n][1] = value[15:0];
        stat_read(n, 5, value);
        delay_base[n][2] = value;
        delay_driven[n] = fe_driven[n];
      end
      for (int n = 0; n < 4; n++)
        for (int i = 0; i < 80; i++)
          push_vector(n, open_window && i == 0, (mode[n] == 0) ? 16'h0020 : 16'h0, 16'h0);
      site_wait(0, 24);
      reg_write(ADDR_CTRL, 32'hF);
      site_wait(0, 12);
      fab_wait(40);
      for (int n = 0; n < 4; n++) begin
        int driven = fe_driven[n] - delay_driven[n];
        check(fe_status[n][1] && fe_queue[n].size() > 0, $sformatf("site %0d not stopped in the middle of its vectors", n));
        stat_read(n, 1, value);
        delay_seen[n][COUNT_VECTORS] = driven - ((value[15:0] - delay_base[n][0]) & 16'hFFFF);
        stat_read(n, 2, value);
        if (mode[n] == 0)
          delay_seen[n][COUNT_FAILS] = driven - ((value[15:0] - delay_base[n][1]) & 16'hFFFF);
        stat_read(n, 5, value);
        if (mode[n] == 2)
          delay_seen[n][COUNT_OVERRUN] = driven - ((value[31:16] - delay_base[n][2][31:16]) & 16'hFFFF);
        if (mode[n] == 3)
          delay_seen[n][COUNT_UNFRAMED] = driven - ((value[15:0] - delay_base[n][2][15:0]) & 16'hFFFF);
      end
      reg_write(ADDR_CTRL, 32'h0);
      wait_queues_empty();
      for (int n = 0; n < 4; n++)
        site_wait(n, 12);
    endtask

    // A delay is a property of the partition, so every site that measured it must agree.
    task automatic set_delay(int kind, string name);
      loop_state_t state;
      state.last = -1;
      for (int n = 0; n < 4; n++)
        if (delay_seen[n][kind] != -1) begin
          if (state.last == -1)
            state.last = delay_seen[n][kind];
          check(delay_seen[n][kind] == state.last, $sformatf("%s counted %0d edges after the vector at site %0d, %0d at another",
                                                              name, delay_seen[n][kind], n, state.last));
        end
      check(state.last >= 0 && state.last <= 8, $sformatf("%s counted %0d edges after the vector", name, state.last));
      for (int n = 0; n < 4; n++)
        model[n].count_delay[kind] = state.last;
      $display("bench: %s counted %0d site edges after the vector is taken", name, state.last);
    endtask

    // A fail of stream 0 at t = 4w of window 1 is next-pattern data for word w of bank 0, where
    // pattern 0 still holds an undrained fail, so that word is lost. Vectors pad up to t = 4w.
    task automatic push_kill(int n, int wait_cycles = 0);
      int t = model[n].cycle + 1;
      check(fe_queue[n].size() == 0 && model[n].window_open && model[n].pattern == 1,
            $sformatf("site %0d not idle in window 1 before a lost word", n));
      while (t % 4 != 0 || t < 120) begin
        push_vector(n, 0, 16'h0, 16'h0);
        t++;
      end
      idle_cycles(n, wait_cycles);
      push_vector(n, 0, 16'h0001, 16'h0);
      check(t >= 100 && t < 1024, $sformatf("site %0d lost word at t = %0d, outside the single fails of pattern 0", n, t));
    endtask

    // The first lost word of sites with status bit 3 clear gives the cycle of a loss.
    task automatic measure_loss_delay();
      longint kill[4];
      for (int n = 0; n < 4; n++)
        push_kill(n);
      wait_queues_empty();
      for (int n = 0; n < 4; n++)
        site_wait(n, 16);
      for (int n = 0; n < 4; n++) begin
        kill[n] = model[n].vector_cycle;
        foreach (status_rise3[n][i])
          if (status_rise3[n][i] > kill[n] && delay_seen[n][COUNT_LOST] == -1)
            delay_seen[n][COUNT_LOST] = int'(status_rise3[n][i] - 2 - kill[n]);
      end
      set_delay(COUNT_LOST, "lost words");
      for (int n = 0; n < 4; n++)
        model[n].count_event(COUNT_LOST, kill[n], 1);
    endtask

    // a loss of unknown size at a window opening, placed by status bit 3 rising
    task automatic note_opening_loss(int n, longint since);
      foreach (status_rise3[n][i])
        if (status_rise3[n][i] > since)
          model[n].count_event(COUNT_LOST, status_rise3[n][i] - 2 - model[n].count_delay[COUNT_LOST], -1);
    endtask

    // Runs one batch: with `free` the slot read last is freed, then `spacers` idle cycles, then a
    // CLEAR_COUNTERS to each site in `order`. Vectors that the caller queued start with it.
    task automatic run_clear_batch(bit free, int spacers, int order[$]);
      ahb_xfer_t x[$];
      int first = 0;
      batch_clears.delete();
      batch_spacers = spacers;
      if (free) begin
        x.push_back(ahb_make(1, ADDR_FM_RPTR, 32'(fm_rptr)));
        for (int i = 0; i < spacers; i++)
          x.push_back(ahb_make(0, ADDR_ID));
        first = x.size();
      end
      foreach (order[k])
        x.push_back(ahb_make(1, addr_mbox(order[k]), cmd_op(OP_CLEAR_COUNTERS)));
      note_writes();
      for (int n = 0; n < 4; n++)
        batch_start[n] = site_edge[n];
      ahb_acquire();
      ahb_run(x);
      ahb_release();
      if (free) begin
        check(!x[0].resp && x[0].waits == 2, $sformatf("FM_RPTR write in a clear batch: resp %0d, %0d waits", x[0].resp,
                                                       x[0].waits));
        batch_free_end = x[0].done_cycle + 1;
      end
      foreach (order[k]) begin
        clear_write_t c;
        check(!x[first + k].resp, $sformatf("CLEAR_COUNTERS to MBOX %0d got ERROR", order[k]));
        c.site = order[k];
        c.start = batch_start[c.site];
        c.written = edge_at_fab(c.site, x[first + k].done_cycle + 1);
        c.busy = -1;
        batch_clears.push_back(c);
      end
      foreach (batch_clears[i]) begin
        bit ok;
        mbox_wait_free(batch_clears[i].site, 20, ok);
        check(ok, $sformatf("MBOX %0d CLEAR_COUNTERS not taken in time", batch_clears[i].site));
        batch_clears[i].busy = site_edge[batch_clears[i].site];
        model[batch_clears[i].site].command(cmd_op(OP_CLEAR_COUNTERS));
      end
    endtask

    // Places one clear of the batch in its cycle, or returns -1.
    function automatic longint locate_clear(clear_write_t c);
      int n = c.site;
      longint found = -1;
      int candidates = 0;
      foreach (status_fall3[n][i]) begin
        longint e = status_fall3[n][i];
        if (e > c.start && e < c.written)
          return -1;
        if (found < 0 && e >= c.written && e <= c.busy + 12)
          found = e - 2;
      end
      if (found >= 0)
        return found;
      foreach (model[n].count_events[i]) begin
        count_event_t e = model[n].count_events[i];
        longint at = e.cycle + model[n].count_delay[e.kind];
        if (e.kind == COUNT_LOST && e.count != 0 && at > c.written && at <= c.busy + 10) begin
          found = at;
          candidates++;
        end
      end
      return (candidates == 1) ? found : -1;
    endfunction

    // Every clear of the last batch placed, the models cleared in those cycles, and the events
    // that met a clear in its cycle counted by kind.
    task automatic place_clears();
      for (int n = 0; n < 4; n++)
        site_wait(n, 14);
      foreach (batch_clears[i]) begin
        clear_write_t c = batch_clears[i];
        int n = c.site;
        longint cycle = locate_clear(c);
        bit hit[COUNT_KINDS];
        if (cycle < 0) begin
          clear_placed[n] = 0;
          unplaced++;
          $display("bench: site %0d clear written at edge %0d could not be placed", n, c.written);
          continue;
        end
        model[n].clear_counters_at(cycle);
        clear_placed[n] = 1;
        clear_cycles[n].push_back(cycle);
        clear_latency[n] = int'(cycle - c.written);
        for (int k = 0; k < COUNT_KINDS; k++)
          hit[k] = 0;
        foreach (model[n].count_events[j])
          if (model[n].count_events[j].count != 0 &&
              model[n].count_events[j].cycle + model[n].count_delay[model[n].count_events[j].kind] == cycle)
            hit[model[n].count_events[j].kind] = 1;
        for (int k = 0; k < COUNT_KINDS; k++)
          clear_hits[k] += hit[k];
      end
    endtask

    // STAT words 1 to 5 and status bit 3 against the model while the site is quiet. Word 3 is
    // checked once the records are known, unless `records_known` is set.
    task automatic check_placed_stats(int n, bit records_known);
      bit [31:0] value;
      count_state_t state;
      if (!clear_placed[n])
        return;
      state = model[n].counts_from(model[n].clear_cycle);
      stat_read(n, 1, value);
      check(value[15:0] == 16'(model[n].vectors), $sformatf("site %0d STAT1 vectors %0d after its clear, model %0d", n,
                                                            value[15:0], 16'(model[n].vectors)));
      stat_read(n, 2, value);
      check(value[15:0] == 16'(model[n].fails_seen), $sformatf("site %0d STAT2 fails %0d after its clear, model %0d", n,
                                                               value[15:0], 16'(model[n].fails_seen)));
      stat_read(n, 3, value);
      if (records_known) begin
        check(value[15:0] == 16'(model[n].written), $sformatf("site %0d STAT3 records %0d after its clear, model %0d", n,
                                                              value[15:0], 16'(model[n].written)));
      end else begin
        stat3_read_t r;
        r.site = n;
        r.cycle = model[n].clear_cycle;
        r.value = value[15:0];
        r.writes = status_rise2[n].size();
        stat3_reads.push_back(r);
      end
      if (!state.unknown) begin
        stat_read(n, 4, value);
        check(value[15:0] == 16'(model[n].lost_words), $sformatf("site %0d STAT4 lost words %0d after its clear, model %0d",
                                                                 n, value[15:0], model[n].lost_words));
        check(fe_status[n][3] == model[n].loss, $sformatf("site %0d status bit 3 is %0d after its clear, model %0d", n,
                                                          fe_status[n][3], model[n].loss));
      end
      stat_read(n, 5, value);
      check(value[15:0] == 16'(model[n].unframed), $sformatf("site %0d STAT5 unframed %0d after its clear, model %0d", n,
                                                             value[15:0], 16'(model[n].unframed)));
      check(value[31:16] == 16'(model[n].overrun), $sformatf("site %0d STAT5 overrun %0d after its clear, model %0d", n,
                                                             value[31:16], 16'(model[n].overrun)));
    endtask

    // The end of a clear run: traffic stops and the fail memory is read out. Each site's records
    // arrive in the order of its FIFO, so the n-th write seen while blocked is its record at
    // position (records written before) + n, and every later record came after every clear.
    task automatic clear_finish();
      bit [31:0] value;
      for (int n = 0; n < 4; n++) begin
        writes_blocked[n] = status_rise2[n].size();
        reader_edge[n] = site_edge[n];
      end
      clear_logging = 0;
      end_of_test_all();
      fm_reader_on = 1;
      fm_read_until_quiet();
      for (int n = 0; n < 4; n++)
        wait_drained(n);
      fm_reader_stop();
      fm_read_until_quiet(100);

      for (int n = 0; n < 4; n++) begin
        int known = blocked_records[n] + writes_blocked[n];
        check(scoreboard.site_log[n].size() >= known,
              $sformatf("site %0d delivered %0d records, %0d were written before the read-out", n,
                        scoreboard.site_log[n].size(), known));
        for (int i = 0; i < blocked_records[n] && i < scoreboard.site_log[n].size(); i++) begin
          check(!scoreboard.site_log[n][i][29], $sformatf("site %0d record %0d, written while filling, is a loss record", n, i));
          model[n].count_event(COUNT_RECORDS, blocked_edge[n] - 1, 1);
        end
        for (int i = blocked_records[n]; i < scoreboard.site_log[n].size(); i++) begin
          bit fail_record = !scoreboard.site_log[n][i][29];
          longint cycle = (i < known) ? status_rise2[n][i - blocked_records[n]] - 2 : reader_edge[n];
          model[n].count_event(COUNT_RECORDS, cycle, fail_record);
          if (i < known)
            foreach (clear_cycles[n][j])
              if (clear_cycles[n][j] == cycle)
                record_hits[fail_record]++;
        end
      end

      // word 3 as read after each clear
      foreach (stat3_reads[i]) begin
        stat3_read_t r = stat3_reads[i];
        loop_state_t state;
        state.count = (r.cycle < blocked_edge[r.site]) ? blocked_records[r.site] : 0;
        for (int w = 0; w < r.writes; w++)
          if (status_rise2[r.site][w] - 2 >= r.cycle && !scoreboard.site_log[r.site][blocked_records[r.site] + w][29])
            state.count++;
        check(r.value == state.count, $sformatf("site %0d STAT3 read %0d after its clear in cycle %0d, %0d fail records written since",
                                                r.site, r.value, r.cycle, state.count));
      end

      // every word once traffic has stopped
      for (int n = 0; n < 4; n++) begin
        check(clear_placed[n], $sformatf("site %0d: the last clear could not be placed", n));
        check_placed_stats(n, 1);
      end
      scoreboard.final_check(stat_lost);
      $display("bench: %0d STAT3 reads checked, %0d clears not placed", stat3_reads.size(), unplaced);
    endtask

    // Aim of a clear batch. The freed slot's record is written a fixed time after the FM_RPTR
    // write, give or take a synchroniser edge, and so is each clear after its MBOX write. The
    // spacers put the first clear where the record should land.
    function automatic int aim_spacers(int x);
      real ratio = fab_period_ns / period_ns;
      int spacers = 3;
      if (write_latency >= 0 && clear_latency[x] >= 0 && spacer_offset >= 0.0)
        spacers = int'((write_latency - clear_latency[x]) / ratio - spacer_offset + 0.5);
      spacers += $urandom_range(2) - 1;
      return (spacers < 0) ? 0 : (spacers > 12) ? 12 : spacers;
    endfunction

    // The aim of the next batch, from the write of the freed slot at site x, whose clear came
    // first in the batch.
    task automatic learn_aim(int x);
      real ratio = fab_period_ns / period_ns;
      longint free_end = edge_at_fab(x, batch_free_end);
      if (status_rise2[x].size() > writes_before[x]) begin
        write_latency = int'(status_rise2[x][writes_before[x]] - 2 - free_end);
        if (clear_placed[x] && clear_cycles[x].size() > 0 &&
            clear_cycles[x][clear_cycles[x].size() - 1] == status_rise2[x][writes_before[x]] - 2)
          record_meets++;
      end
      spacer_offset = (batch_clears[0].written - free_end) / ratio - batch_spacers;
    endtask

    // idle cycles before site 1's aimed lost word, from the time its clear should take effect
    function automatic int aim_kill(int spacers, int index, int pads);
      real ratio = fab_period_ns / period_ns;
      real written = ratio * ((push_offset >= 0.0 ? push_offset : 4.0) + spacers + index);
      int latency = (clear_latency[1] >= 0) ? clear_latency[1] : 8;
      int cycles = int'(written + 0.5) + latency - 3 - pads - model[1].count_delay[COUNT_LOST] + $urandom_range(2) - 1;
      return (cycles < 0) ? 0 : cycles;
    endfunction

    // One round of the directed run. Every site first loses a word, so that status bit 3 is set,
    // then takes a stream of one kind of counted event while one batch clears all four sites and
    // frees a fail memory slot: site 0 takes vectors with a fail each, site 1 a lost word aimed
    // at its clear, site 2 overrun and site 3 unframed vectors. The freed slot's record goes to
    // the next site in turn, whose clear is aimed at it.
    longint round_edge[4];

    task automatic clear_directed_round();
      int order[$];
      int spacers;
      int pads;
      for (int n = 0; n < 4; n++)
        round_edge[n] = site_edge[n];

      // status bit 3 set everywhere
      push_kill(0);
      push_kill(1);
      for (int t = 0; t < 1024; t++)
        push_vector(2, t == 0, (t < 16) ? 16'hFFFF : 16'h0, 16'h0);
      for (int t = 0; t < 16; t++)
        push_vector(3, t == 0, 16'hFFFF, 16'h0);
      site_wait_idle(3);
      mbox_send(3, cmd_op(OP_END_OF_TEST));
      wait_queues_empty();
      for (int n = 0; n < 4; n++)
        site_wait(n, 16);
      for (int n = 0; n < 2; n++)
        model[n].count_event(COUNT_LOST, model[n].vector_cycle, 1);
      for (int n = 2; n < 4; n++)
        note_opening_loss(n, round_edge[n]);
      for (int n = 0; n < 4; n++)
        check(fe_status[n][3], $sformatf("site %0d status bit 3 not set before its clear", n));

      // the loss records leave ahead of the record of the batch's freed slot
      for (int i = 0; i < 8; i++)
        free_one_slot();

      for (int k = 0; k < 4; k++)
        order.push_back((last_recipient + 1 + k) % 4);
      spacers = aim_spacers(order[0]);
      read_oldest_slot();
      fm_rptr = (fm_rptr + 1) % 8192;

      // streams that cover every cycle in which the clears can take effect
      for (int i = 0; i < 40; i++)
        push_vector(0, 0, 16'h0020, 16'h0);
      for (int i = 0; i < 60; i++)
        push_vector(2, 0, 16'h0, 16'h0);
      for (int i = 0; i < 60; i++)
        push_vector(3, 0, 16'h0, 16'h0);
      pads = (model[1].cycle + 1 < 120) ? 119 - model[1].cycle : (4 - (model[1].cycle + 1) % 4) % 4;
      kill_push_edge = site_edge[1];
      push_kill(1, aim_kill(spacers, (order[0] == 1) ? 0 : (1 - order[0] + 4) % 4, pads));
      run_clear_batch(1, spacers, order);
      wait_queues_empty();
      wait_one_write();
      model[1].count_event(COUNT_LOST, model[1].vector_cycle, 1);
      place_clears();

      learn_aim(order[0]);
      foreach (batch_clears[i])
        if (batch_clears[i].site == 1)
          push_offset = (batch_clears[i].written - kill_push_edge) / (fab_period_ns / period_ns) - spacers - i;

      fab_wait(40);
      for (int n = 0; n < 4; n++)
        check_placed_stats(n, 0);
    endtask

    task automatic test_clear_directed();
      int modes[4];
      int rounds = 0;
      int max_rounds = 16;
      void'($value$plusargs("clear_rounds=%d", max_rounds));
      clear_start();
      clear_fill();

      // delays of vectors and fails in window 1, then of a lost word
      modes = '{0, 0, 0, 0};
      measure_delays(modes, 1);
      set_delay(COUNT_VECTORS, "vectors");
      set_delay(COUNT_FAILS, "fails");
      measure_loss_delay();

      // overrun at site 2, which runs past the end of window 1, and unframed at site 3
      for (int t = model[2].cycle + 1; t < 1024; t++)
        push_vector(2, 0, 16'h0, 16'h0);
      site_wait_idle(3);
      mbox_send(3, cmd_op(OP_END_OF_TEST));
      modes = '{1, 1, 2, 3};
      measure_delays(modes, 0);
      set_delay(COUNT_VECTORS, "vectors");
      set_delay(COUNT_OVERRUN, "overrun vectors");
      set_delay(COUNT_UNFRAMED, "unframed vectors");

      while (rounds < 4 || (rounds < max_rounds && (clear_hits[COUNT_LOST] < 2 || record_meets < 3))) begin
        clear_directed_round();
        rounds++;
      end
      clear_finish();
      $display("bench: %0d rounds, clears met in their own cycle: vector %0d, fail %0d, unframed %0d, overrun %0d, lost word %0d, fail record %0d, loss record %0d",
               rounds, clear_hits[COUNT_VECTORS], clear_hits[COUNT_FAILS], clear_hits[COUNT_UNFRAMED], clear_hits[COUNT_OVERRUN],
               clear_hits[COUNT_LOST], record_hits[1], record_hits[0]);
      check(clear_hits[COUNT_VECTORS] > 0, "no clear met an accepted vector in its cycle");
      check(clear_hits[COUNT_FAILS] > 0, "no clear met a fail in its cycle");
      check(clear_hits[COUNT_UNFRAMED] > 0, "no clear met an unframed vector in its cycle");
      check(clear_hits[COUNT_OVERRUN] > 0, "no clear met an overrun vector in its cycle");
      check(clear_hits[COUNT_LOST] > 0, "no clear met a lost word in its cycle");
      check(record_hits[1] > 0, "no clear met a fail record written in its cycle");
    endtask


    // clear random

    // Losses seen as status bit 3 rising, each logged once with an unknown size
    longint loss_noted[4] = '{0, 0, 0, 0};

    task automatic note_new_losses();
      for (int n = 0; n < 4; n++) begin
        note_opening_loss(n, loss_noted[n]);
        loss_noted[n] = site_edge[n];
      end
    endtask

    function automatic bit all_full();
      for (int n = 0; n < 4; n++)
        if (!fe_status[n][2])
          return 0;
      return 1;
    endfunction

    // Traffic on every site: two or three windows of random length and density, each opening
    // with two dense words, which the opening after next loses while the drain waits.
    task automatic push_random_traffic();
      for (int n = 0; n < 4; n++)
        for (int w = $urandom_range(3, 2); w > 0; w--) begin
          int cycles = $urandom_range(700, 150);
          int per_mille = $urandom_range(60, 5);
          for (int t = 0; t < cycles; t++)
            push_vector(n, t == 0, (t < 8) ? 16'hFFFF : random_bits(per_mille), random_bits(60));
        end
    endtask

    // One round: clears and freed slots at random points while the traffic runs, most freed
    // slots aimed at a clear of the site that takes them, then every word read once the traffic
    // has stopped. Slots are freed more often than windows open, so that a fair share of the
    // writes are fail records rather than loss records.
    task automatic clear_random_round();
      loop_state_t state;
      int order[$];
      push_random_traffic();
      state.flag = 1;
      while (state.flag) begin
        int n = $urandom_range(3);
        int x = (last_recipient + 1) % 4;
        if ($urandom_range(9) < 3) begin
          if (fe_status[n][3]) begin
            order.delete();
            order.push_back(n);
            run_clear_batch(0, 0, order);
            place_clears();
          end
        end else if (all_full()) begin
          if (fe_status[x][3]) begin
            order.delete();
            order.push_back(x);
            read_oldest_slot();
            fm_rptr = (fm_rptr + 1) % 8192;
            run_clear_batch(1, aim_spacers(x), order);
            wait_one_write();
            place_clears();
            learn_aim(x);
          end else begin
            free_one_slot();
          end
        end
        fab_wait($urandom_range(30, 5));
        state.flag = 0;
        for (int m = 0; m < 4; m++)
          if (fe_queue[m].size() > 40)
            state.flag = 1;
      end
      wait_queues_empty();
      for (int m = 0; m < 4; m++)
        site_wait(m, 16);
      note_new_losses();
      fab_wait(40);
      for (int m = 0; m < 4; m++)
        check_placed_stats(m, 0);
    endtask

    // a site whose last clear could not be placed loses a word and is cleared again
    task automatic place_last_clears();
      int order[$];
      for (int attempt = 0; attempt < 4; attempt++)
        for (int n = 0; n < 4; n++)
          if (!clear_placed[n]) begin
            if (!fe_status[n][3]) begin
              for (int w = 0; w < 3; w++)
                for (int t = 0; t < 12; t++)
                  push_vector(n, t == 0, (w == 0) ? 16'hFFFF : 16'h0, 16'h0);
              site_wait_idle(n);
              note_new_losses();
            end
            order.delete();
            order.push_back(n);
            run_clear_batch(0, 0, order);
            place_clears();
            site_wait(n, 16);
            note_new_losses();
          end
    endtask

    task automatic test_clear_random();
      int modes[4];
      int rounds = 10;
      void'($value$plusargs("clear_rounds=%d", rounds));
      clear_start();
      clear_fill();
      modes = '{0, 0, 0, 0};
      measure_delays(modes, 1);
      set_delay(COUNT_VECTORS, "vectors");
      set_delay(COUNT_FAILS, "fails");
      measure_loss_delay();
      // words lost while status bit 3 is already set go unseen, so a site's words are known
      // again only from its first placed clear on
      for (int n = 0; n < 4; n++) begin
        loss_noted[n] = site_edge[n];
        clear_placed[n] = 0;
      end
      for (int r = 0; r < rounds; r++)
        clear_random_round();
      place_last_clears();
      clear_finish();
      $display("bench: %0d rounds, %0d clears placed, clears met a fail record written in their own cycle %0d times, a loss record %0d times",
               rounds, clear_cycles[0].size() + clear_cycles[1].size() + clear_cycles[2].size() + clear_cycles[3].size(),
               record_hits[1], record_hits[0]);
      check(record_hits[1] > 0, "no clear met a fail record written in its cycle");
    endtask

    task automatic run();
      case (test_name)
        "workload": test_workload();
        "interleave": test_interleave();
        "directed": test_directed();
        "mailbox": test_mailbox();
        "site_reset": test_site_reset();
        "reset_edges": test_reset_edges();
        "fab_reset": test_fab_reset();
        "backlog": test_backlog();
        "stop": test_stop();
        "loss_merge": test_loss_merge();
        "overtake": test_overtake();
        "drain_skip": test_drain_skip();
        "drain": test_drain();
        "drain_deadline_edge": test_drain_deadline_edge();
        "drain_next_pattern": test_drain_next_pattern();
        "drain_random": test_drain_random();
        "drain_end_of_test": test_drain_end_of_test();
        "drain_costs": test_drain_costs();
        "drain_search": test_drain_search();
        "clear_directed": test_clear_directed();
        "clear_random": test_clear_random();
        default: check(0, $sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  fal_tests tests;

  initial begin
    tests = new();
    harness = tests;
    tests.bench_start();
    tests.run();
    tests.bench_finish();
  end

endmodule

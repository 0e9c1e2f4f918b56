// Sites stopped and restarted in random order under traffic, with clock latencies measured at the partitions' gated clocks

`timescale 1ns / 1ps

module stop_restart_tb;

`include "fal_bench.svh"

  // worst figures over all probes, in site periods
  real worst_stop = 0.0;
  real worst_restart = 0.0;
  real worst_high = 1.0;
  string worst_high_net = "";
  int stops_measured = 0;
  int restarts_measured = 0;
  int stops_withdrawn = 0;
  int pulses_measured = 0;
  int root_falls[4] = '{0, 0, 0, 0};

  // Probes on the gated clocks: the gate outputs on the RTL, and on the routed netlists every net
  // of the gated trees, in a list written with the delays. Each list names its tree's root first.
  // Requests are taken at the control register's output, so that a netlist run counts the
  // request's wire delay at the top.
`ifdef GATED_PROBES
`include "gated_probes.svh"
`else
  gated_clock_probe #(.SITE(0), .ROOT(1)) probe_0 (.gated_clk(dut.u_site0.clk), .stop_req(dut.ctrl[0]));
  gated_clock_probe #(.SITE(1), .ROOT(1)) probe_1 (.gated_clk(dut.u_site1.clk), .stop_req(dut.ctrl[1]));
  gated_clock_probe #(.SITE(2), .ROOT(1)) probe_2 (.gated_clk(dut.u_site2.clk), .stop_req(dut.ctrl[2]));
  gated_clock_probe #(.SITE(3), .ROOT(1)) probe_3 (.gated_clk(dut.u_site3.clk), .stop_req(dut.ctrl[3]));
`endif

  function automatic void measure_stop(int n, bit root, string net, real cycles);
    if (root)
      stops_measured++;
    if (cycles > worst_stop)
      worst_stop = cycles;
    if (cycles > 9.0)
      harness.check(0, $sformatf("site %0d %s: clock stopped %0.2f site cycles after the stop request", n, net, cycles));
  endfunction

  function automatic void measure_restart(int n, bit root, string net, real periods);
    if (root)
      restarts_measured++;
    if (periods > worst_restart)
      worst_restart = periods;
    if (periods > 4.0)
      harness.check(0, $sformatf("site %0d %s: first full pulse %0.2f periods after the restart request", n, net,
                                 periods));
  endfunction

  function automatic void measure_pulse(int n, bit root, string net, int falls, real high);
    // messages are formatted only on a miss, since every net of every tree calls this
    if (root)
      root_falls[n] = falls;
    else if (falls != root_falls[n])
      harness.check(0, $sformatf("site %0d %s: pulse %0d of the tree, %0d at its root", n, net, falls, root_falls[n]));
    if (clocks_ready && fab_reset_checks) begin
      pulses_measured++;
      if (high < worst_high) begin
        worst_high = high;
        worst_high_net = $sformatf("site %0d %s", n, net);
      end
      if (high < 0.45)
        harness.check(0, $sformatf("site %0d %s: gated pulse high for %0.3f of the period", n, net, high));
    end
  endfunction

  function automatic void unknown_clock(int n, string net);
    if (clocks_ready && fab_reset_checks)
      harness.check(0, $sformatf("site %0d %s: gated clock unknown", n, net));
  endfunction

  int stat_lost[4] = '{-1, -1, -1, -1};

  class stop_restart_test extends fal_harness;

    bit [3:0] ctrl;
    // resets released while stopped, restarts during a reset
    int reset_cases[2] = '{0, 0};
    int stops_requested = 0;
    int restarts_requested = 0;
    int short_gaps = 0;

    task automatic set_ctrl(bit [3:0] value);
      for (int n = 0; n < 4; n++) begin
        stops_requested += value[n] & !ctrl[n];
        restarts_requested += !value[n] & ctrl[n];
      end
      ctrl = value;
      reg_write(ADDR_CTRL, 32'(ctrl));
    endtask

    function automatic bit [15:0] epoch_channels(int n);
      return model[n].epoch % 2 ? 16'hFF00 : 16'h00FF;
    endfunction

    task automatic push_traffic(int n, int windows);
      for (int w = 0; w < windows; w++)
        for (int t = 0; t < 400; t++)
          push_vector(n, t == 0, random_bits(12) & epoch_channels(n), random_bits(60));
    endtask

    // the stop state holds through the reset, a release while stopped waits for the restart
    task automatic reset_while_stopped(int n, bit restart_in_reset);
      int old_epoch = model[n].epoch;
      set_ctrl(ctrl | 4'(1 << n));
      fab_wait(20);
      check(fe_status[n][1], $sformatf("site %0d not stopped before its reset", n));
      set_site_reset(4'(1 << n), 1'b0);
      fe_queue[n].delete();
      model[n].site_reset();
      scoreboard.truncate_epoch(n, old_epoch);
      site_wait(n, $urandom_range(12, 3));
      if (restart_in_reset) begin
        // DR-07: the gate opens although the site is still in reset
        set_ctrl(ctrl & ~4'(1 << n));
        site_wait(n, 8);
        check(fe_status[n] == 0, $sformatf("site %0d status %b in reset after the restart", n, fe_status[n]));
        push_traffic(n, 2);
        set_site_reset(4'(1 << n), 1'b1);
      end else begin
        set_site_reset(4'(1 << n), 1'b1);
        site_wait(n, 10);
        check(fe_status[n] == 0, $sformatf("site %0d status %b released while stopped", n, fe_status[n]));
        push_traffic(n, 2);
        set_ctrl(ctrl & ~4'(1 << n));
      end
      site_wait(n, 12);
      check(fe_status[n][0], $sformatf("site %0d not accepting after its reset and restart", n));
    endtask

    task automatic run();
      int events = 40;
      int windows = 6;
      bit every_kind = 0;
      // With +every_kind a short run opens with each kind of event on a fixed site: a stop, a
      // restart and a stop again at once, a reset released while stopped, a stop withdrawn before
      // the gate closes, and a restart during a reset.
      int opening_site[8] = '{0, 0, 0, 1, 2, 2, 3, 0};
      int opening_action[8] = '{3, 2, 3, 0, 2, 3, 1, 3};
      int opening_wait[8] = '{60, 0, 60, 60, 0, 60, 60, 60};
      void'($value$plusargs("events=%d", events));
      void'($value$plusargs("windows=%d", windows));
      every_kind = $test$plusargs("every_kind");
      ctrl = 0;
      configure_all(2, 60, 220);
      fm_reader_on = 1;
      for (int n = 0; n < 4; n++)
        push_traffic(n, windows);

      // every run has both kinds of reset at least once
      for (int i = 0; i < events; i++) begin
        int n = $urandom_range(3);
        int action = (i == 3) ? 0 : (i == 9) ? 1 : $urandom_range(9);
        int gap;
        if (every_kind && i < 8) begin
          n = opening_site[i];
          action = opening_action[i];
        end
        if (action == 0) begin
          reset_while_stopped(n, 0);
          reset_cases[0]++;
        end else if (action == 1) begin
          reset_while_stopped(n, 1);
          reset_cases[1]++;
        end else begin
          set_ctrl(ctrl ^ 4'(1 << n));
        end
        gap = (action == 2) ? $urandom_range(3) : $urandom_range(150, 10);
        if (every_kind && i < 8)
          gap = opening_wait[i];
        short_gaps += action == 2;
        fab_wait(gap);
        for (int m = 0; m < 4; m++)
          if (fe_queue[m].size() < 800)
            push_traffic(m, 2);
      end
      set_ctrl(0);
      site_wait(0, 12);

      wait_queues_empty();
      end_of_test_all();
      fm_reader_stop();
      fm_read_until_quiet();
      for (int n = 0; n < 4; n++)
        check_stats(n, 1);
      scoreboard.final_check(stat_lost);

      check(stops_measured > 0 && restarts_measured > 0, "no stop or restart measured");
      $display("stop_restart: %0d stops, %0d restarts, %0d gated pulses measured", stops_measured,
               restarts_measured, pulses_measured);
      $display("stop_restart: %0d resets released while stopped, %0d restarts during a reset",
               reset_cases[0], reset_cases[1]);
      $display("stop_restart: %0d stops and %0d restarts requested, %0d short gaps, %0d stops withdrawn",
               stops_requested, restarts_requested, short_gaps, stops_withdrawn);
      if (every_kind)
        check(stops_requested > 0 && restarts_requested > 0 && short_gaps > 0 && stops_withdrawn > 0 &&
              reset_cases[0] > 0 && reset_cases[1] > 0, "a kind of event did not occur");
      if (worst_high_net != "")
        $display("stop_restart: narrowest gated pulse at %s", worst_high_net);
      $display("FIGURE stop_latency_site_cycles %0.2f", worst_stop);
      $display("FIGURE restart_latency_site_periods %0.2f", worst_restart);
      $display("FIGURE gated_high_min_pct %0.1f", 100.0 * worst_high);
      $display("stop_restart: %s", (errors + scoreboard.errors) == 0 ? "PASS" : "FAIL");
    endtask
  endclass

  stop_restart_test test;

  initial begin
    test_name = "stop_restart";
    test = new();
    harness = test;
    test.bench_start();
    test.run();
    test.bench_finish();
  end

endmodule

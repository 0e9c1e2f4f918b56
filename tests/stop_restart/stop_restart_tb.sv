// Sites stopped and restarted in random order under traffic, with clock latencies measured at the partitions' gated clocks

`timescale 1ns / 1ps

module stop_restart_tb;

`include "fal_bench.svh"

  // probes at each partition: the gated clock net and the stop request pin
  wire [3:0] gated_clk = {dut.u_site3.clk, dut.u_site2.clk, dut.u_site1.clk, dut.u_site0.clk};
  wire [3:0] stop_req = {dut.u_site3.clk_stop_req, dut.u_site2.clk_stop_req, dut.u_site1.clk_stop_req,
                         dut.u_site0.clk_stop_req};

  // worst figures over all sites, in site periods
  real worst_stop = 0.0;
  real worst_restart = 0.0;
  real worst_high = 1.0;
  int stops_measured = 0;
  int restarts_measured = 0;
  int pulses_measured = 0;

  for (genvar n = 0; n < 4; n++) begin : g_measure
    real request_time;
    real release_time;
    real rise_time;
    real fall_time;
    bit stop_pending;
    bit restart_pending;

    initial begin
      stop_pending = 0;
      restart_pending = 0;
      rise_time = -1.0;
      fall_time = -1.0;
    end

    // A stop is measured at the restart that ends it, to the fall of the last pulse. A stop
    // withdrawn before the gate closed has pulses up to its withdrawal and is not counted.
    always @(posedge stop_req[n]) begin
      if (fab_rst_n) begin
        request_time = $realtime;
        stop_pending = 1;
      end
    end

    always @(negedge stop_req[n]) begin
      if (stop_pending && $realtime - fall_time > 1.5 * period_ns)
        measure_stop((fall_time - request_time) / period_ns);
      stop_pending = 0;
      release_time = $realtime;
      restart_pending = 1;
    end

    always @(posedge gated_clk[n])
      rise_time = $realtime;

    always @(negedge gated_clk[n]) begin
      real high;
      high = ($realtime - rise_time) / period_ns;
      fall_time = $realtime;
      if (clocks_ready && rise_time >= 0.0 && fab_reset_checks) begin
        pulses_measured++;
        if (high < worst_high)
          worst_high = high;
        harness.check(high >= 0.45, $sformatf("site %0d gated pulse high for %0.3f of the period", n, high));
      end
      if (restart_pending && rise_time > release_time) begin
        measure_restart(n, ($realtime - release_time) / period_ns);
        restart_pending = 0;
      end
    end
  end

  function automatic void measure_stop(real cycles);
    stops_measured++;
    if (cycles > worst_stop)
      worst_stop = cycles;
    harness.check(cycles <= 9.0, $sformatf("clock stopped %0.2f site cycles after the stop request", cycles));
  endfunction

  function automatic void measure_restart(int n, real periods);
    restarts_measured++;
    if (periods > worst_restart)
      worst_restart = periods;
    harness.check(periods <= 4.0, $sformatf("site %0d: first full pulse %0.2f periods after the restart request",
                                            n, periods));
  endfunction

  int stat_lost[4] = '{-1, -1, -1, -1};

  class stop_restart_test extends fal_harness;

    bit [3:0] ctrl;
    // resets released while stopped, restarts during a reset
    int reset_cases[2] = '{0, 0};

    task automatic set_ctrl(bit [3:0] value);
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
      void'($value$plusargs("events=%d", events));
      ctrl = 0;
      configure_all(2, 60, 220);
      fm_reader_on = 1;
      for (int n = 0; n < 4; n++)
        push_traffic(n, 6);

      // every run has both kinds of reset at least once
      for (int i = 0; i < events; i++) begin
        int n = $urandom_range(3);
        int action = (i == 3) ? 0 : (i == 9) ? 1 : $urandom_range(9);
        if (action == 0) begin
          reset_while_stopped(n, 0);
          reset_cases[0]++;
        end else if (action == 1) begin
          reset_while_stopped(n, 1);
          reset_cases[1]++;
        end else begin
          set_ctrl(ctrl ^ 4'(1 << n));
        end
        if (action == 2)
          fab_wait($urandom_range(3));
        else
          fab_wait($urandom_range(150, 10));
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

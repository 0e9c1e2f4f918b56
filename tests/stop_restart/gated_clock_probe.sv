// Stop and restart latency and pulse widths on one gated clock net

`timescale 1ns / 1ps

module gated_clock_probe #(
    parameter int SITE = 0,
    parameter bit ROOT = 0,
    parameter bit INVERTED = 0,
    parameter string NET = "clk"
) (
    input wire gated_clk,
    input wire stop_req
);

  real request_time;
  real release_time;
  real rise_time = -1.0;
  real fall_time = -1.0;
  bit stop_raised = 0;
  bit stop_pending = 0;
  bit restart_pending = 0;
  bit clean_rise = 0;
  int falls = 0;

  // A stop is measured at the restart that ends it, to the fall of the last pulse. A stop
  // withdrawn before the gate closed has pulses up to its withdrawal and is not measured. The
  // request's first value after power-up is no restart.
  always @(posedge stop_req) begin
    stop_raised = stop_req === 1'b1;
    if (stop_restart_tb.fab_rst_n) begin
      request_time = $realtime;
      stop_pending = 1;
    end
  end

  always @(negedge stop_req) begin
    if (stop_raised && stop_pending) begin
      if ($realtime - fall_time > 1.5 * stop_restart_tb.period_ns)
        stop_restart_tb.measure_stop(SITE, ROOT, NET, (fall_time - request_time) / stop_restart_tb.period_ns);
      else if (ROOT)
        stop_restart_tb.stops_withdrawn++;
    end
    stop_pending = 0;
    release_time = $realtime;
    restart_pending = stop_raised;
    stop_raised = 0;
  end

  // A net below an odd number of inverters is measured in the gate output's polarity.
  wire level = INVERTED ? ~gated_clk : gated_clk;

  // Only clean edges count. Every net of one tree must show the root's falls in the same order,
  // so a fall counted here and not at the root is a pulse lost or made in the tree.
  always @(level) begin
    if (level === 1'b1) begin
      rise_time = $realtime;
      clean_rise = 1;
    end else if (level === 1'b0) begin
      if (clean_rise) begin
        falls++;
        fall_time = $realtime;
        stop_restart_tb.measure_pulse(SITE, ROOT, NET, falls, ($realtime - rise_time) / stop_restart_tb.period_ns);
        if (restart_pending && rise_time > release_time) begin
          stop_restart_tb.measure_restart(SITE, ROOT, NET, ($realtime - release_time) / stop_restart_tb.period_ns);
          restart_pending = 0;
        end
      end
      clean_rise = 0;
    end else begin
      clean_rise = 0;
      stop_restart_tb.unknown_clock(SITE, NET);
    end
  end

endmodule

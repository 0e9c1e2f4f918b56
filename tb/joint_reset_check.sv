// Registers behind a joint reset, held to their reset values, and both sides of it in agreement

`timescale 1ns / 1ps

// The joint reset of a partition is decided on the site clock from synchronised copies of both
// pins. In func the fabric side is cleared first and the site side only while the fabric side is
// cleared, and the fabric side is released only once the site side has been cleared in the same
// round. An overlap of the pins that lasts long enough must clear both sides. In test mode both
// sides take the pins directly. One checker watches one side, at that side's clock edges.
module joint_reset_check #(
    parameter int WIDTH = 1,
    parameter bit SITE_SIDE = 0
) (
    input wire             site_clock,
    input wire             fab_clock,
    input wire             site_rst_n,
    input wire             fab_rst_n,
    input wire             scan_mode,
    input wire             site_side_rst_n,
    input wire             fab_side_rst_n,
    input wire [WIDTH-1:0] state,
    input wire [WIDTH-1:0] reset_value
);

  wire clock = SITE_SIDE ? site_clock : fab_clock;
  wire side_rst_n = SITE_SIDE ? site_side_rst_n : fab_side_rst_n;
  wire pins_rst_n = site_rst_n | fab_rst_n;

  // An assertion edge clears the registers at once. A reset that stands from time zero gives none,
  // and a register may then wait for its clock, so the held check starts only after 8 edges in reset.
  bit asserted_in_run = 0;
  int edges_in_reset = 0;

  always @(negedge side_rst_n)
    if ($realtime > 0)
      asserted_in_run = 1;

  always @(posedge clock)
    if (!side_rst_n && edges_in_reset < 8)
      edges_in_reset <= edges_in_reset + 1;

  wire judged = asserted_in_run || edges_in_reset >= 8;

  // clock periods, measured
  realtime site_edge = 0;
  realtime fab_edge = 0;
  realtime site_period = 0;
  realtime fab_period = 0;

  always @(posedge site_clock) begin
    site_period = $realtime - site_edge;
    site_edge = $realtime;
  end

  always @(posedge fab_clock) begin
    fab_period = $realtime - fab_edge;
    fab_edge = $realtime;
  end

  // Overlaps of the pins that begin during the run. Without metastability the site side decides
  // within three site edges of the start, the fabric side is cleared two fabric edges later, and
  // the site side six site edges after the decision. One site period is added as margin.
  realtime overlap_start = -1;
  bit overlap_judged = 0;
  bit overlap_in_run = 0;

  always @(pins_rst_n) begin
    if (!pins_rst_n) begin
      overlap_start = $realtime;
      overlap_in_run = overlap_in_run || $realtime > 0;
      overlap_judged = $realtime > 0 && !scan_mode;
    end else begin
      overlap_judged = 0;
    end
  end

  wire overlap_due = overlap_judged && !pins_rst_n && !scan_mode && site_period > 0 && fab_period > 0 &&
                     $realtime - overlap_start >= (SITE_SIDE ? 10 * site_period : 4 * site_period + 2 * fab_period);

  // The fabric side must see the site side cleared before it is released. The order is judged
  // from the first overlap that begins in the run, since a random start state at power-up need not
  // keep it.
  bit site_cleared_in_round = 0;
  int order_failures = 0;

  always @(negedge fab_side_rst_n)
    site_cleared_in_round = !site_side_rst_n;

  always @(negedge site_side_rst_n)
    if (!fab_side_rst_n)
      site_cleared_in_round = 1;

  always @(posedge fab_side_rst_n)
    if (!scan_mode && overlap_in_run && !site_cleared_in_round) begin
      order_failures++;
      if (order_failures <= 4)
        $error("joint reset: %m: the fabric side was released before the site side had been cleared");
    end

  int func_edges = 0;
  int test_mode_edges = 0;
  int failures = 0;

  // values as they stand just before each edge
  always @(posedge clock) begin
    if (judged && !side_rst_n) begin
      if (scan_mode)
        test_mode_edges++;
      else
        func_edges++;
      if (state !== reset_value) begin
        failures++;
        if (failures <= 4)
          $error("joint reset: %m: %h differs from the reset value %h in bits %h while the reset is asserted",
                 state, reset_value, state ^ reset_value);
      end
    end
    if (overlap_in_run && !scan_mode && !site_side_rst_n && fab_side_rst_n) begin
      failures++;
      if (failures <= 4)
        $error("joint reset: %m: the site side is cleared while the fabric side is not");
    end
    if (scan_mode && side_rst_n !== pins_rst_n) begin
      failures++;
      if (failures <= 4)
        $error("joint reset: %m: in test mode the reset is %b while the pins give %b", side_rst_n, pins_rst_n);
    end
    if (overlap_due && side_rst_n) begin
      failures++;
      if (failures <= 4)
        $error("joint reset: %m: not asserted %0.1f ns into an overlap of the pins",
               $realtime - overlap_start);
    end
  end

  final
    $display("joint reset check %m: %0d edges in func, %0d in test mode, %0d failures", func_edges,
             test_mode_edges, failures + order_failures);

endmodule

// Both sides of the status handshake and of the record FIFO, in every partition. Sign-off takes no
// bench that reaches inside the design, so only the project's own bench build compiles this file.
// The record FIFO's write side runs on the gated clock and is checked at the ungated edges of its
// synchroniser. The pins come from the partition's joint reset, a sibling of the bound modules.
bind site_status joint_reset_check #(
    .WIDTH     (SNAP_BITS + 5),
    .SITE_SIDE (0)
) u_joint_fabric_check (
    .site_clock      (site_clk),
    .fab_clock       (fab_clk),
    .site_rst_n      (u_joint_reset.site_rst_n),
    .fab_rst_n       (u_joint_reset.fab_rst_n),
    .scan_mode       (u_joint_reset.scan_mode),
    .site_side_rst_n (joint_site_rst_n),
    .fab_side_rst_n  (joint_fab_rst_n),
    .state           ({u_request_sync.stage1, u_request_sync.stage2, ack, fresh, copy}),
    .reset_value     ('0)
);

bind site_status joint_reset_check #(
    .WIDTH     (SNAP_BITS + 3),
    .SITE_SIDE (1)
) u_joint_site_check (
    .site_clock      (site_clk),
    .fab_clock       (fab_clk),
    .site_rst_n      (u_joint_reset.site_rst_n),
    .fab_rst_n       (u_joint_reset.fab_rst_n),
    .scan_mode       (u_joint_reset.scan_mode),
    .site_side_rst_n (joint_site_rst_n),
    .fab_side_rst_n  (joint_fab_rst_n),
    .state           ({u_ack_sync.stage1, u_ack_sync.stage2, request, snapshot}),
    .reset_value     ('0)
);

bind record_fifo joint_reset_check #(
    .WIDTH     (99),
    .SITE_SIDE (0)
) u_joint_fabric_check (
    .site_clock      (site_clk),
    .fab_clock       (rd_clk),
    .site_rst_n      (u_joint_reset.site_rst_n),
    .fab_rst_n       (u_joint_reset.fab_rst_n),
    .scan_mode       (u_joint_reset.scan_mode),
    .site_side_rst_n (joint_wr_rst_n),
    .fab_side_rst_n  (joint_rd_rst_n),
    .state           ({u_write_sync.stage1, u_write_sync.stage2, written_rd, fetch_pointer, fetch_valid,
                       sram_data_valid, tail, popped, pop_stage1, pop_stage2, freed_gray, view, rec_data,
                       rec_valid}),
    .reset_value     ('0)
);

bind record_fifo joint_reset_check #(
    .WIDTH     (48),
    .SITE_SIDE (1)
) u_joint_site_check (
    .site_clock      (site_clk),
    .fab_clock       (rd_clk),
    .site_rst_n      (u_joint_reset.site_rst_n),
    .fab_rst_n       (u_joint_reset.fab_rst_n),
    .scan_mode       (u_joint_reset.scan_mode),
    .site_side_rst_n (joint_wr_rst_n),
    .fab_side_rst_n  (joint_rd_rst_n),
    .state           ({u_freed_sync.stage1, u_freed_sync.stage2, push_stage1, push_stage2, write_pointer,
                       write_gray, freed_wr, ready}),
    .reset_value     ({47'd0, 1'b1})
);

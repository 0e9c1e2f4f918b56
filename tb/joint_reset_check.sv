// Registers behind a joint reset, held to their reset values

`timescale 1ns / 1ps

// The joint reset of a partition asserts while its site and fabric pins are both low. In func it
// reaches each side's registers through a two-flop reset synchroniser on that side's clock, so
// they hold their reset values at every edge while it is asserted and up to the third edge after
// its release, the first that they may take. In test mode it comes from the pins directly.
module joint_reset_check #(
    parameter int WIDTH = 1
) (
    input wire             clock,
    input wire             site_rst_n,
    input wire             fab_rst_n,
    input wire             scan_mode,
    input wire [WIDTH-1:0] state,
    input wire [WIDTH-1:0] reset_value
);

  wire joint_rst_n = site_rst_n | fab_rst_n;

  logic [2:0] release_edges = 3'b000;

  always @(posedge clock or negedge joint_rst_n) begin
    if (!joint_rst_n)
      release_edges <= 3'b000;
    else
      release_edges <= {release_edges[1:0], 1'b1};
  end

  wire held = scan_mode ? !joint_rst_n : !release_edges[2];

  // An assertion edge clears the registers at once. Pins held low from time zero give none, and
  // a register may then wait for its clock, so checks start only after the 8 edges in reset that
  // the interface asks for at power-up.
  bit asserted_in_run = 0;
  int edges_in_reset = 0;

  always @(negedge joint_rst_n)
    if ($realtime > 0)
      asserted_in_run = 1;

  always @(posedge clock)
    if (!joint_rst_n && edges_in_reset < 8)
      edges_in_reset <= edges_in_reset + 1;

  wire judged = asserted_in_run || edges_in_reset >= 8;

  int func_edges = 0;
  int test_mode_edges = 0;
  int failures = 0;

  // values as they stand just before each edge
  always @(posedge clock) begin
    if (judged && held) begin
      if (scan_mode)
        test_mode_edges++;
      else
        func_edges++;
      if (state !== reset_value) begin
        failures++;
        if (failures <= 4)
          $error("joint reset: %m: %h differs from the reset value %h in bits %h, %s", state, reset_value,
                 state ^ reset_value, joint_rst_n ? "before the registers' release" : "while asserted");
      end
    end
  end

  final
    $display("joint reset check %m: %0d edges in func, %0d in test mode, %0d failures", func_edges,
             test_mode_edges, failures);

endmodule

// Both sides of the status handshake and of the record FIFO, in every partition. Sign-off takes no
// bench that reaches inside the design, so only the project's own bench build compiles this file.
// The record FIFO's write side runs on the gated clock and is checked at the ungated edges of its
// synchroniser.
bind site_status joint_reset_check #(
    .WIDTH (SNAP_BITS + 5)
) u_joint_fabric_check (
    .clock       (fab_clk),
    .site_rst_n  (site_rst_n),
    .fab_rst_n   (fab_rst_n),
    .scan_mode   (scan_mode),
    .state       ({u_request_sync.stage1, u_request_sync.stage2, ack, fresh, copy}),
    .reset_value ('0)
);

bind site_status joint_reset_check #(
    .WIDTH (SNAP_BITS + 3)
) u_joint_site_check (
    .clock       (site_clk),
    .site_rst_n  (site_rst_n),
    .fab_rst_n   (fab_rst_n),
    .scan_mode   (scan_mode),
    .state       ({u_ack_sync.stage1, u_ack_sync.stage2, request, snapshot}),
    .reset_value ('0)
);

bind record_fifo joint_reset_check #(
    .WIDTH (98)
) u_joint_fabric_check (
    .clock       (rd_clk),
    .site_rst_n  (site_rst_n),
    .fab_rst_n   (rd_rst_n),
    .scan_mode   (scan_mode),
    .state       ({u_write_sync.stage1, u_write_sync.stage2, written_rd, fetch_pointer, fetch_valid,
                   sram_data_valid, tail, popped, pop_stage1, pop_stage2, freed_gray, view, rec_data}),
    .reset_value ('0)
);

bind record_fifo joint_reset_check #(
    .WIDTH (48)
) u_joint_site_check (
    .clock       (site_clk),
    .site_rst_n  (site_rst_n),
    .fab_rst_n   (rd_rst_n),
    .scan_mode   (scan_mode),
    .state       ({u_freed_sync.stage1, u_freed_sync.stage2, push_stage1, push_stage2, write_pointer,
                   write_gray, freed_wr, ready}),
    .reset_value ({47'd0, 1'b1})
);

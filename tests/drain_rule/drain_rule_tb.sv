// Trace of site 0 for the check of the drain rule (interface, section Drain deadline) against the
// design. The run takes a case file (+case=FILE) of commands, one per line:
//   I i              set the interleave
//   S s d l          set stream s to domain d and length l
//   V f fail mask    queue a vector (f = 1 opens a window), hexadecimal fail and mask
//   G n              wait until the queue is empty, then n site cycles
//   E                wait until the queue is empty, then send END_OF_TEST
//   X                send END_OF_TEST while the queued vectors keep coming
//   R 0 / R 1        stop / start the host's reading of the fail memory, once the queue is empty
// and writes one line per site cycle to +trace=FILE:
//   cycle  vec_valid vec_first vec_fail vec_mask status[2]   (the top's ports of site 0)
//   close read read_bank read_next read_word source pattern_current take loss_valid   (inside)
// The host reads the fail memory from the start. The run ends 3,000 site cycles after the last
// command with a line TRACE DONE. Pass +watchdog_us= for long cases.

`timescale 1ns / 1ps

module drain_rule_tb;

`include "fal_bench.svh"

  int trace_fd = 0;
  longint trace_cycle = 0;

  // Ports of site 0 as the top's port registers take them, and the drain's state, sampled in the
  // middle of each cycle of the gated site clock.
  initial begin
    wait (clocks_ready);
    forever begin
      @(negedge dut.u_site0.clk);
      trace_cycle++;
      if (trace_fd != 0)
        $fwrite(trace_fd, "%0d %b %b %h %h %b %b %b %b %b %h %h %h %b %b\n",
                trace_cycle, vec_valid[0], vec_first[0], vec_fail[0], vec_mask[0], site_status[0][2],
                dut.u_site0.u_banks.window_close,
                dut.u_site0.u_drain.read_issue, dut.u_site0.u_drain.read_bank, dut.u_site0.u_drain.read_next,
                dut.u_site0.u_drain.read_word, dut.u_site0.u_drain.source, dut.u_site0.u_banks.pattern_current,
                dut.u_site0.u_tagger.take_bit, dut.u_site0.u_tagger.loss_valid);
    end
  end

  // The bench's model and scoreboard do not know the drain rule and their findings are not the
  // check's; the run fails only on its own checks below.
  class drain_rule_run extends fal_harness;
    int own_errors = 0;

    function automatic void own(bit condition, string text);
      if (!condition) begin
        own_errors++;
        $display("TRACE ERROR: %s", text);
      end
    endfunction

    task automatic run();
      string case_file;
      string trace_file;
      string kind;
      int fd;
      int code;
      int a;
      int b;
      int c;
      bit [31:0] x;
      bit [31:0] y;
      bit ok;
      own($value$plusargs("case=%s", case_file) && $value$plusargs("trace=%s", trace_file),
            "+case= and +trace= are needed");
      fd = $fopen(case_file, "r");
      own(fd != 0, $sformatf("cannot read %s", case_file));
      if (fd == 0)
        return;

      // site 0 from a reset, with the reset configuration and pattern 0 first
      @(posedge site_root[0]);
      #(DRIVE_NS);
      set_site_reset(4'h1, 1'b0);
      fe_queue[0].delete();
      model[0].site_reset();
      site_wait(0, 8);
      set_site_reset(4'h1, 1'b1);
      for (int i = 0; i < 50 && !fe_status[0][0]; i++)
        site_wait(0, 1);
      own(fe_status[0][0], "site 0 never accepts after its reset");
      scoreboard.loss_allowed = 1;
      fm_reader_on = 1;
      trace_fd = $fopen(trace_file, "w");
      own(trace_fd != 0, $sformatf("cannot write %s", trace_file));

      while (!$feof(fd)) begin
        code = $fscanf(fd, "%s", kind);
        if (code != 1)
          break;
        if (kind == "S") begin
          code = $fscanf(fd, "%d %d %d", a, b, c);
          own(code == 3, "S needs three numbers");
          wait_queues_empty(4'h1);
          mbox_send(0, cmd_set_stream(a, b, c));
        end else if (kind == "I") begin
          code = $fscanf(fd, "%d", a);
          own(code == 1, "I needs a number");
          wait_queues_empty(4'h1);
          mbox_send(0, cmd_set_interleave(a));
        end else if (kind == "V") begin
          code = $fscanf(fd, "%d %h %h", a, x, y);
          own(code == 3, "V needs three fields");
          push_vector(0, a[0], x[15:0], y[15:0]);
          while (fe_queue[0].size() > 64)
            @(posedge site_root[0]);
        end else if (kind == "G") begin
          code = $fscanf(fd, "%d", a);
          own(code == 1, "G needs a number");
          wait_queues_empty(4'h1);
          site_wait(0, a);
        end else if (kind == "E") begin
          wait_queues_empty(4'h1);
          end_of_test(0);
        end else if (kind == "X") begin
          mbox_send(0, cmd_op(OP_END_OF_TEST));
        end else if (kind == "R") begin
          code = $fscanf(fd, "%d", a);
          own(code == 1, "R needs a number");
          wait_queues_empty(4'h1);
          if (a != 0)
            fm_reader_on = 1;
          else
            fm_reader_stop();
        end else begin
          own(0, $sformatf("unknown command %s in %s", kind, case_file));
          break;
        end
      end
      $fclose(fd);
      wait_queues_empty(4'h1);
      site_wait(0, 3000);
      $fclose(trace_fd);
      trace_fd = 0;
      if (own_errors == 0)
        $display("TRACE DONE");
      else
        $display("TRACE FAILED with %0d errors", own_errors);
    endtask
  endclass

  drain_rule_run run;

  initial begin
    run = new();
    harness = run;
    run.bench_start();
    run.run();
    $finish;
  end

endmodule

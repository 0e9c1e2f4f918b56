// Site partition: vector pipeline, bitmap banks, drain and tagger on the gated
// site clock, with clock control, reset, mailbox, status and record FIFO.

module fal_site #(
    parameter STREAMS = 64
) (
    input  wire        site_clk,
    input  wire        site_rst_n,
    input  wire        vec_valid,
    input  wire        vec_first,
    input  wire [15:0] vec_fail,
    input  wire [15:0] vec_mask,
    output reg  [3:0]  status,
    output wire        site_rst_sync_n,

    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,

    input  wire        fab_clk,
    input  wire        fab_rst_n,
    input  wire        clk_stop_req,
    output wire        rec_valid,
    output wire [31:0] rec_data,
    input  wire        rec_ready,
    input  wire        cfg_valid,
    input  wire [31:0] cfg_data,
    output wire        cfg_busy,
    output wire        site_in_reset,
    input  wire [2:0]  stat_sel,
    output wire [31:0] stat_data
);

    // clock and reset
    wire         clk;
    wire         rst_n;
    wire         accept;
    wire         stopped;
    wire         clk_running;
    wire         joint_site_rst_n;
    wire         joint_fab_rst_n;
    wire         joint_hold;

    // mailbox and status
    wire         cmd_valid;
    wire [31:0]  cmd_data;
    wire         loss;
    wire         drained;

    // input stage
    wire         input_word_valid;
    wire         input_window_first;
    wire         input_window_close;
    wire [9:0]   input_cycle;
    wire [8:0]   input_position;
    wire [15:0]  input_fail_bits;
    wire [2:0]   phase_next;
    wire [2:0]   interleave;
    wire [15:0]  pattern;
    wire         window_open;
    wire         vector_accepted;
    wire         unframed;
    wire         overrun;
    wire         command_error_set;
    wire         clear_counters;

    // chain map
    wire [159:0] lengths;
    wire [2:0]   domain_phase;
    wire [3:0]   domain_channel;
    wire [1:0]   domain;

    // attribution
    wire         word_valid;
    wire         window_first;
    wire         window_close;
    wire [9:0]   cycle;
    wire [15:0]  current_bits;
    wire [15:0]  next_bits;
    wire [4:0]   fail_count;

    // banks and drain
    wire [255:0] dirty0;
    wire [255:0] dirty1;
    wire [255:0] next_flags;
    wire [8:0]   count0;
    wire [8:0]   count1;
    wire [8:0]   limit;
    wire [8:0]   pattern_current;
    wire         current_bank;
    wire         closed;
    wire         busy0;
    wire         busy1;
    wire [63:0]  read_data0;
    wire [63:0]  read_data1;
    wire         loss_valid;
    wire [8:0]   loss_pattern;
    wire [8:0]   loss_count;
    wire [8:0]   words_lost;
    wire         banks_empty;
    wire         read_issue;
    wire         read_bank;
    wire         read_next;
    wire [7:0]   read_word;
    wire         land_valid;
    wire         land_bank;
    wire [8:0]   land_pattern;
    wire [6:0]   land_quotient;
    wire [2:0]   land_remainder;
    wire         drain_idle;

    // tagger and record FIFO
    wire         wr_valid;
    wire [31:0]  wr_data;
    wire         wr_ready;
    wire         fifo_full;
    wire         word_done;
    wire         record_written;
    wire         tagger_idle;

    site_clock_ctrl u_clock_ctrl (
        .site_clk     (site_clk),
        .clk_stop_req (clk_stop_req),
        .scan_en      (scan_en),
        .gated_clk    (clk),
        .accept       (accept),
        .stopped      (stopped),
        .clk_running  (clk_running)
    );

    site_reset u_reset (
        .site_clk    (site_clk),
        .site_rst_n  (site_rst_n),
        .scan_mode   (scan_mode),
        .clk_running (clk_running),
        .rst_n       (rst_n)
    );

    assign site_rst_sync_n = rst_n;

    joint_reset u_joint_reset (
        .site_clk        (site_clk),
        .fab_clk         (fab_clk),
        .site_rst_n      (site_rst_n),
        .fab_rst_n       (fab_rst_n),
        .scan_mode       (scan_mode),
        .site_side_rst_n (joint_site_rst_n),
        .fab_side_rst_n  (joint_fab_rst_n),
        .site_hold       (joint_hold)
    );

    cfg_mailbox u_mailbox (
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .cfg_valid     (cfg_valid),
        .cfg_data      (cfg_data),
        .cfg_busy      (cfg_busy),
        .site_in_reset (site_in_reset),
        .site_clk      (site_clk),
        .rst_n         (rst_n),
        .clk_running   (clk_running),
        .cmd_valid     (cmd_valid),
        .cmd_data      (cmd_data)
    );

    site_input #(
        .STREAMS (STREAMS)
    ) u_input (
        .clk               (clk),
        .rst_n             (rst_n),
        .vec_valid         (vec_valid),
        .vec_first         (vec_first),
        .vec_fail          (vec_fail),
        .vec_mask          (vec_mask),
        .cmd_valid         (cmd_valid),
        .cmd_data          (cmd_data),
        .word_valid        (input_word_valid),
        .window_first      (input_window_first),
        .window_close      (input_window_close),
        .cycle             (input_cycle),
        .position          (input_position),
        .fail_bits         (input_fail_bits),
        .phase_next        (phase_next),
        .interleave        (interleave),
        .pattern           (pattern),
        .window_open       (window_open),
        .vector_accepted   (vector_accepted),
        .unframed          (unframed),
        .overrun           (overrun),
        .command_error_set (command_error_set),
        .clear_counters    (clear_counters)
    );

    chain_map #(
        .STREAMS (STREAMS)
    ) u_chain_map (
        .clk            (clk),
        .rst_n          (rst_n),
        .cmd_valid      (cmd_valid),
        .cmd_data       (cmd_data),
        .phase_next     (phase_next),
        .lengths        (lengths),
        .domain_phase   (domain_phase),
        .domain_channel (domain_channel),
        .domain         (domain)
    );

    attribution u_attribution (
        .clk             (clk),
        .rst_n           (rst_n),
        .word_valid_in   (input_word_valid),
        .window_first_in (input_window_first),
        .window_close_in (input_window_close),
        .cycle_in        (input_cycle),
        .position_in     (input_position),
        .fail_bits_in    (input_fail_bits),
        .lengths         (lengths),
        .word_valid      (word_valid),
        .window_first    (window_first),
        .window_close    (window_close),
        .cycle           (cycle),
        .current_bits    (current_bits),
        .next_bits       (next_bits),
        .fail_count      (fail_count)
    );

    bitmap_banks u_banks (
        .clk             (clk),
        .rst_n           (rst_n),
        .word_valid      (word_valid),
        .window_first    (window_first),
        .window_close    (window_close),
        .cycle           (cycle),
        .current_bits    (current_bits),
        .next_bits       (next_bits),
        .lookup_word     (input_cycle[9:2]),
        .read_issue      (read_issue),
        .read_bank       (read_bank),
        .read_next       (read_next),
        .read_word       (read_word),
        .dirty0          (dirty0),
        .dirty1          (dirty1),
        .next_flags      (next_flags),
        .count0          (count0),
        .count1          (count1),
        .limit           (limit),
        .pattern_current (pattern_current),
        .closed          (closed),
        .current_bank    (current_bank),
        .busy0           (busy0),
        .busy1           (busy1),
        .read_data0      (read_data0),
        .read_data1      (read_data1),
        .loss_valid      (loss_valid),
        .loss_pattern    (loss_pattern),
        .loss_count      (loss_count),
        .words_lost      (words_lost),
        .empty           (banks_empty)
    );

    drain u_drain (
        .clk             (clk),
        .rst_n           (rst_n),
        .dirty0          (dirty0),
        .dirty1          (dirty1),
        .next_flags      (next_flags),
        .count0          (count0),
        .count1          (count1),
        .limit           (limit),
        .pattern_current (pattern_current),
        .current_bank    (current_bank),
        .closed          (closed),
        .shift           (window_first),
        .busy0           (busy0),
        .busy1           (busy1),
        .interleave      (interleave),
        .word_done       (word_done),
        .read_issue      (read_issue),
        .read_bank       (read_bank),
        .read_next       (read_next),
        .read_word       (read_word),
        .land_valid      (land_valid),
        .land_bank       (land_bank),
        .land_pattern    (land_pattern),
        .land_quotient   (land_quotient),
        .land_remainder  (land_remainder),
        .idle            (drain_idle)
    );

    tagger u_tagger (
        .clk            (clk),
        .rst_n          (rst_n),
        .land_valid     (land_valid),
        .land_bank      (land_bank),
        .land_pattern   (land_pattern),
        .land_quotient  (land_quotient),
        .land_remainder (land_remainder),
        .read_data0     (read_data0),
        .read_data1     (read_data1),
        .loss_valid     (loss_valid),
        .loss_pattern   (loss_pattern),
        .loss_count     (loss_count),
        .cmd_valid      (cmd_valid),
        .cmd_data       (cmd_data),
        .interleave     (interleave),
        .domain_phase   (domain_phase),
        .domain_channel (domain_channel),
        .domain         (domain),
        .wr_valid       (wr_valid),
        .wr_data        (wr_data),
        .wr_ready       (wr_ready),
        .word_done      (word_done),
        .record_written (record_written),
        .idle           (tagger_idle)
    );

    record_fifo u_record_fifo (
        .site_clk       (site_clk),
        .wr_clk         (clk),
        .wr_valid       (wr_valid),
        .wr_data        (wr_data),
        .wr_ready       (wr_ready),
        .full           (fifo_full),
        .rd_clk         (fab_clk),
        .rd_rst_n       (fab_rst_n),
        .rec_valid      (rec_valid),
        .rec_data       (rec_data),
        .rec_ready      (rec_ready),
        .joint_wr_rst_n (joint_site_rst_n),
        .joint_rd_rst_n (joint_fab_rst_n),
        .joint_hold     (joint_hold)
    );

    assign drained = banks_empty & drain_idle & tagger_idle;

    site_status #(
        .STREAMS (STREAMS)
    ) u_status (
        .site_clk          (site_clk),
        .gated_clk         (clk),
        .rst_n             (rst_n),
        .joint_site_rst_n  (joint_site_rst_n),
        .joint_fab_rst_n   (joint_fab_rst_n),
        .vector_accepted   (vector_accepted),
        .fail_count        (fail_count),
        .record_written    (record_written),
        .words_lost        (words_lost),
        .unframed          (unframed),
        .overrun           (overrun),
        .clear_counters    (clear_counters),
        .window_open       (window_open),
        .drained           (drained),
        .command_error_set (command_error_set),
        .pattern           (pattern),
        .interleave        (interleave),
        .accept            (status[0]),
        .stopped           (status[1]),
        .fab_clk           (fab_clk),
        .fab_rst_n         (fab_rst_n),
        .site_in_reset     (site_in_reset),
        .stat_sel          (stat_sel),
        .stat_data         (stat_data),
        .loss              (loss)
    );

    // Status on the ungated clock, so stopped shows while the gate is shut.
    // The synchronised reset clears it, which holds all bits at 0 in reset.
    always @(posedge site_clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 4'd0;
        end else begin
            status <= {loss, fifo_full, stopped, accept};
        end
    end

    // scan chains are stitched in the layout
    assign scan_out = 4'd0;

endmodule

// Record builder. The set bits of each drained word leave lowest first, one
// per cycle, as 32-bit fail records with stream, position, domain and pulse.
// Bits are picked straight from the read register as a word lands, and a word
// that must wait goes to one of three slots, the active word (part done or
// whole) and a queue of two. Loss records go ahead of fail records, and a loss
// that is due while another still waits is merged into it.

module tagger (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        land_valid,
    input  wire        land_bank,
    input  wire [8:0]  land_pattern,
    input  wire [6:0]  land_quotient,
    input  wire [2:0]  land_remainder,
    input  wire [63:0] read_data0,
    input  wire [63:0] read_data1,

    input  wire        loss_valid,
    input  wire [8:0]  loss_pattern,
    input  wire [8:0]  loss_count,

    input  wire        cmd_valid,
    input  wire [31:0] cmd_data,
    input  wire [2:0]  interleave,

    output wire [2:0]  domain_phase,
    output wire [3:0]  domain_channel,
    input  wire [1:0]  domain,

    output reg         wr_valid,
    output reg  [31:0] wr_data,
    input  wire        wr_ready,

    output wire        word_done,
    output wire        record_written,
    output wire        idle
);

    reg  [7:0]  capture_table;
    wire        capture_write;
    wire [7:0]  capture_mask;
    wire [7:0]  capture_shifted;

    reg         active_valid;
    reg  [63:0] active_word;
    reg  [8:0]  active_pattern;
    reg  [6:0]  active_quotient;
    reg  [2:0]  active_remainder;
    reg  [63:0] spare_word [0:1];
    reg  [8:0]  spare_pattern [0:1];
    reg  [6:0]  spare_quotient [0:1];
    reg  [2:0]  spare_remainder [0:1];
    reg         spare_head;
    reg         spare_tail;
    reg  [1:0]  spare_count;
    wire        spare_valid;
    wire        spare_take;
    wire        spare_put;
    wire [63:0] land_word;
    wire        from_spare;
    wire        from_land;
    wire        source_valid;
    reg  [63:0] source_word;
    reg  [8:0]  source_pattern;
    reg  [6:0]  source_quotient;
    reg  [2:0]  source_remainder;

    reg  [63:0] bits_upto;
    reg  [63:0] bits_below;
    reg  [5:0]  bit_index;
    wire [63:0] remaining;
    wire        last_bit;
    wire        take_bit;

    reg         pick_valid;
    reg  [5:0]  pick_index;
    reg  [8:0]  pick_pattern;
    reg  [6:0]  pick_quotient;
    reg  [2:0]  pick_remainder;
    wire        pick_free;
    wire        pick_out;

    reg         loss_waiting;
    reg  [8:0]  loss_waiting_pattern;
    reg  [8:0]  loss_waiting_count;
    wire        output_hold;
    wire        loss_out;
    wire        loss_merge_output;
    wire [9:0]  waiting_sum;
    wire [9:0]  output_sum;
    wire [8:0]  waiting_merged;
    wire [8:0]  output_merged;
    wire [8:0]  loss_out_count;

    wire [4:0]  lane_cycle;
    reg  [1:0]  lane_quotient;
    reg  [2:0]  lane_remainder;
    wire [6:0]  stream;
    wire [8:0]  position;
    wire [1:0]  pulse;
    wire [31:0] fail_record;

    integer j;

    // capture table
    assign capture_write = cmd_valid & (cmd_data[31:28] == 4'h3);
    assign capture_mask = 8'b0000_0011 << {cmd_data[5:4], 1'b0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_table <= 8'd0;
        end else if (capture_write) begin
            capture_table <= (capture_table & ~capture_mask) | ({4{cmd_data[1:0]}} & capture_mask);
        end
    end

    // Word to pick from: the active word, else the queue head, else the word
    // landing in the read register.
    assign land_word = land_bank ? read_data1 : read_data0;
    assign spare_valid = (spare_count != 2'd0);
    assign from_spare = ~active_valid & spare_valid;
    assign from_land = ~active_valid & ~spare_valid & land_valid;
    assign source_valid = active_valid | spare_valid | land_valid;

    always @(*) begin
        if (active_valid) begin
            source_word = active_word;
            source_pattern = active_pattern;
            source_quotient = active_quotient;
            source_remainder = active_remainder;
        end else if (spare_valid) begin
            source_word = spare_word[spare_head];
            source_pattern = spare_pattern[spare_head];
            source_quotient = spare_quotient[spare_head];
            source_remainder = spare_remainder[spare_head];
        end else begin
            source_word = land_word;
            source_pattern = land_pattern;
            source_quotient = land_quotient;
            source_remainder = land_remainder;
        end
    end

    // lowest set bit, from a log-depth prefix OR
    always @(*) begin
        bits_upto = source_word;
        bits_upto = bits_upto | {bits_upto[62:0], 1'b0};
        bits_upto = bits_upto | {bits_upto[61:0], 2'b0};
        bits_upto = bits_upto | {bits_upto[59:0], 4'b0};
        bits_upto = bits_upto | {bits_upto[55:0], 8'b0};
        bits_upto = bits_upto | {bits_upto[47:0], 16'b0};
        bits_upto = bits_upto | {bits_upto[31:0], 32'b0};
        bits_below = {bits_upto[62:0], 1'b0};
    end

    always @(*) begin
        bit_index = 6'd0;
        for (j = 0; j < 64; j = j + 1) begin
            if (source_word[j] && !bits_below[j]) begin
                bit_index = bit_index | j[5:0];
            end
        end
    end

    assign remaining = source_word & bits_below;
    assign last_bit = ~|remaining;

    // output stage and loss records
    assign output_hold = wr_valid & ~wr_ready;
    assign loss_out = loss_waiting & ~output_hold;
    assign loss_merge_output = output_hold & wr_data[29] & loss_valid;
    assign pick_out = pick_valid & ~output_hold & ~loss_waiting;
    assign pick_free = ~pick_valid | pick_out;
    assign take_bit = source_valid & pick_free;
    assign word_done = take_bit & last_bit;

    // Word slots. The drain's credits keep at most three words between its read
    // and word_done. A word taken from the queue or the read register leaves it
    // even when no bit can be picked, and then waits whole as the active word,
    // so the queue never overflows.
    assign spare_take = from_spare;
    assign spare_put = land_valid & ~from_land;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_valid <= 1'b0;
            spare_head <= 1'b0;
            spare_tail <= 1'b0;
            spare_count <= 2'd0;
        end else begin
            active_valid <= take_bit ? ~last_bit : source_valid;
            if (spare_take) begin
                spare_head <= ~spare_head;
            end
            if (spare_put) begin
                spare_tail <= ~spare_tail;
            end
            if (spare_put && !spare_take) begin
                spare_count <= spare_count + 2'd1;
            end else if (spare_take && !spare_put) begin
                spare_count <= spare_count - 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (source_valid) begin
            active_word <= take_bit ? remaining : source_word;
            active_pattern <= source_pattern;
            active_quotient <= source_quotient;
            active_remainder <= source_remainder;
        end

        if (spare_put) begin
            spare_word[spare_tail] <= land_word;
            spare_pattern[spare_tail] <= land_pattern;
            spare_quotient[spare_tail] <= land_quotient;
            spare_remainder[spare_tail] <= land_remainder;
        end
    end

    // picked bit
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
        end else if (pick_free) begin
            pick_valid <= take_bit;
        end
    end

    always @(posedge clk) begin
        if (take_bit) begin
            pick_index <= bit_index;
            pick_pattern <= source_pattern;
            pick_quotient <= source_quotient;
            pick_remainder <= source_remainder;
        end
    end

    // stream and position: the lane is the last base-4 digit of the division
    assign lane_cycle = {pick_remainder, pick_index[5:4]};

    always @(*) begin
        if (lane_cycle >= {2'b00, interleave} + {1'b0, interleave, 1'b0}) begin
            lane_quotient = 2'd3;
            lane_remainder = lane_cycle[2:0] - interleave - {interleave[1:0], 1'b0};
        end else if (lane_cycle >= {1'b0, interleave, 1'b0}) begin
            lane_quotient = 2'd2;
            lane_remainder = lane_cycle[2:0] - {interleave[1:0], 1'b0};
        end else if (lane_cycle >= {2'b00, interleave}) begin
            lane_quotient = 2'd1;
            lane_remainder = lane_cycle[2:0] - interleave;
        end else begin
            lane_quotient = 2'd0;
            lane_remainder = lane_cycle[2:0];
        end
    end

    assign stream = {lane_remainder, pick_index[3:0]};
    assign position = {pick_quotient, lane_quotient};
    assign domain_phase = lane_remainder;
    assign domain_channel = pick_index[3:0];
    assign capture_shifted = capture_table >> {domain, 1'b0};
    assign pulse = capture_shifted[1:0];
    assign fail_record = {2'b00, 1'b0, stream, position, domain, pulse, pick_pattern};

    // loss counts saturate at 511
    assign waiting_sum = {1'b0, loss_waiting_count} + {1'b0, loss_count};
    assign output_sum = {1'b0, wr_data[17:9]} + {1'b0, loss_count};
    assign waiting_merged = waiting_sum[9] ? 9'h1FF : waiting_sum[8:0];
    assign output_merged = output_sum[9] ? 9'h1FF : output_sum[8:0];
    assign loss_out_count = loss_valid ? waiting_merged : loss_waiting_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loss_waiting <= 1'b0;
            loss_waiting_pattern <= 9'd0;
            loss_waiting_count <= 9'd0;
        end else if (loss_out) begin
            loss_waiting <= 1'b0;
        end else if (loss_valid && !loss_merge_output) begin
            loss_waiting <= 1'b1;
            loss_waiting_pattern <= loss_pattern;
            if (loss_waiting) begin
                loss_waiting_count <= waiting_merged;
            end else begin
                loss_waiting_count <= loss_count;
            end
        end
    end

    // record register at the FIFO's write side
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
        end else if (!loss_merge_output && !output_hold) begin
            wr_valid <= loss_out | pick_out;
        end
    end

    // The record has no reset: the FIFO copies it beside the push bit, and a
    // site reset must not clear it under a push that is already on its way.
    always @(posedge clk) begin
        if (loss_merge_output) begin
            wr_data[17:0] <= {output_merged, loss_pattern};
        end else if (!output_hold) begin
            if (loss_out) begin
                wr_data <= {2'b00, 1'b1, 3'd0, 8'd0, loss_out_count, loss_valid ? loss_pattern : loss_waiting_pattern};
            end else if (pick_out) begin
                wr_data <= fail_record;
            end
        end
    end

    assign record_written = wr_valid & wr_ready & ~wr_data[29];
    assign idle = ~active_valid & ~spare_valid & ~pick_valid & ~wr_valid & ~loss_waiting;

endmodule

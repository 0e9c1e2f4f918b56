// Two fail bitmap banks, one per pattern parity, with a dirty flag per word for
// the undrained pattern in each bank and a third flag set for next-pattern bits
// written into the other bank. A window open makes the other bank current and
// drops what is left there of the pattern two back. END_OF_TEST only closes, so
// all three patterns drain, and the next open drops the rest of the two older
// ones together.

module bitmap_banks (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         word_valid,
    input  wire         window_first,
    input  wire         window_close,
    input  wire [9:0]   cycle,
    input  wire [15:0]  current_bits,
    input  wire [15:0]  next_bits,
    input  wire [7:0]   lookup_word,

    input  wire         read_issue,
    input  wire         read_bank,
    input  wire         read_next,
    input  wire [7:0]   read_word,

    output reg  [255:0] dirty0,
    output reg  [255:0] dirty1,
    output reg  [255:0] next_flags,
    output reg  [8:0]   count0,
    output reg  [8:0]   count1,
    output reg  [8:0]   limit,
    output reg  [8:0]   pattern_current,
    output reg          closed,
    output wire         current_bank,
    output wire         busy0,
    output wire         busy1,

    output reg  [63:0]  read_data0,
    output reg  [63:0]  read_data1,

    output reg          loss_valid,
    output reg  [8:0]   loss_pattern,
    output reg  [8:0]   loss_count,
    output reg  [8:0]   words_lost,
    output wire         empty
);

    reg  [8:0]   next_count;
    reg  [8:0]   lost_pending;

    wire [7:0]   word;
    wire [1:0]   lane;
    wire [255:0] word_select;
    wire [63:0]  lane_mask;
    wire [63:0]  current_data;
    wire [63:0]  next_data;

    wire         open_shift;
    wire         open_closed;
    wire         current_write;
    wire         next_write;
    wire         current_target;
    wire         next_target;

    wire         lookup_same;
    wire         lookup_read;
    wire         lookup_set_current0;
    wire         lookup_set_current1;
    wire         lookup_set_next;
    wire         lookup_clear_hit0;
    wire         lookup_clear_hit1;
    wire         lookup_clear_read0;
    wire         lookup_clear_read1;
    wire         lookup_clear_read_next;
    reg          lookup_dirty0;
    reg          lookup_dirty1;
    reg          lookup_next;
    reg          dirty0_word;
    reg          dirty1_word;
    reg          next_word;
    wire         current_hit;
    wire         next_hit;
    wire         old_hit;
    wire         current_fresh;
    wire         next_fresh;
    wire         lost_hit;

    wire         write0;
    wire         write1;
    wire         read0;
    wire         read1;
    wire         read_flags;
    wire         full0;
    wire         full1;
    wire [63:0]  data0;
    wire [63:0]  data1;
    wire [63:0]  mask0;
    wire [63:0]  mask1;

    wire [255:0] set_current0;
    wire [255:0] set_current1;
    wire [255:0] set_next_any;
    wire [255:0] clear_hit0;
    wire [255:0] clear_hit1;
    wire [255:0] read_select;
    wire [255:0] clear_read0;
    wire [255:0] clear_read1;
    wire [255:0] clear_read_next;
    wire [255:0] next_kept;

    wire         increment0;
    wire         increment1;
    wire         decrement0;
    wire         decrement1;
    wire         next_read;
    wire [8:0]   count0_up;
    wire [8:0]   count0_down;
    wire [8:0]   count1_up;
    wire [8:0]   count1_down;
    wire [8:0]   next_count_up;
    wire [8:0]   next_count_down;
    wire [8:0]   count_current;
    wire [8:0]   count_other;
    wire [8:0]   dropped_older;
    wire [8:0]   dropped_newer;
    wire [9:0]   loss_sum;
    wire [9:0]   lost_sum;
    wire         settled;

    reg          enable0_q;
    reg          write0_q;
    reg  [7:0]   address0_q;
    reg  [63:0]  data0_q;
    reg  [63:0]  mask0_q;
    reg          enable1_q;
    reg          write1_q;
    reg  [7:0]   address1_q;
    reg  [63:0]  data1_q;
    reg  [63:0]  mask1_q;
    wire [63:0]  sram_data0;
    wire [63:0]  sram_data1;

    assign current_bank = pattern_current[0];

    // word and lane of this vector
    assign word = cycle[9:2];
    assign lane = cycle[1:0];
    assign word_select = {{255{1'b0}}, 1'b1} << word;
    assign lane_mask = {{16{lane == 2'd3}}, {16{lane == 2'd2}}, {16{lane == 2'd1}}, {16{lane == 2'd0}}};
    assign current_data = {4{current_bits}} & lane_mask;
    assign next_data = {4{next_bits}} & lane_mask;

    // An open after END_OF_TEST skips a pattern, so the current bank stays.
    assign open_shift = window_first & ~closed;
    assign open_closed = window_first & closed;
    assign current_write = word_valid & (|current_bits);
    assign next_write = word_valid & (|next_bits);
    assign current_target = open_shift ? ~current_bank : current_bank;
    assign next_target = ~current_target;

    // Flags of the next vector's word, looked up a stage ahead and passed
    // through the same update as the arrays, so the write decision below
    // starts from registers.
    assign lookup_same = (lookup_word == word);
    assign lookup_read = (lookup_word == read_word);
    assign lookup_set_current0 = lookup_same & current_write & ~current_target;
    assign lookup_set_current1 = lookup_same & current_write & current_target;
    assign lookup_set_next = lookup_same & next_write;
    assign lookup_clear_hit0 = lookup_set_next & ~next_target;
    assign lookup_clear_hit1 = lookup_set_next & next_target;
    assign lookup_clear_read0 = lookup_read & read_flags & ~read_bank;
    assign lookup_clear_read1 = lookup_read & read_flags & read_bank;
    assign lookup_clear_read_next = lookup_read & read_issue & read_next;

    always @(*) begin
        if (window_first && current_bank) begin
            lookup_dirty0 = (next_flags[lookup_word] | lookup_set_current0) & ~lookup_clear_hit0 & ~lookup_clear_read_next;
        end else if (open_closed) begin
            lookup_dirty0 = lookup_set_current0;
        end else begin
            lookup_dirty0 = (dirty0[lookup_word] | lookup_set_current0) & ~lookup_clear_hit0 & ~lookup_clear_read0;
        end
        if (window_first && !current_bank) begin
            lookup_dirty1 = (next_flags[lookup_word] | lookup_set_current1) & ~lookup_clear_hit1 & ~lookup_clear_read_next;
        end else if (open_closed) begin
            lookup_dirty1 = lookup_set_current1;
        end else begin
            lookup_dirty1 = (dirty1[lookup_word] | lookup_set_current1) & ~lookup_clear_hit1 & ~lookup_clear_read1;
        end
        if (window_first) begin
            lookup_next = lookup_set_next;
        end else begin
            lookup_next = (next_flags[lookup_word] | lookup_set_next) & ~lookup_clear_read_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dirty0_word <= 1'b0;
            dirty1_word <= 1'b0;
            next_word <= 1'b0;
        end else begin
            dirty0_word <= lookup_dirty0;
            dirty1_word <= lookup_dirty1;
            next_word <= lookup_next;
        end
    end

    // flags of this vector's word, as seen after an open's shift

    assign current_hit = window_first ? (next_word & ~closed) : (current_bank ? dirty1_word : dirty0_word);
    assign next_hit = window_first ? 1'b0 : next_word;
    assign old_hit = open_closed ? next_word : (next_target ? dirty1_word : dirty0_word);
    assign current_fresh = current_write & ~current_hit;
    assign next_fresh = next_write & ~next_hit;
    assign lost_hit = next_write & old_hit;

    // port requests
    assign write0 = (current_write & ~current_target) | (next_write & ~next_target);
    assign write1 = (current_write & current_target) | (next_write & next_target);
    assign read0 = read_issue & ~read_bank;
    assign read1 = read_issue & read_bank;
    assign read_flags = read_issue & ~read_next;
    assign busy0 = write0;
    assign busy1 = write1;

    // A clean word's first write enables every mask bit, so the other lanes
    // are zeroed and nothing of an older pattern or of power-up survives.
    assign full0 = current_target ? ~next_hit : ~current_hit;
    assign full1 = current_target ? ~current_hit : ~next_hit;
    assign data0 = current_target ? next_data : current_data;
    assign data1 = current_target ? current_data : next_data;
    assign mask0 = full0 ? {64{1'b1}} : data0;
    assign mask1 = full1 ? {64{1'b1}} : data1;

    // flag set and clear vectors
    assign set_current0 = word_select & {256{current_write & ~current_target}};
    assign set_current1 = word_select & {256{current_write & current_target}};
    assign set_next_any = word_select & {256{next_write}};
    assign clear_hit0 = set_next_any & {256{~next_target}};
    assign clear_hit1 = set_next_any & {256{next_target}};
    assign read_select = {{255{1'b0}}, 1'b1} << read_word;
    assign clear_read0 = read_select & {256{read_flags & ~read_bank}};
    assign clear_read1 = read_select & {256{read_flags & read_bank}};
    assign clear_read_next = read_select & {256{read_issue & read_next}};

    // The next pattern is read only while no window is open, or in the cycle
    // of the open that ends that state, so its read never meets a next-pattern
    // write to the same word.
    assign next_kept = next_flags & ~clear_read_next;

    // Dirty flags. The drain may read the next pattern in the cycle of an
    // open after END_OF_TEST, so that read clears its flag as the next flags
    // move into the bank.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dirty0 <= {256{1'b0}};
        end else if (window_first && current_bank) begin
            dirty0 <= (next_kept | set_current0) & ~clear_hit0;
        end else if (open_closed) begin
            dirty0 <= set_current0;
        end else begin
            dirty0 <= (dirty0 | set_current0) & ~clear_hit0 & ~clear_read0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dirty1 <= {256{1'b0}};
        end else if (window_first && !current_bank) begin
            dirty1 <= (next_kept | set_current1) & ~clear_hit1;
        end else if (open_closed) begin
            dirty1 <= set_current1;
        end else begin
            dirty1 <= (dirty1 | set_current1) & ~clear_hit1 & ~clear_read1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_flags <= {256{1'b0}};
        end else if (window_first) begin
            next_flags <= set_next_any;
        end else begin
            next_flags <= next_kept | set_next_any;
        end
    end

    // dirty word counts
    assign increment0 = current_fresh & ~current_target;
    assign increment1 = current_fresh & current_target;
    assign decrement0 = (lost_hit & ~next_target) | (read0 & read_flags);
    assign decrement1 = (lost_hit & next_target) | (read1 & read_flags);
    assign next_read = read_issue & read_next;

    // The sums come straight from the registers, so the late flag lookup
    // only selects among them.
    assign count0_up = count0 + 9'd1;
    assign count0_down = count0 - 9'd1;
    assign count1_up = count1 + 9'd1;
    assign count1_down = count1 - 9'd1;
    assign next_count_up = next_count + 9'd1;
    assign next_count_down = next_count - 9'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count0 <= 9'd0;
        end else if (window_first && current_bank) begin
            if (increment0) begin
                count0 <= next_count_up;
            end else if (decrement0 || next_read) begin
                count0 <= next_count_down;
            end else begin
                count0 <= next_count;
            end
        end else if (open_closed) begin
            count0 <= {8'd0, increment0};
        end else if (increment0) begin
            count0 <= count0_up;
        end else if (decrement0) begin
            count0 <= count0_down;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count1 <= 9'd0;
        end else if (window_first && !current_bank) begin
            if (increment1) begin
                count1 <= next_count_up;
            end else if (decrement1 || next_read) begin
                count1 <= next_count_down;
            end else begin
                count1 <= next_count;
            end
        end else if (open_closed) begin
            count1 <= {8'd0, increment1};
        end else if (increment1) begin
            count1 <= count1_up;
        end else if (decrement1) begin
            count1 <= count1_down;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_count <= 9'd0;
        end else if (window_first) begin
            next_count <= {8'd0, next_fresh};
        end else if (next_fresh) begin
            next_count <= next_count_up;
        end else if (next_read) begin
            next_count <= next_count_down;
        end
    end

    // pattern in the current bank, its completed words and the closed state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pattern_current <= {9{1'b1}};
            closed <= 1'b0;
        end else if (window_first) begin
            pattern_current <= pattern_current + {7'd0, closed, ~closed};
            closed <= 1'b0;
        end else if (window_close) begin
            closed <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            limit <= 9'd0;
        end else if (window_close) begin
            limit <= 9'd256;
        end else if (word_valid) begin
            limit <= {1'b0, word} + {8'd0, lane == 2'd3};
        end
    end

    // Lost words. Hits on the older pattern collect until it has no dirty word
    // left, or until an open drops the rest of it. After END_OF_TEST the open
    // drops two patterns, and their losses go out as one record under the
    // later one. A hit in the open's own cycle belongs to the pattern just
    // moved out of the current bank.
    assign count_current = current_bank ? count1 : count0;
    assign count_other = current_bank ? count0 : count1;
    assign dropped_older = lost_pending + count_other;
    assign dropped_newer = closed ? count_current : 9'd0;
    assign loss_sum = {1'b0, dropped_older} + {1'b0, dropped_newer};
    assign lost_sum = {1'b0, count_other} + {1'b0, dropped_newer} + {9'd0, lost_hit};
    assign settled = ~window_first & (count_other == 9'd0) & (lost_pending != 9'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_pending <= 9'd0;
        end else if (window_first) begin
            lost_pending <= {8'd0, lost_hit};
        end else if (settled) begin
            lost_pending <= 9'd0;
        end else if (lost_hit) begin
            lost_pending <= lost_pending + 9'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loss_valid <= 1'b0;
            loss_pattern <= 9'd0;
            loss_count <= 9'd0;
            words_lost <= 9'd0;
        end else begin
            loss_valid <= (window_first & (loss_sum != 10'd0)) | settled;
            if (window_first && dropped_newer != 9'd0) begin
                loss_pattern <= pattern_current;
            end else begin
                loss_pattern <= pattern_current - 9'd1;
            end
            if (window_first) begin
                loss_count <= loss_sum[9] ? 9'h1FF : loss_sum[8:0];
                words_lost <= lost_sum[9] ? 9'h1FF : lost_sum[8:0];
            end else begin
                loss_count <= lost_pending;
                words_lost <= {8'd0, lost_hit};
            end
        end
    end

    assign empty = (count0 == 9'd0) & (count1 == 9'd0) & (next_count == 9'd0);

    // port registers, writes first
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable0_q <= 1'b0;
            write0_q <= 1'b0;
            enable1_q <= 1'b0;
            write1_q <= 1'b0;
        end else begin
            enable0_q <= write0 | read0;
            write0_q <= write0;
            enable1_q <= write1 | read1;
            write1_q <= write1;
        end
    end

    always @(posedge clk) begin
        if (write0) begin
            address0_q <= word;
            data0_q <= data0;
            mask0_q <= mask0;
        end else if (read0) begin
            address0_q <= read_word;
        end
        if (write1) begin
            address1_q <= word;
            data1_q <= data1;
            mask1_q <= mask1;
        end else if (read1) begin
            address1_q <= read_word;
        end
    end

    sram_1p_256x64 u_bank0 (
        .clk        (clk),
        .enable     (enable0_q),
        .write      (write0_q),
        .address    (address0_q),
        .write_data (data0_q),
        .write_mask (mask0_q),
        .read_data  (sram_data0)
    );

    sram_1p_256x64 u_bank1 (
        .clk        (clk),
        .enable     (enable1_q),
        .write      (write1_q),
        .address    (address1_q),
        .write_data (data1_q),
        .write_mask (mask1_q),
        .read_data  (sram_data1)
    );

    // read data taken at the pins every cycle
    always @(posedge clk) begin
        read_data0 <= sram_data0;
        read_data1 <= sram_data1;
    end

endmodule

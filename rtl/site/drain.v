// Drain of completed bitmap words, oldest pattern first and in ascending word
// order within a pattern. A cursor walks the source flags in groups of 16: the
// lowest completed dirty word of its group is read and its flag cleared in the
// same cycle, and a registered search over the groups above moves it on in the
// cycle that reads a group's last word. The word address is divided by the
// interleave while the read is in flight. Three words may be between issue and
// the tagger's word_done, and a word_done lets a read issue in its own cycle,
// which makes the loop three cycles long.

module drain (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [255:0] dirty0,
    input  wire [255:0] dirty1,
    input  wire [255:0] next_flags,
    input  wire [8:0]   count0,
    input  wire [8:0]   count1,
    input  wire [8:0]   limit,
    input  wire [8:0]   pattern_current,
    input  wire         current_bank,
    input  wire         closed,
    input  wire         shift,
    input  wire         busy0,
    input  wire         busy1,
    input  wire [2:0]   interleave,
    input  wire         word_done,

    output wire         read_issue,
    output wire         read_bank,
    output wire         read_next,
    output wire [7:0]   read_word,

    output reg          land_valid,
    output reg          land_bank,
    output reg  [8:0]   land_pattern,
    output reg  [6:0]   land_quotient,
    output reg  [2:0]   land_remainder,
    output wire         idle
);

    localparam [1:0] CURRENT = 2'd0;
    localparam [1:0] OLDER = 2'd1;
    localparam [1:0] NEXT = 2'd2;
    localparam [2:0] SLOTS = 3'd3;

    reg  [1:0]   source;
    reg  [3:0]   group;
    reg  [15:0]  group_any0;
    reg  [15:0]  group_any1;
    reg  [15:0]  group_any_next;
    reg  [15:0]  group_any0_now;
    reg  [15:0]  group_any1_now;
    reg  [15:0]  group_any_next_now;
    wire [15:0]  current_any;
    wire [15:0]  older_any;
    wire [15:0]  group_any;
    reg  [4:0]   search_limit_group;
    reg          search_ready;
    reg          written0;
    reg          written1;
    reg  [2:0]   credits;

    wire         source_bank;
    wire [8:0]   old_count;
    wire [8:0]   current_count;
    wire         source_empty;
    wire         source_kept;
    wire [8:0]   source_count;
    wire         source_last;
    wire         source_switch;
    wire [255:0] source_flags;
    wire [15:0]  group_flags;
    wire [4:0]   limit_group;
    wire         group_complete;
    wire         group_partial;
    reg  [15:0]  partial_mask;
    wire [15:0]  eligible_mask;
    wire [15:0]  eligible;
    reg  [15:0]  eligible_upto;
    reg  [15:0]  eligible_below;
    reg  [3:0]   index;
    wire         found;
    wire [15:0]  first_eligible;
    wire         emptied_by_read;
    wire         emptied_idle;
    wire         group_emptied;
    wire         room;
    wire         port_busy;

    reg  [15:0]  search_mask;
    wire [15:0]  candidates;
    reg  [15:0]  candidates_upto;
    reg  [15:0]  candidates_below;
    reg  [3:0]   next_group;
    wire         next_found;

    wire [7:0]   limit_less;
    wire [15:0]  current_written;
    wire [15:0]  current_now;
    wire [15:0]  next_written;
    wire [15:0]  current_fresh;
    wire [15:0]  next_fresh;
    wire [15:0]  above;
    wire [15:0]  jump_any;
    reg  [15:0]  jump_upto;
    reg  [15:0]  jump_below;
    reg  [3:0]   jump_group;
    wire         jump_found;
    wire         jump_safe;

    reg          stage1_valid;
    reg          stage1_bank;
    reg  [8:0]   stage1_pattern;
    reg  [7:0]   stage1_word;
    reg          stage2_valid;
    reg          stage2_bank;
    reg  [8:0]   stage2_pattern;
    reg  [2:0]   stage2_quotient;
    reg  [2:0]   stage2_remainder;
    reg  [3:0]   stage2_word;
    wire         step_a_quotient;
    wire [2:0]   step_a_remainder;
    wire [4:0]   step_b;
    wire [4:0]   step_c;
    wire [4:0]   step_d;

    integer j;

    // One base-4 digit of a division by the interleave: the remainder so far
    // and the next digit give the quotient digit and the new remainder.
    function [4:0] divide_step;
        input [2:0] remainder;
        input [1:0] digit;
        input [2:0] divisor;
        reg   [4:0] value;
        reg   [4:0] divisor1;
        reg   [4:0] divisor2;
        reg   [4:0] divisor3;
        reg   [2:0] rest;
        begin
            value = {remainder, digit};
            divisor1 = {2'b00, divisor};
            divisor2 = {1'b0, divisor, 1'b0};
            divisor3 = divisor1 + divisor2;
            if (value >= divisor3) begin
                rest = value[2:0] - divisor3[2:0];
                divide_step = {2'd3, rest};
            end else if (value >= divisor2) begin
                rest = value[2:0] - divisor2[2:0];
                divide_step = {2'd2, rest};
            end else if (value >= divisor1) begin
                rest = value[2:0] - divisor[2:0];
                divide_step = {2'd1, rest};
            end else begin
                divide_step = {2'd0, value[2:0]};
            end
        end
    endfunction

    // source: older pattern, current pattern, next pattern once closed
    assign source_bank = (source == CURRENT) ? current_bank : ~current_bank;
    assign old_count = current_bank ? count0 : count1;
    assign current_count = current_bank ? count1 : count0;
    assign source_empty = (source == OLDER) ? (old_count == 9'd0)
                        : (source == CURRENT) ? (closed & (current_count == 9'd0))
                        : 1'b0;
    assign source_flags = (source == NEXT) ? next_flags : (source_bank ? dirty1 : dirty0);
    assign group_flags = source_flags[group * 16 +: 16];

    // words of the current pattern are complete below the limit
    assign limit_group = limit[8:4];
    assign group_complete = (source != CURRENT) | ({1'b0, group} < limit_group);
    assign group_partial = ({1'b0, group} == limit_group);

    always @(*) begin
        for (j = 0; j < 16; j = j + 1) begin
            partial_mask[j] = (j < limit[3:0]);
        end
    end

    assign eligible_mask = group_complete ? {16{1'b1}} : (group_partial ? partial_mask : 16'd0);
    assign eligible = group_flags & eligible_mask;

    // lowest eligible word in the group
    always @(*) begin
        eligible_upto = eligible;
        eligible_upto = eligible_upto | {eligible_upto[14:0], 1'b0};
        eligible_upto = eligible_upto | {eligible_upto[13:0], 2'b0};
        eligible_upto = eligible_upto | {eligible_upto[11:0], 4'b0};
        eligible_upto = eligible_upto | {eligible_upto[7:0], 8'b0};
        eligible_below = {eligible_upto[14:0], 1'b0};
    end

    always @(*) begin
        index = 4'd0;
        for (j = 0; j < 16; j = j + 1) begin
            if (eligible[j] && !eligible_below[j]) begin
                index = index | j[3:0];
            end
        end
    end

    assign found = |eligible;

    // group left without a flag after this cycle's read
    assign first_eligible = eligible & ~eligible_below;
    assign emptied_by_read = ~|(group_flags & ~first_eligible);
    assign emptied_idle = ~|group_flags;
    assign group_emptied = read_issue ? emptied_by_read : emptied_idle;

    // Issue. A window-opening cycle may read the source that survives the
    // shift; the older pattern meets its deadline in that cycle.
    assign source_kept = closed ? (source == NEXT) : (source == CURRENT);
    assign room = (credits != SLOTS) | word_done;
    assign port_busy = source_bank ? busy1 : busy0;
    assign read_issue = found & room & ~port_busy & (~shift | source_kept);
    assign read_bank = source_bank;
    assign read_next = (source == NEXT);
    assign read_word = {group, index};

    // group flags of each flag set, registered
    always @(*) begin
        for (j = 0; j < 16; j = j + 1) begin
            group_any0_now[j] = |dirty0[j * 16 +: 16];
            group_any1_now[j] = |dirty1[j * 16 +: 16];
            group_any_next_now[j] = |next_flags[j * 16 +: 16];
        end
    end

    // Register the limit together with the flags it bounds. A group whose first
    // word turns dirty as the limit passes it is then found before any group
    // above it, instead of being skipped with the live limit. An open moves the
    // flags as it registers them: the bank that takes the next-pattern flags
    // gets their groups, the bank that an open after END_OF_TEST clears gets
    // none, and so do the next-pattern flags. The open's vector writes word 0,
    // so group 0 is registered as the group of its write.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_any0 <= 16'd0;
            group_any1 <= 16'd0;
            group_any_next <= 16'd0;
            search_limit_group <= 5'd0;
            written0 <= 1'b0;
            written1 <= 1'b0;
        end else begin
            group_any0 <= (shift & current_bank) ? group_any_next_now
                        : ((shift & closed) ? 16'd0 : group_any0_now);
            group_any1 <= (shift & ~current_bank) ? group_any_next_now
                        : ((shift & closed) ? 16'd0 : group_any1_now);
            group_any_next <= shift ? 16'd0 : group_any_next_now;
            search_limit_group <= shift ? 5'd0 : limit_group;
            written0 <= busy0;
            written1 <= busy1;
        end
    end

    assign current_any = current_bank ? group_any1 : group_any0;
    assign older_any = current_bank ? group_any0 : group_any1;
    assign group_any = (source == NEXT) ? group_any_next
                     : (source == CURRENT) ? current_any : older_any;

    // Flags that the registered search misses: the words written in the
    // previous cycle and in this one. A vector writes the word at the limit,
    // so in the current bank these are the live limit or the word below it
    // while the window is open. Once END_OF_TEST has closed it, the limit is
    // 256, and the word that the close's vector wrote is at the limit
    // registered with the search, as is a next-pattern word written then.
    assign limit_less = limit[7:0] - 8'd1;
    assign current_written = ~(current_bank ? written1 : written0) ? 16'd0
                           : closed ? ((16'd1 << search_limit_group[3:0]) & {16{~search_limit_group[4]}})
                           : ((16'd1 << limit[7:4]) | (16'd1 << limit_less[7:4]));
    assign current_now = (current_bank ? busy1 : busy0) ? (16'd1 << limit[7:4]) : 16'd0;
    assign next_written = (current_bank ? written0 : written1)
                        ? (16'd1 << search_limit_group[3:0]) : 16'd0;
    assign current_fresh = current_any | current_written;
    assign next_fresh = group_any_next | next_written;
    assign above = ~((16'd2 << group) - 16'd1);

    // Search of the groups above the cursor, from last cycle's flags and
    // limit. The current pattern's latest writes are added, so the cursor
    // reaches a word's group by the cycle the word completes.
    always @(*) begin
        for (j = 0; j < 16; j = j + 1) begin
            search_mask[j] = (j > group) && ((source != CURRENT) || (j <= search_limit_group));
        end
    end

    assign candidates = (group_any & search_mask)
                      | ((source == CURRENT) ? ((current_written | current_now) & above) : 16'd0);
    assign next_found = |candidates;

    always @(*) begin
        candidates_upto = candidates;
        candidates_upto = candidates_upto | {candidates_upto[14:0], 1'b0};
        candidates_upto = candidates_upto | {candidates_upto[13:0], 2'b0};
        candidates_upto = candidates_upto | {candidates_upto[11:0], 4'b0};
        candidates_upto = candidates_upto | {candidates_upto[7:0], 8'b0};
        candidates_below = {candidates_upto[14:0], 1'b0};
    end

    always @(*) begin
        next_group = 4'd0;
        for (j = 0; j < 16; j = j + 1) begin
            if (candidates[j] && !candidates_below[j]) begin
                next_group = next_group | j[3:0];
            end
        end
    end

    // Jump target for an open or a change of source: the lowest flagged group
    // of the pattern that the cursor turns to, within the limit for the
    // current pattern. An open writes no current-pattern word into the bank
    // that it keeps.
    assign jump_any = shift ? ((closed ? next_fresh : current_fresh) & (source_kept ? above : 16'hFFFF))
                    : (source == OLDER) ? ((current_fresh | current_now) & ~(16'hFFFE << limit_group))
                    : next_fresh;
    assign jump_found = |jump_any;

    // A change to the current pattern in the cycle after an open starts at
    // group 0, where its limit is unless END_OF_TEST came with the open's
    // vector.
    assign jump_safe = shift | (source != OLDER) | search_ready;

    always @(*) begin
        jump_upto = jump_any;
        jump_upto = jump_upto | {jump_upto[14:0], 1'b0};
        jump_upto = jump_upto | {jump_upto[13:0], 2'b0};
        jump_upto = jump_upto | {jump_upto[11:0], 4'b0};
        jump_upto = jump_upto | {jump_upto[7:0], 8'b0};
        jump_below = {jump_upto[14:0], 1'b0};
    end

    always @(*) begin
        jump_group = 4'd0;
        for (j = 0; j < 16; j = j + 1) begin
            if (jump_any[j] && !jump_below[j]) begin
                jump_group = jump_group | j[3:0];
            end
        end
    end

    // Cursor. An open turns the current pattern (the next one after
    // END_OF_TEST) into the older one, and the cursor keeps its place if that
    // was the source. The source changes in the cycle that reads its last word,
    // or once it is found empty.
    assign source_count = (source == OLDER) ? old_count : current_count;
    assign source_last = read_issue & (source != NEXT) & (source_count == 9'd1);
    assign source_switch = source_empty | (source_last & ((source == OLDER) | closed));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            source <= CURRENT;
            group <= 4'd0;
            search_ready <= 1'b0;
        end else if (shift) begin
            source <= OLDER;
            if (source_kept) begin
                if (group_emptied && jump_found) begin
                    group <= jump_group;
                end
            end else if (jump_safe && jump_found) begin
                group <= jump_group;
            end else begin
                group <= 4'd0;
            end
            search_ready <= 1'b0;
        end else if (source_switch) begin
            source <= (source == OLDER) ? CURRENT : NEXT;
            if (jump_safe && jump_found) begin
                group <= jump_group;
            end else begin
                group <= 4'd0;
            end
            search_ready <= 1'b1;
        end else begin
            search_ready <= 1'b1;
            if (group_complete && group_emptied && next_found) begin
                group <= next_group;
            end
        end
    end

    // word slots held by reads in flight and by the tagger
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= 3'd0;
        end else if (read_issue && !word_done) begin
            credits <= credits + 3'd1;
        end else if (!read_issue && word_done) begin
            credits <= credits - 3'd1;
        end
    end

    assign idle = (credits == 3'd0);

    // Read in flight: the word address is divided by the interleave, two
    // base-4 digits per stage, and the tagger adds the lane as the last digit.
    assign step_a_quotient = ({1'b0, stage1_word[7:6]} >= interleave);
    assign step_a_remainder = step_a_quotient ? {1'b0, stage1_word[7:6]} - interleave : {1'b0, stage1_word[7:6]};
    assign step_b = divide_step(step_a_remainder, stage1_word[5:4], interleave);
    assign step_c = divide_step(stage2_remainder, stage2_word[3:2], interleave);
    assign step_d = divide_step(step_c[2:0], stage2_word[1:0], interleave);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            land_valid <= 1'b0;
        end else begin
            stage1_valid <= read_issue;
            stage2_valid <= stage1_valid;
            land_valid <= stage2_valid;
        end
    end

    always @(posedge clk) begin
        stage1_bank <= source_bank;
        stage1_word <= read_word;
        if (source == OLDER) begin
            stage1_pattern <= pattern_current - 9'd1;
        end else if (source == NEXT) begin
            stage1_pattern <= pattern_current + 9'd1;
        end else begin
            stage1_pattern <= pattern_current;
        end

        stage2_bank <= stage1_bank;
        stage2_pattern <= stage1_pattern;
        stage2_quotient <= {step_a_quotient, step_b[4:3]};
        stage2_remainder <= step_b[2:0];
        stage2_word <= stage1_word[3:0];

        land_bank <= stage2_bank;
        land_pattern <= stage2_pattern;
        land_quotient <= {stage2_quotient[2:0], step_c[4:3], step_d[4:3]};
        land_remainder <= step_d[2:0];
    end

endmodule

// Attribution of each unmasked fail to the pattern being unloaded (position
// below the stream length) or to the next pattern, registered.

module attribution (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         word_valid_in,
    input  wire         window_first_in,
    input  wire         window_close_in,
    input  wire [9:0]   cycle_in,
    input  wire [8:0]   position_in,
    input  wire [15:0]  fail_bits_in,
    input  wire [159:0] lengths,

    output reg          word_valid,
    output reg          window_first,
    output reg          window_close,
    output reg  [9:0]   cycle,
    output reg  [15:0]  current_bits,
    output reg  [15:0]  next_bits,
    output reg  [4:0]   fail_count
);

    reg  [15:0] late;
    reg  [4:0]  fail_sum;

    integer c;

    // position against each channel's stream length
    always @(*) begin
        for (c = 0; c < 16; c = c + 1) begin
            late[c] = ({1'b0, position_in} >= lengths[10*c +: 10]);
        end
    end

    always @(*) begin
        fail_sum = 5'd0;
        for (c = 0; c < 16; c = c + 1) begin
            fail_sum = fail_sum + {4'd0, fail_bits_in[c]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            window_first <= 1'b0;
            window_close <= 1'b0;
            cycle <= 10'd0;
            current_bits <= 16'd0;
            next_bits <= 16'd0;
            fail_count <= 5'd0;
        end else begin
            word_valid <= word_valid_in;
            window_first <= window_first_in;
            window_close <= window_close_in;
            cycle <= cycle_in;
            current_bits <= fail_bits_in & ~late;
            next_bits <= fail_bits_in & late;
            fail_count <= fail_sum;
        end
    end

endmodule

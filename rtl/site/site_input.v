// Vector input register, window counters and command decode. The window cycle
// t, phase k = t mod I and position p = t div I are kept as counters. An
// END_OF_TEST closes the window after the vector taken with it, and waits one
// more cycle if that vector opens a window, so one stage never opens and
// closes a window together.

module site_input #(
    parameter STREAMS = 64
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        vec_valid,
    input  wire        vec_first,
    input  wire [15:0] vec_fail,
    input  wire [15:0] vec_mask,

    input  wire        cmd_valid,
    input  wire [31:0] cmd_data,

    output reg         word_valid,
    output reg         window_first,
    output reg         window_close,
    output reg  [9:0]  cycle,
    output reg  [8:0]  position,
    output reg  [15:0] fail_bits,
    output wire [2:0]  phase_next,

    output reg  [2:0]  interleave,
    output reg  [15:0] pattern,
    output reg         window_open,
    output wire        vector_accepted,
    output reg         unframed,
    output reg         overrun,
    output reg         command_error_set,
    output reg         clear_counters
);

    localparam [2:0] MAX_INTERLEAVE = STREAMS[6:4];

    reg         input_valid;
    reg         input_first;
    reg  [15:0] input_fail;
    reg  [15:0] input_mask;

    reg  [2:0]  phase;
    reg         started;
    reg         close_pending;

    wire        window_full;
    wire        open_now;
    wire        advance;
    wire        phase_wrap;
    wire        close_request;
    wire        close_now;

    wire [3:0]  operation;
    wire        end_of_test;
    wire        set_interleave;
    wire        interleave_ok;
    wire        stream_ok;
    wire        operation_ok;

    // input register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_first <= 1'b0;
        end else begin
            input_valid <= vec_valid;
            input_first <= vec_first;
        end
    end

    always @(posedge clk) begin
        input_fail <= vec_fail;
        input_mask <= vec_mask;
    end

    assign vector_accepted = input_valid;

    // commands
    assign operation = cmd_data[31:28];
    assign end_of_test = cmd_valid & (operation == 4'h4);
    assign set_interleave = cmd_valid & (operation == 4'h2);
    assign interleave_ok = (cmd_data[2:0] >= 3'd2) & (cmd_data[2:0] <= MAX_INTERLEAVE);
    assign stream_ok = ({1'b0, cmd_data[22:16]} < STREAMS);
    assign operation_ok = (operation == 4'h1) ? stream_ok
                        : (operation == 4'h2) ? interleave_ok
                        : (operation >= 4'h3) & (operation <= 4'h5);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interleave <= 3'd4;
        end else if (set_interleave && interleave_ok) begin
            interleave <= cmd_data[2:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_error_set <= 1'b0;
            clear_counters <= 1'b0;
        end else begin
            command_error_set <= cmd_valid & ~operation_ok;
            clear_counters <= cmd_valid & (operation == 4'h5);
        end
    end

    // window counters
    assign window_full = &cycle;
    assign open_now = input_valid & input_first;
    assign advance = input_valid & ~input_first & window_open & ~window_full;
    assign phase_wrap = (phase >= interleave - 3'd1);
    assign phase_next = open_now ? 3'd0 : (advance ? (phase_wrap ? 3'd0 : phase + 3'd1) : phase);

    assign close_request = end_of_test | close_pending;
    assign close_now = close_request & ~open_now & window_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_pending <= 1'b0;
        end else begin
            close_pending <= close_request & open_now;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_open <= 1'b0;
            started <= 1'b0;
            pattern <= 16'd0;
            cycle <= 10'd0;
            phase <= 3'd0;
            position <= 9'd0;
        end else begin
            if (open_now) begin
                window_open <= 1'b1;
                started <= 1'b1;
                if (started) begin
                    pattern <= pattern + 16'd1;
                end
                cycle <= 10'd0;
                phase <= 3'd0;
                position <= 9'd0;
            end else begin
                if (close_now) begin
                    window_open <= 1'b0;
                    pattern <= pattern + 16'd1;
                end
                if (advance) begin
                    cycle <= cycle + 10'd1;
                    phase <= phase_next;
                    if (phase_wrap) begin
                        position <= position + 9'd1;
                    end
                end
            end
        end
    end

    // token for the attribution stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            window_first <= 1'b0;
            window_close <= 1'b0;
            fail_bits <= 16'd0;
            unframed <= 1'b0;
            overrun <= 1'b0;
        end else begin
            word_valid <= open_now | advance;
            window_first <= open_now;
            window_close <= close_now;
            if (open_now || advance) begin
                fail_bits <= input_fail & ~input_mask;
            end else begin
                fail_bits <= 16'd0;
            end
            unframed <= input_valid & ~input_first & ~window_open;
            overrun <= input_valid & ~input_first & window_open & window_full;
        end
    end

endmodule

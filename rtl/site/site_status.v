// Site counters and the fabric's copy of the STAT words. The counters run on the
// gated clock, and a clear loads the event of its own cycle, so that no event is
// lost to it. A snapshot register on the ungated clock takes all of them at once
// and passes them to the fabric over a toggle handshake, so the fabric copies
// only held data. Handshake, snapshot and copy are cleared only by the joint
// reset, which lets the copy run on through a reset of either side alone.
//
// A site reset clears the counters at an arbitrary moment and can tear the
// snapshot taken in that cycle. The fabric therefore shows reset values while
// the site is in reset and until two copies have arrived after it; the second
// of them was taken after the release. site_in_reset comes from the mailbox's
// two-flop synchroniser, and a torn snapshot's request passes one of the same
// length, so the torn copy lands at the edge that sets site_in_reset or later.

module site_status #(
    parameter STREAMS = 64
) (
    input  wire        site_clk,
    input  wire        gated_clk,
    input  wire        rst_n,
    input  wire        joint_site_rst_n,
    input  wire        joint_fab_rst_n,
    input  wire        vector_accepted,
    input  wire [4:0]  fail_count,
    input  wire        record_written,
    input  wire [8:0]  words_lost,
    input  wire        unframed,
    input  wire        overrun,
    input  wire        clear_counters,
    input  wire        window_open,
    input  wire        drained,
    input  wire        command_error_set,
    input  wire [15:0] pattern,
    input  wire [2:0]  interleave,
    input  wire        accept,
    input  wire        stopped,
    input  wire        fab_clk,
    input  wire        fab_rst_n,
    input  wire        site_in_reset,
    input  wire [2:0]  stat_sel,
    output reg  [31:0] stat_data,
    output reg         loss
);

    localparam SNAP_BITS = 118;

    reg  [15:0] vectors;
    reg  [15:0] fails;
    reg  [15:0] records;
    reg  [15:0] lost;
    reg  [15:0] unframed_count;
    reg  [15:0] overrun_count;
    reg         command_error;
    wire [16:0] lost_sum;

    wire [SNAP_BITS-1:0] live;
    reg  [SNAP_BITS-1:0] snapshot;
    reg                  request;
    wire                 ack_sync;
    wire                 request_sync;
    reg                  ack;
    reg  [SNAP_BITS-1:0] copy;
    reg  [1:0]           fresh;
    wire                 copy_now;
    wire                 copy_valid;
    wire [1:0]           state_sync;

    wire [15:0] copy_vectors;
    wire [15:0] copy_fails;
    wire [15:0] copy_records;
    wire [15:0] copy_lost;
    wire [15:0] copy_unframed;
    wire [15:0] copy_overrun;
    wire [15:0] copy_pattern;
    wire        copy_window_open;
    wire        copy_drained;
    wire        copy_command_error;
    wire [2:0]  copy_interleave;

    reg  [31:0] word;
    wire [7:0]  streams_field;

    // Counters

    assign lost_sum = {1'b0, lost} + {8'd0, words_lost};

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            vectors        <= 16'd0;
            fails          <= 16'd0;
            records        <= 16'd0;
            lost           <= 16'd0;
            unframed_count <= 16'd0;
            overrun_count  <= 16'd0;
            loss           <= 1'b0;
        end else if (clear_counters) begin
            vectors        <= {15'd0, vector_accepted};
            fails          <= {11'd0, fail_count};
            records        <= {15'd0, record_written};
            lost           <= {7'd0, words_lost};
            unframed_count <= {15'd0, unframed};
            overrun_count  <= {15'd0, overrun};
            loss           <= words_lost != 9'd0;
        end else begin
            vectors        <= vectors + {15'd0, vector_accepted};
            fails          <= fails + {11'd0, fail_count};
            records        <= records + {15'd0, record_written};
            lost           <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
            unframed_count <= unframed_count + {15'd0, unframed};
            overrun_count  <= overrun_count + {15'd0, overrun};
            if (words_lost != 9'd0) begin
                loss <= 1'b1;
            end
        end
    end

    // sticky command error, cleared by reset only
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            command_error <= 1'b0;
        end else if (command_error_set) begin
            command_error <= 1'b1;
        end
    end

    // Snapshot on the ungated site clock

    assign live = {interleave, command_error, drained, window_open, pattern,
                   overrun_count, unframed_count, lost, records, fails, vectors};

    sync_2ff_rst u_ack_sync (
        .clk     (site_clk),
        .reset_n (joint_site_rst_n),
        .d       (ack),
        .q       (ack_sync)
    );

    always @(posedge site_clk or negedge joint_site_rst_n) begin
        if (!joint_site_rst_n) begin
            request  <= 1'b0;
            snapshot <= {SNAP_BITS{1'b0}};
        end else if (ack_sync == request) begin
            request  <= ~request;
            snapshot <= live;
        end
    end

    // Copy on the fabric clock

    sync_2ff_rst u_request_sync (
        .clk     (fab_clk),
        .reset_n (joint_fab_rst_n),
        .d       (request),
        .q       (request_sync)
    );

    assign copy_now = request_sync ^ ack;

    always @(posedge fab_clk or negedge joint_fab_rst_n) begin
        if (!joint_fab_rst_n) begin
            ack  <= 1'b0;
            copy <= {SNAP_BITS{1'b0}};
        end else if (copy_now) begin
            ack  <= request_sync;
            copy <= snapshot;
        end
    end

    // copies since the site left reset
    always @(posedge fab_clk or negedge joint_fab_rst_n) begin
        if (!joint_fab_rst_n) begin
            fresh <= 2'd0;
        end else if (site_in_reset) begin
            fresh <= 2'd0;
        end else if (copy_now & ~fresh[1]) begin
            fresh <= fresh + 2'd1;
        end
    end

    assign copy_valid = fresh[1] & ~site_in_reset;

    // Accept and stopped change while the gated clock is stopped, so they are
    // taken from the status register directly rather than through the copy.
    sync_2ff #(
        .WIDTH (2)
    ) u_state_sync (
        .clk (fab_clk),
        .d   ({stopped, accept}),
        .q   (state_sync)
    );

    // STAT words

    assign copy_vectors       = copy_valid ? copy[15:0]    : 16'd0;
    assign copy_fails         = copy_valid ? copy[31:16]   : 16'd0;
    assign copy_records       = copy_valid ? copy[47:32]   : 16'd0;
    assign copy_lost          = copy_valid ? copy[63:48]   : 16'd0;
    assign copy_unframed      = copy_valid ? copy[79:64]   : 16'd0;
    assign copy_overrun       = copy_valid ? copy[95:80]   : 16'd0;
    assign copy_pattern       = copy_valid ? copy[111:96]  : 16'd0;
    assign copy_window_open   = copy_valid & copy[112];
    assign copy_drained       = copy_valid ? copy[113]     : 1'b1;
    assign copy_command_error = copy_valid & copy[114];
    assign copy_interleave    = copy_valid ? copy[117:115] : 3'd4;

    assign streams_field = STREAMS;

    always @(*) begin
        case (stat_sel)
            3'd0:    word = {copy_pattern, 10'd0, copy_command_error, copy_drained,
                             copy_window_open, site_in_reset, state_sync};
            3'd1:    word = {16'd0, copy_vectors};
            3'd2:    word = {16'd0, copy_fails};
            3'd3:    word = {16'd0, copy_records};
            3'd4:    word = {16'd0, copy_lost};
            3'd5:    word = {copy_overrun, copy_unframed};
            3'd6:    word = {16'd0, streams_field, 5'd0, copy_interleave};
            default: word = 32'd0;
        endcase
    end

    always @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            stat_data <= 32'd0;
        end else begin
            stat_data <= word;
        end
    end

endmodule

// Record FIFO from the gated site clock to the fabric clock, in the 256x32
// two-port SRAM with Gray pointers. Pushes and pops reach the pointers only
// through two flops that the joint reset alone clears, and the records travel
// beside them in flops without reset, so a reset of one side can make a single
// push or pop early or late but can never tear a pointer or a record.
//
// The read side fetches into an eight-entry queue of flops that feeds the
// registered rec_valid and rec_data. A record leaves the queue only when its pop
// has come through the two flops. The queue head gives up its SRAM slot at once,
// the other entries keep theirs, so the FIFO holds 256 records plus the one on
// offer. A fabric reset clears rec_valid and reloads the offer from the queue,
// because a pop that met the reset can have left rec_data half loaded. The
// reload waits for the fifth edge after the release, so that a joint reset
// decided from an overlap that ended with that release has cleared the read
// side before a record is offered.

module record_fifo (
    input  wire        site_clk,
    input  wire        wr_clk,
    input  wire        wr_valid,
    input  wire [31:0] wr_data,
    output wire        wr_ready,
    output wire        full,
    input  wire        rd_clk,
    input  wire        rd_rst_n,
    output reg         rec_valid,
    output reg  [31:0] rec_data,
    input  wire        rec_ready,
    input  wire        joint_wr_rst_n,
    input  wire        joint_rd_rst_n,
    input  wire        joint_hold
);

    function [8:0] gray_to_binary;
        input [8:0] gray;
        integer i;
        begin
            gray_to_binary[8] = gray[8];
            for (i = 7; i >= 0; i = i - 1) begin
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
            end
        end
    endfunction

    reg         push_stage1;
    reg         push_stage2;
    reg  [31:0] data_stage1;
    reg  [31:0] data_stage2;
    reg  [8:0]  write_pointer;
    reg  [8:0]  write_gray;
    reg  [8:0]  freed_wr;
    reg         ready;
    wire        push;
    wire [8:0]  write_pointer_next;
    wire [8:0]  committed_next;
    wire [8:0]  used_next;
    wire [8:0]  freed_gray_sync;

    wire [8:0]  write_gray_sync;
    reg  [8:0]  written_rd;
    reg  [8:0]  fetch_pointer;
    reg         fetch_valid;
    reg  [31:0] sram_data;
    reg         sram_data_valid;
    reg  [31:0] queue [0:7];
    reg  [3:0]  tail;
    reg  [3:0]  view;
    reg  [8:0]  popped;
    reg         pop_stage1;
    reg         pop_stage2;
    reg  [8:0]  freed_gray;
    reg  [4:0]  repair;
    wire        offer_rst_n;
    wire        repairing;
    wire        pop;
    wire [3:0]  occupancy;
    wire [3:0]  in_flight;
    wire        fetch;
    wire [31:0] read_data;
    wire [3:0]  tail_next;
    wire [8:0]  popped_next;
    wire [8:0]  freed_next;
    wire        load;

    // Write side

    // Writes wait while a joint reset is under way, since it would drop them.
    assign wr_ready = ready & ~joint_hold;
    assign push     = wr_valid & wr_ready;

    // The records move every cycle, whatever the push bit does, so a push that
    // resolves late still finds its record beside it.
    always @(posedge wr_clk) begin
        data_stage1 <= wr_data;
        data_stage2 <= data_stage1;
    end

    sync_2ff_rst #(
        .WIDTH (9)
    ) u_freed_sync (
        .clk     (site_clk),
        .reset_n (joint_wr_rst_n),
        .d       (freed_gray),
        .q       (freed_gray_sync)
    );

    assign write_pointer_next = write_pointer + {8'd0, push_stage2};
    assign committed_next     = write_pointer_next + {8'd0, push_stage1} + {8'd0, push};
    assign used_next          = committed_next - freed_wr;

    always @(posedge wr_clk or negedge joint_wr_rst_n) begin
        if (!joint_wr_rst_n) begin
            push_stage1   <= 1'b0;
            push_stage2   <= 1'b0;
            write_pointer <= 9'd0;
            write_gray    <= 9'd0;
            freed_wr      <= 9'd0;
            ready         <= 1'b1;
        end else begin
            push_stage1   <= push;
            push_stage2   <= push_stage1;
            write_pointer <= write_pointer_next;
            write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
            freed_wr      <= gray_to_binary(freed_gray_sync);
            ready         <= (used_next < 9'd256);
        end
    end

    // A FIFO that the joint reset is emptying does not count as full.
    assign full = ~ready & ~joint_hold;

    // Record memory

    sram_2p_256x32 u_memory (
        .a_clk     (wr_clk),
        .a_enable  (push_stage2),
        .a_address (write_pointer[7:0]),
        .a_data    (data_stage2),
        .b_clk     (rd_clk),
        .b_enable  (fetch),
        .b_address (fetch_pointer[7:0]),
        .b_data    (read_data)
    );

    // Read side

    sync_2ff_rst #(
        .WIDTH (9)
    ) u_write_sync (
        .clk     (rd_clk),
        .reset_n (joint_rd_rst_n),
        .d       (write_gray),
        .q       (write_gray_sync)
    );

    assign occupancy = tail - popped[3:0];
    assign in_flight = {3'd0, fetch_valid} + {3'd0, sram_data_valid};
    assign fetch     = (fetch_pointer != written_rd) & ((occupancy + in_flight) < 4'd8);

    assign pop         = rec_valid & rec_ready;
    assign tail_next   = tail + {3'd0, sram_data_valid};
    assign popped_next = popped + {8'd0, pop_stage2};
    assign freed_next  = popped_next + {8'd0, (tail_next != popped_next[3:0])};

    always @(posedge rd_clk or negedge joint_rd_rst_n) begin
        if (!joint_rd_rst_n) begin
            written_rd      <= 9'd0;
            fetch_pointer   <= 9'd0;
            fetch_valid     <= 1'b0;
            sram_data_valid <= 1'b0;
            tail            <= 4'd0;
            popped          <= 9'd0;
            pop_stage1      <= 1'b0;
            pop_stage2      <= 1'b0;
            freed_gray      <= 9'd0;
        end else begin
            written_rd      <= gray_to_binary(write_gray_sync);
            fetch_pointer   <= fetch_pointer + {8'd0, fetch};
            fetch_valid     <= fetch;
            sram_data_valid <= fetch_valid;
            tail            <= tail_next;
            pop_stage1      <= pop;
            pop_stage2      <= pop_stage1;
            popped          <= popped_next;
            freed_gray      <= freed_next ^ (freed_next >> 1);
        end
    end

    // SRAM output register, nothing else in this cycle
    always @(posedge rd_clk) begin
        sram_data <= read_data;
    end

    always @(posedge rd_clk) begin
        if (sram_data_valid) begin
            queue[tail[2:0]] <= sram_data;
        end
    end

    // Offer register

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            repair <= 5'b11111;
        end else begin
            repair <= {repair[3:0], 1'b0};
        end
    end

    assign repairing   = repair[4];
    assign load        = (~rec_valid | pop) & (view != tail) & ~repairing;
    assign offer_rst_n = rd_rst_n & joint_rd_rst_n;

    always @(posedge rd_clk or negedge offer_rst_n) begin
        if (!offer_rst_n) begin
            rec_valid <= 1'b0;
        end else if (repairing) begin
            rec_valid <= 1'b0;
        end else if (load) begin
            rec_valid <= 1'b1;
        end else if (pop) begin
            rec_valid <= 1'b0;
        end
    end

    // Until the pops in flight have settled, the next record to offer is
    // recomputed from the confirmed count.
    always @(posedge rd_clk or negedge joint_rd_rst_n) begin
        if (!joint_rd_rst_n) begin
            view     <= 4'd0;
            rec_data <= 32'd0;
        end else if (repairing) begin
            view <= popped_next[3:0];
        end else if (load) begin
            view     <= view + 4'd1;
            rec_data <= queue[view[2:0]];
        end
    end

endmodule

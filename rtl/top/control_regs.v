// CTRL, the four mailboxes and the STAT word select

module control_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   site_in_reset,

    input  wire [31:0]  hwdata,
    input  wire         ctrl_write,
    input  wire [3:0]   mbox_write,
    output reg  [3:0]   ctrl,

    output reg  [3:0]   cfg_valid,
    output reg  [31:0]  cfg_data,
    input  wire [3:0]   cfg_busy,
    output wire [3:0]   mbox_busy,
    output wire [3:0]   mbox_in_reset,

    input  wire [1:0]   stat_site,
    input  wire [127:0] stat_data,
    output wire [31:0]  stat_word
);

    reg  [3:0] sent;

    // Stop requests
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl <= 4'd0;
        end else if (ctrl_write) begin
            ctrl <= hwdata[3:0];
        end
    end

    // Mailboxes. A command counts as busy here until the partition's own busy
    // has been seen, so there is no gap between the two.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid <= 4'd0;
            sent <= 4'd0;
        end else begin
            cfg_valid <= mbox_write;
            sent <= cfg_valid | (sent & ~cfg_busy);
        end
    end

    always @(posedge clk) begin
        if (|mbox_write) begin
            cfg_data <= hwdata;
        end
    end

    assign mbox_in_reset = site_in_reset;
    assign mbox_busy = mbox_write | cfg_valid | sent | cfg_busy | mbox_in_reset;

    // STAT word of the addressed site
    assign stat_word = stat_data[32*stat_site +: 32];

endmodule

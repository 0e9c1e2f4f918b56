// Two-port 256x32 SRAM, port A writes and port B reads, BIST ports tied off

module sram_2p_256x32 (
    input  wire        a_clk,
    input  wire        a_enable,
    input  wire [7:0]  a_address,
    input  wire [31:0] a_data,
    input  wire        b_clk,
    input  wire        b_enable,
    input  wire [7:0]  b_address,
    output wire [31:0] b_data
);

    wire [31:0] unused_read_data;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (a_clk),
        .A_MEN       (a_enable),
        .A_WEN       (1'b1),
        .A_REN       (1'b0),
        .A_ADDR      (a_address),
        .A_DIN       (a_data),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_read_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (b_clk),
        .B_MEN       (b_enable),
        .B_WEN       (1'b0),
        .B_REN       (1'b1),
        .B_ADDR      (b_address),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (b_data),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule

// Port registers of one site, on the ungated site clock

module site_port_regs (
    input  wire        clk,
    input  wire        site_rst_sync_n,

    input  wire        pin_vec_valid,
    input  wire        pin_vec_first,
    input  wire [15:0] pin_vec_fail,
    input  wire [15:0] pin_vec_mask,
    output reg         vec_valid,
    output reg         vec_first,
    output reg  [15:0] vec_fail,
    output reg  [15:0] vec_mask,

    input  wire [3:0]  status,
    output reg  [3:0]  pin_status
);

    // Vector register
    always @(posedge clk or negedge site_rst_sync_n) begin
        if (!site_rst_sync_n) begin
            vec_valid <= 1'b0;
        end else begin
            vec_valid <= pin_vec_valid;
        end
    end

    always @(posedge clk) begin
        vec_first <= pin_vec_first;
        vec_fail <= pin_vec_fail;
        vec_mask <= pin_vec_mask;
    end

    // Status register
    always @(posedge clk or negedge site_rst_sync_n) begin
        if (!site_rst_sync_n) begin
            pin_status <= 4'd0;
        end else begin
            pin_status <= status;
        end
    end

endmodule

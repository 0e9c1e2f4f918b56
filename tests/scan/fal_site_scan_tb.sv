// Scan shift of the placed partition: scan_clk on both clock pins, shift held on

`timescale 1ns/10ps

module fal_site_scan_tb;

    localparam real PERIOD = 40.0;

    reg         scan_clk = 1'b0;
    wire [3:0]  scan_in;
    wire [3:0]  scan_out;
    wire        done;
    wire [31:0] faults;

    wire        rec_valid;
    wire [31:0] rec_data;
    wire        cfg_busy;
    wire        site_in_reset;
    wire [31:0] stat_data;
    wire [3:0]  status;
    wire        site_rst_sync_n;

    always #(PERIOD / 2) scan_clk = ~scan_clk;

    // The top's muxes give both roots scan_clk in shift.
    fal_site dut (
        .site_clk        (scan_clk),
        .site_rst_n      (1'b1),
        .vec_valid       (1'b0),
        .vec_first       (1'b0),
        .vec_fail        (16'd0),
        .vec_mask        (16'd0),
        .status          (status),
        .site_rst_sync_n (site_rst_sync_n),
        .scan_mode       (1'b1),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .fab_clk         (scan_clk),
        .fab_rst_n       (1'b1),
        .clk_stop_req    (1'b0),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data),
        .rec_ready       (1'b0),
        .cfg_valid       (1'b0),
        .cfg_data        (32'd0),
        .cfg_busy        (cfg_busy),
        .site_in_reset   (site_in_reset),
        .stat_sel        (3'd0),
        .stat_data       (stat_data)
    );

    scan_shifter #(.CHAINS(4)) u_shifter (
        .scan_clk (scan_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out),
        .done     (done),
        .faults   (faults)
    );

    initial begin
        wait (done);
        if (faults == 0)
            $display("SCAN PASS fal_site, 4 chains");
        else
            $error("SCAN FAIL fal_site, %0d faults", faults);
        $finish;
    end

    initial begin
        #(PERIOD * 10000);
        $error("SCAN FAIL fal_site, watchdog");
        $finish;
    end

endmodule

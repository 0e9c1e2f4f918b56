// Scan shift of the placed top with the placed partitions linked in

`timescale 1ns/10ps

module fal_top_scan_tb;

    localparam real PERIOD = 40.0;

    reg         scan_clk = 1'b0;
    reg         site_clk = 1'b0;
    reg         fab_clk = 1'b0;
    wire [21:0] scan_in;
    wire [21:0] scan_out;
    wire        done;
    wire [31:0] faults;

    wire [3:0]  site0_status;
    wire [3:0]  site1_status;
    wire [3:0]  site2_status;
    wire [3:0]  site3_status;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire [31:0] ahb_hrdata;

    always #(PERIOD / 2) scan_clk = ~scan_clk;

    // Functional clocks keep running, so that a mux that does not select
    // scan_clk shows up as a wrong or unknown chain.
    always #3.571 site_clk = ~site_clk;
    always #5.0 fab_clk = ~fab_clk;

    fal_top dut (
        .site0_clk       (site_clk),
        .site0_rst_n     (1'b1),
        .site0_vec_valid (1'b0),
        .site0_vec_first (1'b0),
        .site0_vec_fail  (16'd0),
        .site0_vec_mask  (16'd0),
        .site0_status    (site0_status),
        .site1_clk       (site_clk),
        .site1_rst_n     (1'b1),
        .site1_vec_valid (1'b0),
        .site1_vec_first (1'b0),
        .site1_vec_fail  (16'd0),
        .site1_vec_mask  (16'd0),
        .site1_status    (site1_status),
        .site2_clk       (site_clk),
        .site2_rst_n     (1'b1),
        .site2_vec_valid (1'b0),
        .site2_vec_first (1'b0),
        .site2_vec_fail  (16'd0),
        .site2_vec_mask  (16'd0),
        .site2_status    (site2_status),
        .site3_clk       (site_clk),
        .site3_rst_n     (1'b1),
        .site3_vec_valid (1'b0),
        .site3_vec_first (1'b0),
        .site3_vec_fail  (16'd0),
        .site3_vec_mask  (16'd0),
        .site3_status    (site3_status),
        .fab_clk         (fab_clk),
        .fab_rst_n       (1'b1),
        .ahb_hsel        (1'b0),
        .ahb_haddr       (16'd0),
        .ahb_htrans      (2'd0),
        .ahb_hwrite      (1'b0),
        .ahb_hsize       (3'd2),
        .ahb_hwdata      (32'd0),
        .ahb_hready      (1'b1),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .ahb_hrdata      (ahb_hrdata),
        .scan_clk        (scan_clk),
        .scan_mode       (1'b1),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    scan_shifter #(.CHAINS(22)) u_shifter (
        .scan_clk (scan_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out),
        .done     (done),
        .faults   (faults)
    );

    initial begin
        wait (done);
        if (faults == 0)
            $display("SCAN PASS fal_top, 22 chains");
        else
            $error("SCAN FAIL fal_top, %0d faults", faults);
        $finish;
    end

    initial begin
        #(PERIOD * 10000);
        $error("SCAN FAIL fal_top, watchdog");
        $finish;
    end

endmodule

// Power-up reset of the top RTL in four states: no control output may be unknown after release

`timescale 1ns/1ps

module fal_top_xcheck_tb;

    localparam real FAB_PERIOD = 10.0;
    localparam real SITE_PERIOD = 7.142;
    localparam real SCAN_PERIOD = 40.0;
    localparam integer RESET_CYCLES = 8;
    localparam integer RUN_CYCLES = 200;

    reg        fab_clk = 1'b0;
    reg  [3:0] site_clk = 4'd0;
    reg        scan_clk = 1'b0;
    reg        fab_rst_n;
    reg  [3:0] site_rst_n;

    wire [3:0]  site0_status;
    wire [3:0]  site1_status;
    wire [3:0]  site2_status;
    wire [3:0]  site3_status;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire [31:0] ahb_hrdata;
    wire [21:0] scan_out;

    // clocks, the sites at their own phases
    always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
    always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
    initial begin
        #1.3 forever #(SITE_PERIOD / 2) site_clk[0] = ~site_clk[0];
    end
    initial begin
        #2.9 forever #(SITE_PERIOD / 2) site_clk[1] = ~site_clk[1];
    end
    initial begin
        #0.7 forever #(SITE_PERIOD / 2) site_clk[2] = ~site_clk[2];
    end
    initial begin
        #3.4 forever #(SITE_PERIOD / 2) site_clk[3] = ~site_clk[3];
    end

    fal_top dut (
        .site0_clk       (site_clk[0]),
        .site0_rst_n     (site_rst_n[0]),
        .site0_vec_valid (1'b0),
        .site0_vec_first (1'b0),
        .site0_vec_fail  (16'd0),
        .site0_vec_mask  (16'd0),
        .site0_status    (site0_status),
        .site1_clk       (site_clk[1]),
        .site1_rst_n     (site_rst_n[1]),
        .site1_vec_valid (1'b0),
        .site1_vec_first (1'b0),
        .site1_vec_fail  (16'd0),
        .site1_vec_mask  (16'd0),
        .site1_status    (site1_status),
        .site2_clk       (site_clk[2]),
        .site2_rst_n     (site_rst_n[2]),
        .site2_vec_valid (1'b0),
        .site2_vec_first (1'b0),
        .site2_vec_fail  (16'd0),
        .site2_vec_mask  (16'd0),
        .site2_status    (site2_status),
        .site3_clk       (site_clk[3]),
        .site3_rst_n     (site_rst_n[3]),
        .site3_vec_valid (1'b0),
        .site3_vec_first (1'b0),
        .site3_vec_fail  (16'd0),
        .site3_vec_mask  (16'd0),
        .site3_status    (site3_status),
        .fab_clk         (fab_clk),
        .fab_rst_n       (fab_rst_n),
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
        .scan_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (22'd0),
        .scan_out        (scan_out)
    );

    // watched outputs
    wire [3:0] rec_valid = {dut.u_site3.rec_valid, dut.u_site2.rec_valid,
                            dut.u_site1.rec_valid, dut.u_site0.rec_valid};
    wire [3:0] cfg_busy = {dut.u_site3.cfg_busy, dut.u_site2.cfg_busy,
                           dut.u_site1.cfg_busy, dut.u_site0.cfg_busy};
    wire [3:0] site_in_reset = {dut.u_site3.site_in_reset, dut.u_site2.site_in_reset,
                                dut.u_site1.site_in_reset, dut.u_site0.site_in_reset};
    wire [15:0] status = {dut.u_site3.status, dut.u_site2.status,
                          dut.u_site1.status, dut.u_site0.status};
    wire [3:0] gated_clk = {dut.u_site3.clk, dut.u_site2.clk,
                            dut.u_site1.clk, dut.u_site0.clk};

    integer check_from;
    integer faults = 0;
    reg     checking = 1'b0;
    real    first_unknown = -1.0;
    real    last_unknown = -1.0;
    integer unknown_count [string];
    string  name;

    task automatic check(input string signal, input [15:0] value, input integer width);
        string bit_name;
        for (int i = 0; i < width; i++)
            if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
                bit_name = width > 1 ? $sformatf("%0s[%0d]", signal, i) : signal;
                if (faults < 20)
                    $display("XCHECK FAIL %0.3f ns: %0s is %b", $realtime, bit_name, value[i]);
                if (first_unknown < 0)
                    first_unknown = $realtime;
                last_unknown = $realtime;
                unknown_count[bit_name] = unknown_count.exists(bit_name) ? unknown_count[bit_name] + 1 : 1;
                faults = faults + 1;
            end
    endtask

    always @(checking or ahb_hreadyout or ahb_hresp or site0_status or site1_status
             or site2_status or site3_status or rec_valid or cfg_busy or site_in_reset
             or status or gated_clk or fab_clk) begin
        if (checking) begin
            check("ahb_hreadyout", ahb_hreadyout, 1);
            check("ahb_hresp", ahb_hresp, 1);
            check("site0_status", site0_status, 4);
            check("site1_status", site1_status, 4);
            check("site2_status", site2_status, 4);
            check("site3_status", site3_status, 4);
            check("u_siteN.rec_valid", rec_valid, 4);
            check("u_siteN.cfg_busy", cfg_busy, 4);
            check("u_siteN.site_in_reset", site_in_reset, 4);
            check("u_siteN.status", status, 16);
            check("u_siteN.gated_clk", gated_clk, 4);
        end
    end

    // Power-up: all five resets together for the minimum time, then released,
    // fab_rst_n just after a fab_clk edge as HRESETn is. Checking starts
    // check_from fabric cycles after the release, or before it if negative.
    initial begin
        if (!$value$plusargs("check_from=%d", check_from))
            check_from = 0;
        $display("reset %0d fab_clk cycles, checking from %0d cycles after release", RESET_CYCLES, check_from);

        // The resets fall from unknown a little after time 0, so that every
        // flop sees an asynchronous assertion edge.
        #0.1;
        fab_rst_n = 1'b0;
        site_rst_n = 4'd0;

        @(posedge fab_clk);
        if (check_from < 0) begin
            repeat (RESET_CYCLES + check_from) @(posedge fab_clk);
            checking = 1'b1;
            repeat (-check_from) @(posedge fab_clk);
        end else begin
            repeat (RESET_CYCLES) @(posedge fab_clk);
        end
        #1;
        fab_rst_n = 1'b1;
        site_rst_n = 4'hf;

        if (check_from > 0)
            repeat (check_from) @(posedge fab_clk);
        checking = 1'b1;
        repeat (RUN_CYCLES) @(posedge fab_clk);

        if (unknown_count.first(name))
            do
                $display("XCHECK FAIL %0s unknown in %0d samples", name, unknown_count[name]);
            while (unknown_count.next(name));
        if (faults == 0)
            $display("XCHECK PASS fal_top, no unknown control output from %0d cycles after release", check_from);
        else
            $error("XCHECK FAIL fal_top, %0d unknown samples from %0.3f ns to %0.3f ns", faults, first_unknown, last_unknown);
        $finish;
    end

endmodule

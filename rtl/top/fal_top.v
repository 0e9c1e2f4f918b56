// Nowata-FAL top: four site partitions, record merge, fail memory and AHB-Lite slave

module fal_top (
    input  wire        site0_clk,
    input  wire        site0_rst_n,
    input  wire        site0_vec_valid,
    input  wire        site0_vec_first,
    input  wire [15:0] site0_vec_fail,
    input  wire [15:0] site0_vec_mask,
    output wire [3:0]  site0_status,

    input  wire        site1_clk,
    input  wire        site1_rst_n,
    input  wire        site1_vec_valid,
    input  wire        site1_vec_first,
    input  wire [15:0] site1_vec_fail,
    input  wire [15:0] site1_vec_mask,
    output wire [3:0]  site1_status,

    input  wire        site2_clk,
    input  wire        site2_rst_n,
    input  wire        site2_vec_valid,
    input  wire        site2_vec_first,
    input  wire [15:0] site2_vec_fail,
    input  wire [15:0] site2_vec_mask,
    output wire [3:0]  site2_status,

    input  wire        site3_clk,
    input  wire        site3_rst_n,
    input  wire        site3_vec_valid,
    input  wire        site3_vec_first,
    input  wire [15:0] site3_vec_fail,
    input  wire [15:0] site3_vec_mask,
    output wire [3:0]  site3_status,

    input  wire        fab_clk,
    input  wire        fab_rst_n,
    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,

    input  wire        scan_clk,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [21:0] scan_in,
    output wire [21:0] scan_out
);

    wire         fabric_clk;
    wire [3:0]   site_clk;

    wire [3:0]   vec_valid;
    wire [3:0]   vec_first;
    wire [63:0]  vec_fail;
    wire [63:0]  vec_mask;
    wire [15:0]  status;
    wire [3:0]   site_rst_sync_n;

    wire [3:0]   rec_valid;
    wire [127:0] rec_data;
    wire [3:0]   rec_ready;
    wire [3:0]   cfg_valid;
    wire [31:0]  cfg_data;
    wire [3:0]   cfg_busy;
    wire [3:0]   site_in_reset;
    wire [2:0]   stat_sel;
    wire [127:0] stat_data;

    wire [3:0]   ctrl;
    wire         ctrl_write;
    wire [3:0]   mbox_write;
    wire [3:0]   mbox_busy;
    wire [3:0]   mbox_in_reset;
    wire [1:0]   stat_site;
    wire [31:0]  stat_word;

    wire         write_valid;
    wire [31:0]  write_data;
    wire         write_ready;
    wire         read_capture;
    wire         read_start;
    wire [11:0]  read_slot;
    wire         read_next;
    wire         read_stop;
    wire         stream;
    wire [11:0]  next_slot;
    wire         next_ready;
    wire [31:0]  next_record;
    wire [31:0]  read_data;
    wire         rptr_write;
    wire [12:0]  rptr_value;
    wire [12:0]  wptr;
    wire [12:0]  rptr;
    wire [12:0]  count;

    // Clock muxes
    clock_mux u_fab_clock_mux (
        .clk0    (fab_clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (fabric_clk)
    );

    clock_mux u_site0_clock_mux (
        .clk0    (site0_clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (site_clk[0])
    );

    clock_mux u_site1_clock_mux (
        .clk0    (site1_clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (site_clk[1])
    );

    clock_mux u_site2_clock_mux (
        .clk0    (site2_clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (site_clk[2])
    );

    clock_mux u_site3_clock_mux (
        .clk0    (site3_clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (site_clk[3])
    );

    // Site port registers
    site_port_regs u_port0 (
        .clk             (site_clk[0]),
        .site_rst_sync_n (site_rst_sync_n[0]),
        .pin_vec_valid   (site0_vec_valid),
        .pin_vec_first   (site0_vec_first),
        .pin_vec_fail    (site0_vec_fail),
        .pin_vec_mask    (site0_vec_mask),
        .vec_valid       (vec_valid[0]),
        .vec_first       (vec_first[0]),
        .vec_fail        (vec_fail[15:0]),
        .vec_mask        (vec_mask[15:0]),
        .status          (status[3:0]),
        .pin_status      (site0_status)
    );

    site_port_regs u_port1 (
        .clk             (site_clk[1]),
        .site_rst_sync_n (site_rst_sync_n[1]),
        .pin_vec_valid   (site1_vec_valid),
        .pin_vec_first   (site1_vec_first),
        .pin_vec_fail    (site1_vec_fail),
        .pin_vec_mask    (site1_vec_mask),
        .vec_valid       (vec_valid[1]),
        .vec_first       (vec_first[1]),
        .vec_fail        (vec_fail[31:16]),
        .vec_mask        (vec_mask[31:16]),
        .status          (status[7:4]),
        .pin_status      (site1_status)
    );

    site_port_regs u_port2 (
        .clk             (site_clk[2]),
        .site_rst_sync_n (site_rst_sync_n[2]),
        .pin_vec_valid   (site2_vec_valid),
        .pin_vec_first   (site2_vec_first),
        .pin_vec_fail    (site2_vec_fail),
        .pin_vec_mask    (site2_vec_mask),
        .vec_valid       (vec_valid[2]),
        .vec_first       (vec_first[2]),
        .vec_fail        (vec_fail[47:32]),
        .vec_mask        (vec_mask[47:32]),
        .status          (status[11:8]),
        .pin_status      (site2_status)
    );

    site_port_regs u_port3 (
        .clk             (site_clk[3]),
        .site_rst_sync_n (site_rst_sync_n[3]),
        .pin_vec_valid   (site3_vec_valid),
        .pin_vec_first   (site3_vec_first),
        .pin_vec_fail    (site3_vec_fail),
        .pin_vec_mask    (site3_vec_mask),
        .vec_valid       (vec_valid[3]),
        .vec_first       (vec_first[3]),
        .vec_fail        (vec_fail[63:48]),
        .vec_mask        (vec_mask[63:48]),
        .status          (status[15:12]),
        .pin_status      (site3_status)
    );

    // Site partitions
    fal_site u_site0 (
        .site_clk        (site_clk[0]),
        .site_rst_n      (site0_rst_n),
        .vec_valid       (vec_valid[0]),
        .vec_first       (vec_first[0]),
        .vec_fail        (vec_fail[15:0]),
        .vec_mask        (vec_mask[15:0]),
        .status          (status[3:0]),
        .site_rst_sync_n (site_rst_sync_n[0]),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0]),
        .fab_clk         (fabric_clk),
        .fab_rst_n       (fab_rst_n),
        .clk_stop_req    (ctrl[0]),
        .rec_valid       (rec_valid[0]),
        .rec_data        (rec_data[31:0]),
        .rec_ready       (rec_ready[0]),
        .cfg_valid       (cfg_valid[0]),
        .cfg_data        (cfg_data),
        .cfg_busy        (cfg_busy[0]),
        .site_in_reset   (site_in_reset[0]),
        .stat_sel        (stat_sel),
        .stat_data       (stat_data[31:0])
    );

    fal_site u_site1 (
        .site_clk        (site_clk[1]),
        .site_rst_n      (site1_rst_n),
        .vec_valid       (vec_valid[1]),
        .vec_first       (vec_first[1]),
        .vec_fail        (vec_fail[31:16]),
        .vec_mask        (vec_mask[31:16]),
        .status          (status[7:4]),
        .site_rst_sync_n (site_rst_sync_n[1]),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4]),
        .fab_clk         (fabric_clk),
        .fab_rst_n       (fab_rst_n),
        .clk_stop_req    (ctrl[1]),
        .rec_valid       (rec_valid[1]),
        .rec_data        (rec_data[63:32]),
        .rec_ready       (rec_ready[1]),
        .cfg_valid       (cfg_valid[1]),
        .cfg_data        (cfg_data),
        .cfg_busy        (cfg_busy[1]),
        .site_in_reset   (site_in_reset[1]),
        .stat_sel        (stat_sel),
        .stat_data       (stat_data[63:32])
    );

    fal_site u_site2 (
        .site_clk        (site_clk[2]),
        .site_rst_n      (site2_rst_n),
        .vec_valid       (vec_valid[2]),
        .vec_first       (vec_first[2]),
        .vec_fail        (vec_fail[47:32]),
        .vec_mask        (vec_mask[47:32]),
        .status          (status[11:8]),
        .site_rst_sync_n (site_rst_sync_n[2]),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8]),
        .fab_clk         (fabric_clk),
        .fab_rst_n       (fab_rst_n),
        .clk_stop_req    (ctrl[2]),
        .rec_valid       (rec_valid[2]),
        .rec_data        (rec_data[95:64]),
        .rec_ready       (rec_ready[2]),
        .cfg_valid       (cfg_valid[2]),
        .cfg_data        (cfg_data),
        .cfg_busy        (cfg_busy[2]),
        .site_in_reset   (site_in_reset[2]),
        .stat_sel        (stat_sel),
        .stat_data       (stat_data[95:64])
    );

    fal_site u_site3 (
        .site_clk        (site_clk[3]),
        .site_rst_n      (site3_rst_n),
        .vec_valid       (vec_valid[3]),
        .vec_first       (vec_first[3]),
        .vec_fail        (vec_fail[63:48]),
        .vec_mask        (vec_mask[63:48]),
        .status          (status[15:12]),
        .site_rst_sync_n (site_rst_sync_n[3]),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12]),
        .fab_clk         (fabric_clk),
        .fab_rst_n       (fab_rst_n),
        .clk_stop_req    (ctrl[3]),
        .rec_valid       (rec_valid[3]),
        .rec_data        (rec_data[127:96]),
        .rec_ready       (rec_ready[3]),
        .cfg_valid       (cfg_valid[3]),
        .cfg_data        (cfg_data),
        .cfg_busy        (cfg_busy[3]),
        .site_in_reset   (site_in_reset[3]),
        .stat_sel        (stat_sel),
        .stat_data       (stat_data[127:96])
    );

    // The top's own chains are stitched in the layout.
    assign scan_out[21:16] = 6'd0;

    // Fabric side
    merge u_merge (
        .clk         (fabric_clk),
        .rst_n       (fab_rst_n),
        .rec_valid   (rec_valid),
        .rec_data    (rec_data),
        .rec_ready   (rec_ready),
        .write_valid (write_valid),
        .write_data  (write_data),
        .write_ready (write_ready)
    );

    fail_memory u_fail_memory (
        .clk          (fabric_clk),
        .rst_n        (fab_rst_n),
        .write_valid  (write_valid),
        .write_data   (write_data),
        .write_ready  (write_ready),
        .read_capture (read_capture),
        .read_start   (read_start),
        .read_slot    (read_slot),
        .read_next    (read_next),
        .read_stop    (read_stop),
        .stream       (stream),
        .next_slot    (next_slot),
        .next_ready   (next_ready),
        .next_record  (next_record),
        .read_data    (read_data),
        .rptr_write   (rptr_write),
        .rptr_value   (rptr_value),
        .wptr         (wptr),
        .rptr         (rptr),
        .count        (count)
    );

    ahb_slave u_ahb_slave (
        .clk           (fabric_clk),
        .rst_n         (fab_rst_n),
        .hsel          (ahb_hsel),
        .haddr         (ahb_haddr),
        .htrans        (ahb_htrans),
        .hwrite        (ahb_hwrite),
        .hsize         (ahb_hsize),
        .hwdata        (ahb_hwdata[12:0]),
        .hready        (ahb_hready),
        .hreadyout     (ahb_hreadyout),
        .hresp         (ahb_hresp),
        .hrdata        (ahb_hrdata),
        .ctrl          (ctrl),
        .ctrl_write    (ctrl_write),
        .mbox_write    (mbox_write),
        .mbox_busy     (mbox_busy),
        .mbox_in_reset (mbox_in_reset),
        .stat_sel      (stat_sel),
        .stat_site     (stat_site),
        .stat_word     (stat_word),
        .read_capture  (read_capture),
        .read_start    (read_start),
        .read_slot     (read_slot),
        .read_next     (read_next),
        .read_stop     (read_stop),
        .stream        (stream),
        .next_slot     (next_slot),
        .next_ready    (next_ready),
        .next_record   (next_record),
        .read_data     (read_data),
        .rptr_write    (rptr_write),
        .rptr_value    (rptr_value),
        .wptr          (wptr),
        .rptr          (rptr),
        .count         (count)
    );

    control_regs u_control_regs (
        .clk           (fabric_clk),
        .rst_n         (fab_rst_n),
        .site_in_reset (site_in_reset),
        .hwdata        (ahb_hwdata),
        .ctrl_write    (ctrl_write),
        .mbox_write    (mbox_write),
        .ctrl          (ctrl),
        .cfg_valid     (cfg_valid),
        .cfg_data      (cfg_data),
        .cfg_busy      (cfg_busy),
        .mbox_busy     (mbox_busy),
        .mbox_in_reset (mbox_in_reset),
        .stat_site     (stat_site),
        .stat_data     (stat_data),
        .stat_word     (stat_word)
    );

endmodule

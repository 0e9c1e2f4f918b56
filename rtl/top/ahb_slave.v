// AHB-Lite slave for the register map and the fail memory window.
// Reads without wait states are decoded in the address phase and land in the
// read data register at its end. STAT words and random window reads take two
// wait states, and so does an FM_RPTR write, whose write data is registered
// and checked against FM_COUNT in the second one. Writes take effect at the end of their data
// phase, and a CTRL read right behind a CTRL write returns the new value.

module ahb_slave (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        hsel,
    input  wire [15:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [12:0] hwdata,
    input  wire        hready,
    output reg         hreadyout,
    output reg         hresp,
    output reg  [31:0] hrdata,

    input  wire [3:0]  ctrl,
    output reg         ctrl_write,
    output reg  [3:0]  mbox_write,
    input  wire [3:0]  mbox_busy,
    input  wire [3:0]  mbox_in_reset,
    output wire [2:0]  stat_sel,
    output wire [1:0]  stat_site,
    input  wire [31:0] stat_word,

    output wire        read_capture,
    output wire        read_start,
    output wire [11:0] read_slot,
    output wire        read_next,
    output wire        read_stop,
    input  wire        stream,
    input  wire [11:0] next_slot,
    input  wire        next_ready,
    input  wire [31:0] next_record,
    input  wire [31:0] read_data,

    output wire        rptr_write,
    output wire [12:0] rptr_value,
    input  wire [12:0] wptr,
    input  wire [12:0] rptr,
    input  wire [12:0] count
);

    localparam [31:0] BLOCK_ID = 32'h46414C01;

    localparam [1:0] PHASE_READ1 = 2'd0;
    localparam [1:0] PHASE_READ2 = 2'd1;
    localparam [1:0] PHASE_RPTR1 = 2'd2;
    localparam [1:0] PHASE_RPTR2 = 2'd3;

    reg  [1:0]  phase;
    reg  [2:0]  word_select;
    reg  [1:0]  site_select;
    reg         stat_pending;
    reg  [12:0] pointer_data;

    wire        accept;
    wire        size_ok;
    wire        aligned;
    wire        low_page;
    wire        site_page;
    wire [1:0]  site;
    wire        in_window;
    wire        sel_id;
    wire        sel_ctrl;
    wire        sel_wptr;
    wire        sel_rptr;
    wire        sel_count;
    wire        sel_mbox;
    wire        sel_stat;
    wire        mapped;
    wire        error;
    wire        hit;
    wire        window_read;
    wire        slow_read;
    wire        rptr_request;
    wire [3:0]  ctrl_now;
    wire [31:0] fast_data;
    wire [12:0] freed;
    wire        rptr_ok;

    // Address phase decode
    assign accept = hsel & hready & hreadyout & htrans[1];

    assign size_ok = hsize == 3'b010;
    assign aligned = haddr[1:0] == 2'b00;
    assign low_page = haddr[15:5] == 11'd0;
    assign site_page = haddr[15:8] == 8'h01;
    assign site = haddr[7:6];
    assign in_window = haddr[15:14] == 2'b01;

    assign sel_id = low_page & (haddr[4:2] == 3'd0);
    assign sel_ctrl = low_page & (haddr[4:2] == 3'd1);
    assign sel_wptr = low_page & (haddr[4:2] == 3'd4);
    assign sel_rptr = low_page & (haddr[4:2] == 3'd5);
    assign sel_count = low_page & (haddr[4:2] == 3'd6);
    assign sel_mbox = site_page & (haddr[5:2] == 4'd0);
    assign sel_stat = site_page & haddr[5];

    assign mapped = aligned & (in_window | sel_id | sel_ctrl | sel_wptr | sel_rptr | sel_count | sel_mbox | sel_stat);

    assign error = ~size_ok
                 | ~mapped
                 | (hwrite & in_window)
                 | (hwrite & sel_mbox & mbox_busy[site]);

    // Sequential window reads
    assign hit = (htrans == 2'b11) & stream & next_ready & (haddr[13:2] == next_slot);

    // A window read can only fail on its size or alignment, so the full error
    // decode stays off the read-ahead's input path.
    assign window_read = ~hwrite & in_window & size_ok & aligned;
    assign slow_read = ~error & ~hwrite & (sel_stat | (in_window & ~hit));
    assign rptr_request = ~error & hwrite & sel_rptr;

    assign read_capture = accept;
    assign read_start = accept & window_read & ~hit;
    assign read_next = accept & window_read & hit;
    assign read_stop = accept & ~window_read;
    assign read_slot = haddr[13:2];

    // Read data without wait states
    assign ctrl_now = ctrl_write ? hwdata[3:0] : ctrl;

    assign fast_data = ({32{sel_id}} & BLOCK_ID)
                     | ({32{sel_ctrl}} & {28'd0, ctrl_now})
                     | ({32{sel_wptr}} & {19'd0, wptr})
                     | ({32{sel_rptr}} & {19'd0, rptr})
                     | ({32{sel_count}} & {19'd0, count})
                     | ({32{sel_mbox}} & {30'd0, mbox_in_reset[site], mbox_busy[site]})
                     | ({32{in_window}} & next_record);

    // FM_RPTR check in the second wait state
    always @(posedge clk) begin
        if (!hreadyout && phase == PHASE_RPTR1) begin
            pointer_data <= hwdata;
        end
    end

    assign freed = pointer_data - rptr;
    assign rptr_ok = freed <= count;
    assign rptr_write = ~hreadyout & ~hresp & (phase == PHASE_RPTR2) & rptr_ok;
    assign rptr_value = pointer_data;

    // Response
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            phase <= PHASE_READ1;
        end else if (hreadyout) begin
            if (accept && error) begin
                hreadyout <= 1'b0;
                hresp <= 1'b1;
            end else if (accept && slow_read) begin
                hreadyout <= 1'b0;
                hresp <= 1'b0;
                phase <= PHASE_READ1;
            end else if (accept && rptr_request) begin
                hreadyout <= 1'b0;
                hresp <= 1'b0;
                phase <= PHASE_RPTR1;
            end else begin
                hresp <= 1'b0;
            end
        end else if (hresp) begin
            hreadyout <= 1'b1;
        end else if (phase == PHASE_READ1) begin
            phase <= PHASE_READ2;
        end else if (phase == PHASE_READ2) begin
            hreadyout <= 1'b1;
        end else if (phase == PHASE_RPTR1) begin
            phase <= PHASE_RPTR2;
        end else if (rptr_ok) begin
            hreadyout <= 1'b1;
        end else begin
            hresp <= 1'b1;
        end
    end

    // Every accepted read loads the register value or the read-ahead record.
    // A read with wait states loads its data again at the end, and an ERROR
    // response carries no data.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hrdata <= 32'd0;
        end else if (accept && !hwrite) begin
            hrdata <= fast_data;
        end else if (!hreadyout && !hresp && phase == PHASE_READ2) begin
            if (stat_pending) begin
                hrdata <= stat_word;
            end else begin
                hrdata <= read_data;
            end
        end
    end

    // Data phase
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_write <= 1'b0;
            mbox_write <= 4'd0;
        end else begin
            ctrl_write <= accept & ~error & hwrite & sel_ctrl;
            mbox_write[0] <= accept & ~error & hwrite & sel_mbox & (site == 2'd0);
            mbox_write[1] <= accept & ~error & hwrite & sel_mbox & (site == 2'd1);
            mbox_write[2] <= accept & ~error & hwrite & sel_mbox & (site == 2'd2);
            mbox_write[3] <= accept & ~error & hwrite & sel_mbox & (site == 2'd3);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_select <= 3'd0;
            site_select <= 2'd0;
            stat_pending <= 1'b0;
        end else if (accept) begin
            word_select <= haddr[4:2];
            site_select <= haddr[7:6];
            stat_pending <= sel_stat;
        end
    end

    assign stat_sel = word_select;
    assign stat_site = site_select;

endmodule

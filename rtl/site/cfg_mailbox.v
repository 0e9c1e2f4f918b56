// Configuration mailbox from the fabric to one site. The fabric side holds one
// command and passes it over a four-phase request and ready handshake; the site
// side runs on the ungated site clock and takes the command only while the gated
// clock runs, so cmd_valid reaches the gated logic as exactly one edge.
//
// A reset of either side can never replay a command. The site leaves reset with
// ready low and raises it only once it has seen the request low, and the fabric
// drops its request while the site is in reset. After a fabric reset the fabric
// side waits before it raises a new request, because a request that was in the
// site's synchroniser when the reset came can still be taken, and the ready pulse
// it makes must have passed before the next request is judged by it.
//
// The fabric sees a site reset only through synchronisers, up to three fabric
// edges late, and can still launch a request on the ready that the site had
// before it. The site therefore waits six site edges after its release before it
// judges the request, so that such a request is seen high and dropped, never
// taken.

module cfg_mailbox (
    input  wire        fab_clk,
    input  wire        fab_rst_n,
    input  wire        cfg_valid,
    input  wire [31:0] cfg_data,
    output reg         cfg_busy,
    output wire        site_in_reset,
    input  wire        site_clk,
    input  wire        rst_n,
    input  wire        clk_running,
    output reg         cmd_valid,
    output reg  [31:0] cmd_data
);

    // Fabric side

    wire        site_released;
    wire        ready_sync;
    reg         pending;
    reg         request;
    reg  [31:0] command;
    reg  [2:0]  holdoff;
    wire        accept_command;
    wire        taken;
    wire        launch;
    wire        pending_next;
    wire        request_sync;
    reg  [2:0]  release_wait;
    reg         site_ready;
    wire        take;

    // Site reset seen from the fabric. Neither synchroniser has a reset: a site
    // reset reaches the fabric only as data at its edges, and after a fabric
    // reset both must still show what the site is doing.
    sync_2ff u_release_sync (
        .clk (fab_clk),
        .d   (rst_n),
        .q   (site_released)
    );

    assign site_in_reset = ~site_released;

    sync_2ff u_ready_sync (
        .clk (fab_clk),
        .d   (site_ready),
        .q   (ready_sync)
    );

    assign accept_command = cfg_valid & ~pending & ~site_in_reset;
    assign taken          = request & ~ready_sync;
    assign launch         = (pending | accept_command) & ~request & ready_sync & (holdoff == 3'd0) & ~site_in_reset;
    assign pending_next   = site_in_reset ? 1'b0 : (accept_command | (pending & ~taken));

    // command register
    always @(posedge fab_clk) begin
        if (accept_command) begin
            command <= cfg_data;
        end
    end

    // handshake
    always @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            pending <= 1'b0;
            request <= 1'b0;
        end else begin
            pending <= pending_next;
            if (site_in_reset | taken) begin
                request <= 1'b0;
            end else if (launch) begin
                request <= 1'b1;
            end
        end
    end

    // wait after a fabric reset
    always @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            holdoff <= 3'd7;
        end else if (holdoff != 3'd0) begin
            holdoff <= holdoff - 3'd1;
        end
    end

    // Busy runs through a fabric reset so that it is right in the first cycle
    // after the release, including for a site that is still in reset.
    always @(posedge fab_clk) begin
        cfg_busy <= pending_next | site_in_reset;
    end

    // Site side

    sync_2ff_rst u_request_sync (
        .clk     (site_clk),
        .reset_n (rst_n),
        .d       (request),
        .q       (request_sync)
    );

    assign take = request_sync & site_ready & clk_running;

    // wait after a site release
    always @(posedge site_clk or negedge rst_n) begin
        if (!rst_n) begin
            release_wait <= 3'd5;
        end else if (release_wait != 3'd0) begin
            release_wait <= release_wait - 3'd1;
        end
    end

    always @(posedge site_clk or negedge rst_n) begin
        if (!rst_n) begin
            site_ready <= 1'b0;
            cmd_valid  <= 1'b0;
            cmd_data   <= 32'd0;
        end else begin
            cmd_valid <= take;
            if (take) begin
                site_ready <= 1'b0;
                cmd_data   <= command;
            end else if (!request_sync && release_wait == 3'd0) begin
                site_ready <= 1'b1;
            end
        end
    end

endmodule

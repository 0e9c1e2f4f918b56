// Joint reset of the record FIFO and the status handshake. The site clock decides it from
// synchronised copies of both reset pins, so that both sides always agree on whether an overlap
// happened. A request to the fabric clock, acknowledged back, clears the fabric side first and
// the site side after it. Neither side leaves the joint reset before both have been cleared, so
// no side ever reads the other's pointer from before the clear. The site side holds its writes
// from the decision until its own clear has passed.
//
// None of these flops has a reset, since neither reset alone may move them. In scan mode both
// sides take the two pins directly, as the other resets do.

module joint_reset (
    input  wire site_clk,
    input  wire fab_clk,
    input  wire site_rst_n,
    input  wire fab_rst_n,
    input  wire scan_mode,
    output wire site_side_rst_n,
    output wire fab_side_rst_n,
    output wire site_hold
);

    wire site_released;
    wire fab_released;
    wire fab_cleared;
    wire both_in_reset;
    reg  request;
    reg  [4:0] request_age;
    reg  site_clear;
    wire fab_clear;

    // both pins on the site clock
    sync_2ff u_site_sync (
        .clk (site_clk),
        .d   (site_rst_n),
        .q   (site_released)
    );

    sync_2ff u_fab_sync (
        .clk (site_clk),
        .d   (fab_rst_n),
        .q   (fab_released)
    );

    assign both_in_reset = ~site_released & ~fab_released;

    // The request stands until the site side is cleared, however short the overlap was. The site
    // side waits for the acknowledge and for six edges of the request, since an acknowledge left
    // over from the round before can still be high; by the sixth edge the fabric side has taken
    // the new request. With both pins low every flop here takes a known value, so the joint reset
    // also settles from an unknown power-up state.
    always @(posedge site_clk) begin
        request     <= both_in_reset | (request & ~site_clear);
        request_age <= {request_age[3:0], request};
        site_clear  <= request & (&request_age) & fab_cleared;
    end

    // fabric side, cleared while it sees the request
    sync_2ff u_request_sync (
        .clk (fab_clk),
        .d   (request),
        .q   (fab_clear)
    );

    sync_2ff u_cleared_sync (
        .clk (site_clk),
        .d   (fab_clear),
        .q   (fab_cleared)
    );

    // scan bypass
    assign site_side_rst_n = scan_mode ? (site_rst_n | fab_rst_n) : ~site_clear;
    assign fab_side_rst_n  = scan_mode ? (site_rst_n | fab_rst_n) : ~fab_clear;
    assign site_hold       = ~scan_mode & (request | site_clear);

endmodule

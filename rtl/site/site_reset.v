// Site reset, asserted at once and released on the ungated site clock

module site_reset (
    input  wire site_clk,
    input  wire site_rst_n,
    input  wire scan_mode,
    input  wire clk_running,
    output wire rst_n
);

    wire release_sync;
    reg  release_run;

    // release synchroniser
    reset_sync u_release_sync (
        .clk         (site_clk),
        .reset_n_in  (site_rst_n),
        .reset_n_out (release_sync)
    );

    // A release that comes while the gated clock is stopped waits here for
    // the restart, so the gated flops leave reset under a running clock.
    always @(posedge site_clk or negedge site_rst_n) begin
        if (!site_rst_n) begin
            release_run <= 1'b0;
        end else if (clk_running) begin
            release_run <= release_sync;
        end
    end

    // scan bypass
    assign rst_n = scan_mode ? site_rst_n : release_run;

endmodule

// Site clock stop and restart. The stop request is synchronised on the ungated
// clock; accept falls as soon as the synchronised request rises, and the gate
// closes four cycles later, so every vector that the front end sent before it
// saw accept fall still gets a gated edge. On restart the gate opens straight
// from the synchroniser output and accept rises once the delay line has emptied.
//
// Nothing here has a reset. The fabric resets the stop bit to 0, and that value
// reaches the gate through the same flops on the ungated clock, so no reset can
// move the gate enable between edges and cut a gated pulse short.
//
// Stop, counting ungated edges with S the edge at which stop_sync rises:
//   S+1 partition status register takes accept = 0
//   S+2 top status port register takes 0, the front end still samples the old 1
//   S+3 front end samples 0; the vector it drove after S+2 enters the top's
//       vector port register
//   S+4 that vector enters the partition input register: last gated edge
//   S+5 first suppressed edge, stop_delay[3] has risen at S+4
// The request is taken at S-1 (S-2 if the first stage resolves late), so the
// last gated edge comes at most 6 (7) cycles after the request.
//
// Restart, with R the edge at which stop_sync falls: the gate enable rises after
// R and the latch passes the edge at R+1, at most 3 (4) periods after the
// request. Accept rises after R+4, and the first vector reaches the input
// register at R+9.

module site_clock_ctrl (
    input  wire site_clk,
    input  wire clk_stop_req,
    input  wire scan_en,
    output wire gated_clk,
    output wire accept,
    output wire stopped,
    output wire clk_running
);

    wire       stop_sync;
    reg  [3:0] stop_delay;
    wire       gate_enable;

    // request synchroniser
    sync_2ff u_stop_sync (
        .clk (site_clk),
        .d   (clk_stop_req),
        .q   (stop_sync)
    );

    // closing delay
    always @(posedge site_clk) begin
        stop_delay <= {stop_delay[2:0], stop_sync};
    end

    // The gate closes only when the request has stood for four cycles, and
    // accept stays low while any stage still holds it, so a request that
    // toggles quickly can never close the gate on a vector in flight.
    assign gate_enable = ~(stop_sync & stop_delay[3]);
    assign clk_running = ~(stop_sync | (|stop_delay));
    assign accept      = clk_running;
    assign stopped     = ~gate_enable;

    // gated branch
    clock_gate u_gate (
        .clk         (site_clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

endmodule

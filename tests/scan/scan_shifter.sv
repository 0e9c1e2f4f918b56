// Shifts a pseudo-random sequence through every chain and measures each chain's length

module scan_shifter #(
    parameter CHAINS = 4,
    parameter SEQUENCE = 1200,
    parameter MARGIN = 64
) (
    input  wire              scan_clk,
    output reg  [CHAINS-1:0] scan_in,
    input  wire [CHAINS-1:0] scan_out,
    output reg               done,
    output reg  [31:0]       faults
);

    integer expected [0:CHAINS-1];
    integer longest;
    integer cycles;
    integer c;
    integer t;
    integer lag;
    integer found;
    integer hits;
    integer unknown;
    reg     ok;
    reg [31:0] lfsr [0:CHAINS-1];
    reg [CHAINS-1:0] sent [0:8191];
    reg [CHAINS-1:0] seen [0:8191];

    initial begin
        done = 1'b0;
        faults = 0;
        scan_in = {CHAINS{1'b0}};

        // expected lengths
        longest = 0;
        for (c = 0; c < CHAINS; c = c + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", c), expected[c])) begin
                $display("SCAN FAIL chain %0d: no expected length given (+length%0d=N)", c, c);
                faults = faults + 1;
                expected[c] = 0;
            end
            if (expected[c] > longest)
                longest = expected[c];
            lfsr[c] = 32'h1 + 32'h9e3779b9 * (c + 1);
        end
        cycles = SEQUENCE + longest + MARGIN;
        if (cycles > 8192) begin
            $display("SCAN FAIL %0d shift cycles exceed the bench's record", cycles);
            $finish;
        end

        // Sample scan_out and drive the next bit on the falling edge, half a period
        // away from the shifting edge.
        for (t = 0; t < cycles; t = t + 1) begin
            @(negedge scan_clk);
            seen[t] = scan_out;
            for (c = 0; c < CHAINS; c = c + 1) begin
                lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
                sent[t][c] = (t < SEQUENCE) ? lfsr[c][0] : 1'b0;
            end
            scan_in = sent[t];
        end

        // A chain of length L shows bit t at scan_out just before edge t + L.
        for (c = 0; c < CHAINS; c = c + 1) begin
            found = -1;
            hits = 0;
            for (lag = 1; lag + SEQUENCE <= cycles; lag = lag + 1) begin
                ok = 1'b1;
                for (t = 0; t < SEQUENCE && ok; t = t + 1)
                    if (seen[t + lag][c] !== sent[t][c])
                        ok = 1'b0;
                if (ok) begin
                    if (found < 0)
                        found = lag;
                    hits = hits + 1;
                end
            end
            unknown = 0;
            for (t = expected[c]; t < cycles; t = t + 1)
                if (seen[t][c] !== 1'b0 && seen[t][c] !== 1'b1)
                    unknown = unknown + 1;

            if (found < 0) begin
                $display("SCAN FAIL chain %0d: the sequence never appears at scan_out (expected length %0d, %0d unknown samples)",
                         c, expected[c], unknown);
                faults = faults + 1;
            end else if (hits > 1) begin
                $display("SCAN FAIL chain %0d: the sequence appears at %0d lags, the first %0d", c, hits, found);
                faults = faults + 1;
            end else if (found < expected[c]) begin
                $display("SCAN FAIL chain %0d: length %0d, expected %0d (%0d short)", c, found, expected[c], expected[c] - found);
                faults = faults + 1;
            end else if (found > expected[c]) begin
                $display("SCAN FAIL chain %0d: length %0d, expected %0d (%0d long)", c, found, expected[c], found - expected[c]);
                faults = faults + 1;
            end else begin
                $display("chain %0d length %0d", c, found);
            end
        end
        done = 1'b1;
    end

endmodule

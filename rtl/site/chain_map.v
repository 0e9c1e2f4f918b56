// Chain map: length and scan domain of every stream, written by SET_STREAM.
// Lengths are looked up for the phase of the vector entering the attribution
// stage and registered; domains are read by the tagger as records are built.

module chain_map #(
    parameter STREAMS = 64
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         cmd_valid,
    input  wire [31:0]  cmd_data,

    input  wire [2:0]   phase_next,
    output reg  [159:0] lengths,

    input  wire [2:0]   domain_phase,
    input  wire [3:0]   domain_channel,
    output reg  [1:0]   domain
);

    localparam ROWS = STREAMS / 16;

    reg  [10*STREAMS-1:0] length_table;
    reg  [2*STREAMS-1:0]  domain_table;
    reg  [10*STREAMS-1:0] length_written;
    reg  [2*STREAMS-1:0]  domain_written;
    reg  [159:0]          length_select;
    reg  [2*ROWS-1:0]     domain_row;

    wire                  write;
    wire [6:0]            stream;

    integer s;
    integer r;

    // table write
    assign write = cmd_valid & (cmd_data[31:28] == 4'h1);
    assign stream = cmd_data[22:16];

    always @(*) begin
        length_written = length_table;
        domain_written = domain_table;
        for (s = 0; s < STREAMS; s = s + 1) begin
            if (write && {25'd0, stream} == s) begin
                length_written[10*s +: 10] = cmd_data[9:0];
                domain_written[2*s +: 2] = cmd_data[13:12];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            length_table <= {STREAMS{10'h3FF}};
            domain_table <= {2*STREAMS{1'b0}};
        end else begin
            length_table <= length_written;
            domain_table <= domain_written;
        end
    end

    // lengths of streams 16k + c for the next phase k
    always @(*) begin
        length_select = {16{10'h3FF}};
        for (r = 0; r < ROWS; r = r + 1) begin
            if ({29'd0, phase_next} == r) begin
                length_select = length_table[160*r +: 160];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lengths <= {16{10'h3FF}};
        end else begin
            lengths <= length_select;
        end
    end

    // domain of stream 16 * domain_phase + domain_channel, channel first
    always @(*) begin
        for (r = 0; r < ROWS; r = r + 1) begin
            domain_row[2*r +: 2] = domain_table[32*r + 2*domain_channel +: 2];
        end
        domain = 2'd0;
        for (r = 0; r < ROWS; r = r + 1) begin
            if ({29'd0, domain_phase} == r) begin
                domain = domain_row[2*r +: 2];
            end
        end
    end

endmodule

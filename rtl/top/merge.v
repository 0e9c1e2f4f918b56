// Record merge of the four sites.
// Each site's records land in a two-entry buffer whose ready is a register,
// so a site streams one record per cycle and never has more than two records
// held here. Every cycle the first non-empty buffer at or after the
// round-robin pointer is written to the fail memory with its site number in
// bits 31:30, straight from the buffer head, so changing sites costs no cycle.

module merge (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   rec_valid,
    input  wire [127:0] rec_data,
    output reg  [3:0]   rec_ready,

    output wire         write_valid,
    output wire [31:0]  write_data,
    input  wire         write_ready
);

    reg  [3:0]   head_full;
    reg  [3:0]   tail_full;
    reg  [119:0] head_data;
    reg  [119:0] tail_data;
    reg  [1:0]   pointer;

    wire [3:0]   take;
    wire [3:0]   pop;
    wire [3:0]   head_full_next;
    wire [3:0]   tail_full_next;
    wire [3:0]   load_head;
    wire [3:0]   load_tail;

    wire [3:0]   upper;
    wire [3:0]   upper_first;
    wire [3:0]   any_first;
    wire [3:0]   grant;
    wire [1:0]   grant_site;
    reg  [29:0]  grant_data;

    integer s;

    // Buffer occupancy
    assign take = rec_valid & rec_ready;
    assign pop = grant & {4{write_ready}};

    assign head_full_next = tail_full | take | (head_full & ~pop);
    assign tail_full_next = (tail_full & ~pop) | (head_full & take & ~pop);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_full <= 4'd0;
            tail_full <= 4'd0;
            rec_ready <= 4'd0;
        end else begin
            head_full <= head_full_next;
            tail_full <= tail_full_next;
            rec_ready <= ~tail_full_next;
        end
    end

    // Buffer data
    assign load_head = (pop & (tail_full | take)) | (~pop & take & ~head_full);
    assign load_tail = take & head_full & ~pop;

    always @(posedge clk) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (load_head[s]) begin
                if (tail_full[s]) begin
                    head_data[30*s +: 30] <= tail_data[30*s +: 30];
                end else begin
                    head_data[30*s +: 30] <= rec_data[32*s +: 30];
                end
            end
            if (load_tail[s]) begin
                tail_data[30*s +: 30] <= rec_data[32*s +: 30];
            end
        end
    end

    // Round robin
    assign upper = head_full & (4'b1111 << pointer);
    assign upper_first = upper & (~upper + 4'd1);
    assign any_first = head_full & (~head_full + 4'd1);
    assign grant = (|upper) ? upper_first : any_first;
    assign grant_site = {grant[3] | grant[2], grant[3] | grant[1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer <= 2'd0;
        end else if (write_valid && write_ready) begin
            pointer <= grant_site + 2'd1;
        end
    end

    // Write port
    always @(*) begin
        grant_data = 30'd0;
        for (s = 0; s < 4; s = s + 1) begin
            grant_data = grant_data | (head_data[30*s +: 30] & {30{grant[s]}});
        end
    end

    assign write_valid = |head_full;
    assign write_data = {grant_site, grant_data};

endmodule

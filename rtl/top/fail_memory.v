// Fail memory: 4,096 records in four 512x64 SRAMs as a circular buffer.
// Record r sits in word r/2 (low half for even r), words striped over the
// SRAMs, so SRAM k holds the words w with w mod 4 = k. Each SRAM has its own
// output register, which doubles as the read-ahead buffer: while a sequential
// stream is open, register k holds the next word of SRAM k at or after the
// stream's head, so the host reads one record per cycle with no wait state.
// A random read restarts the stream at its own slot: in the cycle after its
// address phase its SRAM reads the slot's word and the other SRAMs fetch what
// the new stream lacks, while the merge waits. A merge write into a held word
// updates that word's register.

module fail_memory (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        write_valid,
    input  wire [31:0] write_data,
    output wire        write_ready,

    input  wire        read_capture,
    input  wire        read_start,
    input  wire [11:0] read_slot,
    input  wire        read_next,
    input  wire        read_stop,
    output wire        stream,
    output wire [11:0] next_slot,
    output wire        next_ready,
    output wire [31:0] next_record,
    output wire [31:0] read_data,

    input  wire        rptr_write,
    input  wire [12:0] rptr_value,
    output wire [12:0] wptr,
    output wire [12:0] rptr,
    output wire [12:0] count
);

    reg  [12:0]  write_pointer;
    reg  [12:0]  read_pointer;

    reg  [11:0]  ahead;
    reg          stream_on;
    reg          restart;
    reg  [1:0]   host_sram;
    reg          host_half;

    reg  [35:0]  tag_row;
    reg  [3:0]   pending;
    reg  [3:0]   holding;
    reg  [255:0] buffer;

    wire [255:0] sram_read;
    wire [63:0]  sram_write_data;
    wire [63:0]  sram_write_mask;

    wire         full;
    wire         write_fire;
    wire [1:0]   write_sram;
    wire [8:0]   write_row;
    wire         write_half;

    wire [1:0]   head_sram;
    wire [8:0]   head_row;
    wire [8:0]   head_row_next;

    wire [3:0]   write_select;
    wire [3:0]   host_select;
    reg  [35:0]  desired_row;
    reg  [3:0]   write_here;
    reg  [3:0]   host_here;
    reg  [3:0]   fetch;
    reg  [3:0]   load;
    reg  [3:0]   snoop;
    reg  [3:0]   enable;
    reg  [35:0]  address;

    integer k;

    // Pointers
    assign count = write_pointer - read_pointer;
    assign wptr = write_pointer;
    assign rptr = read_pointer;

    // The count never exceeds 4,096, so the memory is full exactly when the
    // pointers differ in bit 12 alone. This keeps the subtraction off the
    // merge's path.
    assign full = (write_pointer[11:0] == read_pointer[11:0]) & (write_pointer[12] ^ read_pointer[12]);

    // The merge is held for one cycle when a random read takes all four SRAMs.
    assign write_ready = ~restart & ~full;
    assign write_fire = write_valid & write_ready;
    assign write_sram = write_pointer[2:1];
    assign write_row = write_pointer[11:3];
    assign write_half = write_pointer[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 13'd0;
            read_pointer <= 13'd0;
        end else begin
            if (write_fire) begin
                write_pointer <= write_pointer + 13'd1;
            end
            if (rptr_write) begin
                read_pointer <= rptr_value;
            end
        end
    end

    // Stream head. A random read points the head at its own slot, so that its
    // SRAM reads the slot's word along with the read-ahead, and steps past it
    // in the next cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead <= 12'd0;
            stream_on <= 1'b0;
            restart <= 1'b0;
        end else begin
            restart <= read_start;
            if (read_start) begin
                ahead <= read_slot;
                stream_on <= 1'b1;
            end else if (restart || read_next) begin
                ahead <= ahead + 12'd1;
            end else if (read_stop) begin
                stream_on <= 1'b0;
            end
        end
    end

    // The slot is taken at every address phase, so the random read finds it
    // here without waiting for the decode.
    always @(posedge clk) begin
        if (read_capture) begin
            host_sram <= read_slot[2:1];
            host_half <= read_slot[0];
        end
    end

    assign head_sram = ahead[2:1];
    assign head_row = ahead[11:3];
    assign head_row_next = head_row + 9'd1;

    // SRAM requests: random read, then merge write, then read-ahead fetch
    assign write_select = 4'b0001 << write_sram;
    assign host_select = 4'b0001 << host_sram;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (k < head_sram) begin
                desired_row[9*k +: 9] = head_row_next;
            end else begin
                desired_row[9*k +: 9] = head_row;
            end
            write_here[k] = write_fire & write_select[k];
            host_here[k] = restart & host_select[k];
            fetch[k] = stream_on & ~write_here[k] & ~host_here[k]
                     & ~((tag_row[9*k +: 9] == desired_row[9*k +: 9]) & (holding[k] | pending[k]));
            load[k] = fetch[k] | host_here[k];
            snoop[k] = write_here[k] & (tag_row[9*k +: 9] == write_row) & (holding[k] | pending[k]);
            enable[k] = write_here[k] | host_here[k] | fetch[k];
            if (write_here[k]) begin
                address[9*k +: 9] = write_row;
            end else begin
                address[9*k +: 9] = desired_row[9*k +: 9];
            end
        end
    end

    // Read-ahead state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 4'd0;
            holding <= 4'd0;
        end else begin
            pending <= load;
            holding <= ~load & (pending | holding);
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (load[k]) begin
                tag_row[9*k +: 9] <= address[9*k +: 9];
            end
        end
    end

    // Output registers. A merge write into a held word replaces its half, and
    // wins over read data landing in the same cycle, which is older.
    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (snoop[k] && !write_half) begin
                buffer[64*k +: 32] <= write_data;
            end else if (pending[k]) begin
                buffer[64*k +: 32] <= sram_read[64*k +: 32];
            end
            if (snoop[k] && write_half) begin
                buffer[64*k + 32 +: 32] <= write_data;
            end else if (pending[k]) begin
                buffer[64*k + 32 +: 32] <= sram_read[64*k + 32 +: 32];
            end
        end
    end

    // Host side
    assign stream = stream_on;
    assign next_slot = ahead;
    assign next_ready = holding[head_sram] & (tag_row[9*head_sram +: 9] == head_row);
    assign next_record = buffer[64*head_sram + 32*ahead[0] +: 32];
    assign read_data = sram_read[64*host_sram + 32*host_half +: 32];

    // SRAMs
    assign sram_write_data = {write_data, write_data};
    assign sram_write_mask = {{32{write_half}}, {32{~write_half}}};

    sram_1p_512x64 u_sram0 (
        .clk        (clk),
        .enable     (enable[0]),
        .write      (write_here[0]),
        .address    (address[8:0]),
        .write_data (sram_write_data),
        .write_mask (sram_write_mask),
        .read_data  (sram_read[63:0])
    );

    sram_1p_512x64 u_sram1 (
        .clk        (clk),
        .enable     (enable[1]),
        .write      (write_here[1]),
        .address    (address[17:9]),
        .write_data (sram_write_data),
        .write_mask (sram_write_mask),
        .read_data  (sram_read[127:64])
    );

    sram_1p_512x64 u_sram2 (
        .clk        (clk),
        .enable     (enable[2]),
        .write      (write_here[2]),
        .address    (address[26:18]),
        .write_data (sram_write_data),
        .write_mask (sram_write_mask),
        .read_data  (sram_read[191:128])
    );

    sram_1p_512x64 u_sram3 (
        .clk        (clk),
        .enable     (enable[3]),
        .write      (write_here[3]),
        .address    (address[35:27]),
        .write_data (sram_write_data),
        .write_mask (sram_write_mask),
        .read_data  (sram_read[255:192])
    );

endmodule

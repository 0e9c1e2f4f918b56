// Harness shared by the fal_top testbenches: clocks, resets, front ends, AHB-Lite master, fail memory reader

import fal_model_pkg::*;

// outputs are sampled and inputs driven at these offsets after each rising edge
localparam real DRIVE_NS = 0.5;
localparam real SAMPLE_NS = 0.8;

// With BENCH_IO_TIMED, for a netlist with back-annotated delays, the bench's edges come at the mean
// clock arrival of the top's registers, from which the port budgets count, and outputs are sampled
// late in the cycle, inside the window that their output budget leaves (2.9 ns site, 4.5 ns AHB).
`ifdef BENCH_IO_TIMED
`define BENCH_SITE_SAMPLE_NS (period_ns - 2.9 / 2.0)
`define BENCH_FAB_SAMPLE_NS (fab_period_ns - 4.5 / 2.0)
`else
`define BENCH_SITE_SAMPLE_NS SAMPLE_NS
`define BENCH_FAB_SAMPLE_NS SAMPLE_NS
`endif

localparam bit [15:0] ADDR_ID = 16'h0000;
localparam bit [15:0] ADDR_CTRL = 16'h0004;
localparam bit [15:0] ADDR_FM_WPTR = 16'h0010;
localparam bit [15:0] ADDR_FM_RPTR = 16'h0014;
localparam bit [15:0] ADDR_FM_COUNT = 16'h0018;
localparam bit [15:0] ADDR_WINDOW = 16'h4000;
localparam bit [31:0] ID_VALUE = 32'h46414C01;

localparam bit [1:0] IDLE = 2'd0;
localparam bit [1:0] BUSY = 2'd1;
localparam bit [1:0] NONSEQ = 2'd2;
localparam bit [1:0] SEQ = 2'd3;

function automatic bit [15:0] addr_mbox(int site);
  return 16'h0100 + 16'h0040 * site[1:0];
endfunction

function automatic bit [15:0] addr_stat(int site, int k);
  return 16'h0120 + 16'h0040 * site[1:0] + 4 * k[2:0];
endfunction

// run bookkeeping
int errors = 0;
bit failures_printed[string];
string test_name = "workload";


// clocks
real period_ns = 7.142;
real fab_period_ns = 10.0;
real site_phase_ns[4];
bit clocks_ready = 0;

logic [3:0] site_clk = 4'b0;
logic fab_clk = 1'b0;
logic scan_clk = 1'b0;

// scan ports and the test mode clock
logic scan_mode = 1'b0;
logic scan_en = 1'b0;
logic [21:0] scan_in = 22'h0;
wire [21:0] scan_out;
real scan_period_ns = 40.0;
bit functional_clocks_held = 0;
bit scan_clock_running = 0;

for (genvar n = 0; n < 4; n++) begin : g_site_clock
  initial begin
    site_clk[n] = 1'b0;
    wait (clocks_ready);
    #(site_phase_ns[n]);
    forever begin
      #(period_ns / 2.0);
      site_clk[n] = ~site_clk[n] & ~functional_clocks_held;
    end
  end
end

initial begin
  fab_clk = 1'b0;
  wait (clocks_ready);
  #1.3;
  forever begin
    #(fab_period_ns / 2.0);
    fab_clk = ~fab_clk & ~functional_clocks_held;
  end
end

initial begin
  scan_clk = 1'b0;
  wait (scan_clock_running);
  forever begin
    #(scan_period_ns / 2.0);
    scan_clk = ~scan_clk;
  end
end

// Clock roots as the design's muxes select them. Every process of the bench is timed from these,
// so the same runs work in test mode.
`ifdef BENCH_IO_TIMED
wire fab_pin_root = scan_mode ? scan_clk : fab_clk;
wire [3:0] site_pin_root = scan_mode ? {4{scan_clk}} : site_clk;
logic fab_root = 1'b0;
logic [3:0] site_root = 4'b0;
real fab_io_ns = 0.0;
real site_io_ns[4] = '{0.0, 0.0, 0.0, 0.0};

initial begin
  void'($value$plusargs("fab_io_ns=%f", fab_io_ns));
  void'($value$plusargs("site0_io_ns=%f", site_io_ns[0]));
  void'($value$plusargs("site1_io_ns=%f", site_io_ns[1]));
  void'($value$plusargs("site2_io_ns=%f", site_io_ns[2]));
  void'($value$plusargs("site3_io_ns=%f", site_io_ns[3]));
  $display("bench: clock arrivals at the top's registers %0.3f %0.3f %0.3f %0.3f ns site, %0.3f ns fabric",
           site_io_ns[0], site_io_ns[1], site_io_ns[2], site_io_ns[3], fab_io_ns);
end

always @(fab_pin_root)
  fab_root <= #(fab_io_ns) fab_pin_root;

for (genvar n = 0; n < 4; n++) begin : g_site_root
  always @(site_pin_root[n])
    site_root[n] <= #(site_io_ns[n]) site_pin_root[n];
end
`else
wire fab_root = scan_mode ? scan_clk : fab_clk;
wire [3:0] site_root = scan_mode ? {4{scan_clk}} : site_clk;
`endif


// resets and design inputs
logic [3:0] site_rst_n = 4'b0;
logic fab_rst_n = 1'b0;

// The simulator misses changes that class methods make to signals, so they request reset
// levels here and a module process drives the pins.
logic [3:0] site_rst_request = 4'b0;
logic fab_rst_request = 1'b0;
event reset_pins;

initial forever begin
  @(reset_pins);
  site_rst_n = site_rst_request;
  fab_rst_n = fab_rst_request;
end

// Test mode is entered once, for the rest of a run. The functional clocks are held low before
// scan_mode moves the roots to scan_clk, so no root sees a short pulse. scan_en stays low, which
// leaves every clock gate to its own control.
event test_mode_pins;

initial begin
  @(test_mode_pins);
  functional_clocks_held = 1;
  #(fab_period_ns);
  scan_en = 1'b0;
  scan_mode = 1'b1;
  scan_clock_running = 1;
end

logic [3:0] vec_valid = 4'b0;
logic [3:0] vec_first = 4'b0;
logic [15:0] vec_fail[4];
logic [15:0] vec_mask[4];
wire [3:0] site_status[4];

logic ahb_hsel = 1'b0;
logic [15:0] ahb_haddr = 16'h0;
logic [1:0] ahb_htrans = IDLE;
logic ahb_hwrite = 1'b0;
logic [2:0] ahb_hsize = 3'd2;
logic [31:0] ahb_hwdata = 32'h0;
wire ahb_hready;
wire ahb_hreadyout;
wire ahb_hresp;
wire [31:0] ahb_hrdata;
logic ahb_data_sel = 1'b1;

// the data phase belongs to this slave unless the address phase had HSEL low
assign ahb_hready = ahb_data_sel ? ahb_hreadyout : 1'b1;

fal_top dut (
  .site0_clk(site_clk[0]), .site0_rst_n(site_rst_n[0]),
  .site0_vec_valid(vec_valid[0]), .site0_vec_first(vec_first[0]),
  .site0_vec_fail(vec_fail[0]), .site0_vec_mask(vec_mask[0]), .site0_status(site_status[0]),
  .site1_clk(site_clk[1]), .site1_rst_n(site_rst_n[1]),
  .site1_vec_valid(vec_valid[1]), .site1_vec_first(vec_first[1]),
  .site1_vec_fail(vec_fail[1]), .site1_vec_mask(vec_mask[1]), .site1_status(site_status[1]),
  .site2_clk(site_clk[2]), .site2_rst_n(site_rst_n[2]),
  .site2_vec_valid(vec_valid[2]), .site2_vec_first(vec_first[2]),
  .site2_vec_fail(vec_fail[2]), .site2_vec_mask(vec_mask[2]), .site2_status(site_status[2]),
  .site3_clk(site_clk[3]), .site3_rst_n(site_rst_n[3]),
  .site3_vec_valid(vec_valid[3]), .site3_vec_first(vec_first[3]),
  .site3_vec_fail(vec_fail[3]), .site3_vec_mask(vec_mask[3]), .site3_status(site_status[3]),
  .fab_clk(fab_clk), .fab_rst_n(fab_rst_n),
  .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
  .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
  .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata),
  .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
);

// Values set inside an if or a loop before a task call that waits are lost to the simulator's
// constant propagation when they are read after the block, unless they are struct members.
// Such state is kept in a loop_state_t.
typedef struct {
  int count;
  int stable;
  int last;
  bit flag;
  bit [31:0] value;
} loop_state_t;

// the harness class comes last, its handle is used from here on
typedef class fal_harness;
fal_harness harness;

// models and scoreboard
int streams = 64;
fal_site_model model[4];
fal_scoreboard scoreboard;

// front ends
typedef struct {
  bit valid;
  bit first;
  bit [15:0] fail;
  bit [15:0] mask;
  bit end_of_test;
} fe_vector_t;

fe_vector_t fe_queue[4][$];
// Ungated site edges counted by each front end. A vector driven after edge e is taken by the
// partition at edge e + 2, and a flop of the partition that changes at edge e shows on the
// status pins after edge e + 2.
longint site_edge[4] = '{0, 0, 0, 0};
int fe_driven[4];
int fe_accept_lost[4];
bit fe_watch_accept[4];
bit fe_seen_accept[4];
bit [3:0] fe_status[4];

// idle cycles of the front ends and the AHB master drive zeros instead of random values
bit steady_inputs = 0;


for (genvar n = 0; n < 4; n++) begin : g_front_end
  initial begin
    bit allowed;
    allowed = 0;
    vec_fail[n] = 16'h0;
    vec_mask[n] = 16'h0;
    fe_driven[n] = 0;
    fe_accept_lost[n] = 0;
    fe_watch_accept[n] = 0;
    fe_seen_accept[n] = 0;
    fe_status[n] = 4'h0;
    wait (clocks_ready);
    forever begin
      fe_vector_t v;
      @(posedge site_root[n]);
      site_edge[n]++;
      #(DRIVE_NS);
      v.valid = 0;
      if (allowed && fe_queue[n].size() > 0)
        v = fe_queue[n].pop_front();
      if (v.valid) begin
        vec_valid[n] = 1'b1;
        vec_first[n] = v.first;
        vec_fail[n] = v.fail;
        vec_mask[n] = v.mask;
        // a vector sent as the reset asserts is not accepted
        if (site_rst_n[n]) begin
          fe_driven[n]++;
          model[n].vector_cycle = site_edge[n] + 2;
          model[n].vector(v.first, v.fail, v.mask);
          // a case that knows the vector which the site takes END_OF_TEST with
          if (v.end_of_test)
            model[n].command(cmd_op(OP_END_OF_TEST));
          harness.move_expectations(n);
        end
      end else begin
        // no vector: random contents that the site must ignore
        vec_valid[n] = 1'b0;
        vec_first[n] = steady_inputs ? 1'b0 : 1'($urandom);
        vec_fail[n] = steady_inputs ? 16'h0 : 16'($urandom);
        vec_mask[n] = steady_inputs ? 16'h0 : 16'($urandom);
      end
`ifdef BENCH_IO_TIMED
      #(`BENCH_SITE_SAMPLE_NS - DRIVE_NS);
`endif
      fe_status[n] = site_status[n];
      if (fe_watch_accept[n] && fe_seen_accept[n] && !site_status[n][0])
        fe_accept_lost[n]++;
      if (site_status[n][0])
        fe_seen_accept[n] = 1;
      allowed = site_status[n][0] && site_rst_n[n];
    end
  end
end





// Release timing. A site reset release passes two synchroniser flops and the run flop before
// the partition's status register and then the top's port register can take accept, so the
// status pins stay 0 for at least four site edges after the pin rises. In test mode the reset
// comes straight from the pin: the partition's register takes accept at the first scan_clk edge
// and the port register shows it at the second. No site is stopped in test mode.
for (genvar n = 0; n < 4; n++) begin : g_release_watch
  initial begin
    wait (clocks_ready);
    forever begin
      @(posedge site_rst_n[n]);
      if (scan_mode) begin
        @(posedge site_root[n]);
        #(`BENCH_SITE_SAMPLE_NS);
        harness.check(site_status[n] == 4'h0,
                      $sformatf("site %0d status %b at the first scan_clk edge after its reset release", n, site_status[n]));
        @(posedge site_root[n]);
        #(`BENCH_SITE_SAMPLE_NS);
        harness.check(site_status[n][0] && !site_status[n][1],
                      $sformatf("site %0d status %b at the second scan_clk edge after its reset release", n, site_status[n]));
      end else begin
        for (int edge_count = 1; edge_count <= 4; edge_count++) begin
          @(posedge site_root[n]);
          #(`BENCH_SITE_SAMPLE_NS);
          harness.check(site_status[n] == 4'h0,
                        $sformatf("site %0d status %b at site edge %0d after its reset release", n, site_status[n], edge_count));
        end
      end
    end
  end
end


// a random fail vector: each channel fails with probability per_mille/1000, a few masked
function automatic bit [15:0] random_bits(int per_mille);
  bit [15:0] b = 0;
  for (int c = 0; c < 16; c++)
    if ($urandom_range(999) < per_mille)
      b[c] = 1;
  return b;
endfunction


// AHB-Lite master
typedef struct {
  bit sel;
  bit write;
  bit [1:0] trans;
  bit [2:0] size;
  bit [15:0] addr;
  bit [31:0] wdata;
  bit [31:0] rdata;
  bit resp;
  int waits;
  longint address_cycle;
  longint done_cycle;
} ahb_xfer_t;

longint fab_cycle = 0;
bit ahb_last_ready = 1;
bit ahb_last_resp = 0;
bit [31:0] ahb_last_rdata = 0;
bit ahb_lock = 0;
bit ahb_error_open = 0;
bit fab_reset_checks = 0;

initial begin
  wait (clocks_ready);
  forever begin
    @(posedge fab_root);
    #0.1;
    fab_cycle++;
  end
end

// bus monitor: the sampled values feed the master at the next edge
initial begin
  wait (clocks_ready);
  forever begin
    @(posedge fab_root);
    #(`BENCH_FAB_SAMPLE_NS);
    ahb_last_ready = ahb_hready;
    ahb_last_resp = ahb_hresp;
    ahb_last_rdata = ahb_hrdata;
    if (fab_reset_checks) begin
      if (!fab_rst_n)
        harness.check(ahb_hreadyout === 1'b1, "HREADYOUT low in fabric reset");
      else if (ahb_data_sel) begin
        if (ahb_error_open)
          harness.check(ahb_hresp && ahb_hreadyout, "ERROR response not completed in its second cycle");
        else if (ahb_hresp)
          harness.check(!ahb_hreadyout, "ERROR response without its first wait cycle");
        ahb_error_open = ahb_hresp && !ahb_hreadyout;
      end
    end
  end
end




// The master runs one batch at a time in its own process, so its loop exists once in the
// simulator. With now = 1 the first address phase goes out in the current cycle, which the
// caller has entered at DRIVE_NS after an edge.
ahb_xfer_t ahb_batch[$];
bit ahb_batch_now = 0;
bit ahb_batch_done = 0;
event ahb_start;


initial begin
  wait (clocks_ready);
  forever begin
    int next;
    int address;
    int data;
    @(ahb_start);
    next = 0;
    address = -1;
    data = -1;
    if (!ahb_batch_now) begin
      @(posedge fab_root);
      #(DRIVE_NS);
    end
    forever begin
      if (ahb_last_ready) begin
        if (data >= 0) begin
          ahb_batch[data].rdata = ahb_last_rdata;
          ahb_batch[data].resp = ahb_last_resp;
          ahb_batch[data].done_cycle = fab_cycle - 1;
        end
        data = address;
        ahb_data_sel = (data >= 0) ? ahb_batch[data].sel : 1'b1;
        address = -1;
        if (next < ahb_batch.size()) begin
          address = next;
          next++;
        end
      end else if (data >= 0) begin
        ahb_batch[data].waits++;
      end
      if (address >= 0) begin
        ahb_hsel = ahb_batch[address].sel;
        ahb_haddr = ahb_batch[address].addr;
        ahb_htrans = ahb_batch[address].trans;
        ahb_hwrite = ahb_batch[address].write;
        ahb_hsize = ahb_batch[address].size;
        ahb_batch[address].address_cycle = fab_cycle;
      end else begin
        ahb_hsel = 1'b1;
        ahb_htrans = IDLE;
        ahb_hwrite = 1'b0;
        ahb_haddr = steady_inputs ? 16'h0 : 16'($urandom);
        ahb_hsize = 3'd2;
      end
      ahb_hwdata = (data >= 0 && ahb_batch[data].write) ? ahb_batch[data].wdata :
                   steady_inputs ? 32'h0 : 32'($urandom);
      if (address < 0 && data < 0)
        break;
      @(posedge fab_root);
      #(DRIVE_NS);
    end
    ahb_batch_done = 1;
  end
end







// mailbox: wait until free, write, wait until taken, then tell the model
bit site_stopped_by_bench[4] = '{0, 0, 0, 0};




// fail memory reader
int fm_rptr = 0;
int fm_records_read = 0;
bit fm_reader_on = 0;
int fm_burst_limit = 256;
int burst_rate_pct = -1;


bit fm_reader_busy = 0;

initial begin
  wait (clocks_ready);
  forever begin
    harness.fab_wait(16);
    if (fm_reader_on) begin
      fm_reader_busy = 1;
      harness.fm_read_out(512);
      fm_reader_busy = 0;
    end
  end
end









// start of every run: all domains in reset, then released
int watchdog_us = 4000;



initial begin
  wait (clocks_ready);
  #(watchdog_us * 1000.0);
  $display("BENCH FAIL watchdog after %0d us", watchdog_us);
  $finish;
end

// Helpers of every run. They sit in a class because the simulator keeps class methods out of
// line, where tasks would be copied into every caller.
class fal_harness;

  task automatic set_site_reset(bit [3:0] sites, bit level);
    for (int n = 0; n < 4; n++)
      if (sites[n])
        site_rst_request[n] = level;
    -> reset_pins;
    #0;
  endtask

  task automatic set_fab_reset(bit level);
    fab_rst_request = level;
    -> reset_pins;
    #0;
  endtask

  task automatic enter_test_mode();
    -> test_mode_pins;
    wait (scan_clock_running);
    fab_wait(2);
  endtask

  // a failure already printed is only counted again
  function automatic void check(bit condition, string text);
    if (!condition) begin
      errors++;
      if (!failures_printed.exists(text) && failures_printed.num() < 40)
        $display("BENCH FAIL %0.1f ns: %s", $realtime, text);
      failures_printed[text] = 1;
    end
  endfunction

  task automatic move_expectations(int n);
    while (model[n].expected.size() > 0)
      scoreboard.add(model[n].expected.pop_front());
  endtask

  task automatic site_wait(int n, int cycles);
    repeat (cycles) @(posedge site_root[n]);
    #(DRIVE_NS);
  endtask

  task automatic site_wait_idle(int n);
    while (fe_queue[n].size() > 0)
      @(posedge site_root[n]);
    site_wait(n, 12);
  endtask

  task automatic wait_queues_empty(bit [3:0] sites = 4'hF);
    for (int n = 0; n < 4; n++)
      if (sites[n])
        while (fe_queue[n].size() > 0)
          @(posedge site_root[n]);
  endtask

  task automatic push_vector(int n, bit first, bit [15:0] fail, bit [15:0] mask);
    fe_vector_t v;
    v.valid = 1;
    v.first = first;
    v.fail = fail;
    v.mask = mask;
    v.end_of_test = 0;
    fe_queue[n].push_back(v);
  endtask

  task automatic push_window(int n, int cycles, int per_mille);
    for (int t = 0; t < cycles; t++)
      push_vector(n, t == 0, random_bits(per_mille), random_bits(60));
  endtask

  task automatic ahb_acquire();
    while (ahb_lock)
      @(posedge fab_root);
    ahb_lock = 1;
  endtask

  task automatic ahb_release();
    ahb_lock = 0;
  endtask

  function automatic ahb_xfer_t ahb_make(bit write, bit [15:0] addr, bit [31:0] wdata = 0,
                                        bit [1:0] trans = NONSEQ, bit [2:0] size = 3'd2, bit sel = 1);
    ahb_xfer_t x;
    x.sel = sel;
    x.write = write;
    x.trans = trans;
    x.size = size;
    x.addr = addr;
    x.wdata = wdata;
    x.rdata = 0;
    x.resp = 0;
    x.waits = 0;
    x.address_cycle = 0;
    x.done_cycle = 0;
    return x;
  endfunction

  task automatic ahb_run(ref ahb_xfer_t x[$], input bit now = 0);
    ahb_batch = x;
    ahb_batch_now = now;
    ahb_batch_done = 0;
    -> ahb_start;
    wait (ahb_batch_done);
    x = ahb_batch;
  endtask

  task automatic ahb_read(input bit [15:0] addr, output bit [31:0] data, output bit resp, output int waits);
    ahb_xfer_t x[$];
    ahb_acquire();
    x.push_back(ahb_make(0, addr));
    ahb_run(x);
    ahb_release();
    data = x[0].rdata;
    resp = x[0].resp;
    waits = x[0].waits;
  endtask

  task automatic ahb_write(input bit [15:0] addr, input bit [31:0] wdata, output bit resp);
    ahb_xfer_t x[$];
    ahb_acquire();
    x.push_back(ahb_make(1, addr, wdata));
    ahb_run(x);
    ahb_release();
    resp = x[0].resp;
    // FM_RPTR writes wait two cycles while the write data is checked
    check(x[0].waits == (addr == ADDR_FM_RPTR ? 2 : 0) + (resp ? 1 : 0),
          $sformatf("write to %04h took %0d wait states", addr, x[0].waits));
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] data);
    bit resp;
    int waits;
    ahb_read(addr, data, resp, waits);
    check(!resp, $sformatf("read of %04h got ERROR", addr));
    check(waits == 0, $sformatf("read of %04h took %0d wait states", addr, waits));
  endtask

  task automatic reg_write(input bit [15:0] addr, input bit [31:0] data);
    bit resp;
    ahb_write(addr, data, resp);
    check(!resp, $sformatf("write of %08h to %04h got ERROR", data, addr));
  endtask

  task automatic stat_read(input int site, input int k, output bit [31:0] data);
    bit resp;
    int waits;
    ahb_read(addr_stat(site, k), data, resp, waits);
    check(!resp, $sformatf("read of STAT %0d %0d got ERROR", site, k));
    check(waits == 2, $sformatf("read of STAT %0d %0d took %0d wait states", site, k, waits));
  endtask

  task automatic fab_wait(int cycles);
    repeat (cycles) @(posedge fab_root);
    #(DRIVE_NS);
  endtask

  task automatic mbox_wait_free(int site, int limit, output bit ok);
    loop_state_t state;
    state.flag = 0;
    state.count = 0;
    while (state.count < limit) begin
      reg_read(addr_mbox(site), state.value);
      if (!state.value[0]) begin
        state.flag = 1;
        break;
      end
      state.count++;
    end
    ok = state.flag;
  endtask

  task automatic mbox_send(int site, bit [31:0] cmd);
    bit resp;
    bit ok;
    mbox_wait_free(site, 40, ok);
    check(ok, $sformatf("MBOX %0d still busy before a command", site));
    ahb_write(addr_mbox(site), cmd, resp);
    check(!resp, $sformatf("MBOX %0d write %08h got ERROR", site, cmd));
    if (resp)
      return;
    // the site takes a command within 4 fabric cycles plus 4 site cycles
    mbox_wait_free(site, 12, ok);
    check(ok, $sformatf("MBOX %0d command %08h not taken in time", site, cmd));
    model[site].command(cmd);
  endtask

  // the same command to several sites, written together
  task automatic mbox_send_all(bit [31:0] cmd[4], bit [3:0] sites);
    bit resp;
    bit ok;
    for (int n = 0; n < 4; n++)
      if (sites[n]) begin
        ahb_write(addr_mbox(n), cmd[n], resp);
        check(!resp, $sformatf("MBOX %0d write %08h got ERROR", n, cmd[n]));
      end
    for (int n = 0; n < 4; n++)
      if (sites[n]) begin
        mbox_wait_free(n, 12, ok);
        check(ok, $sformatf("MBOX %0d command %08h not taken in time", n, cmd[n]));
        model[n].command(cmd[n]);
      end
  endtask

  // Reads up to max_records written slots in bursts that never cross a 1 KB boundary, and
  // frees each burst after reading it.
  task automatic fm_read_out(int max_records = 8192);
    bit [31:0] value;
    int wptr;
    int available;
    reg_read(ADDR_FM_WPTR, value);
    wptr = value[12:0];
    check(value[31:13] == 0, $sformatf("FM_WPTR reads %08h", value));
    available = (wptr - fm_rptr + 8192) % 8192;
    check(available <= 4096, $sformatf("FM_WPTR %0d is %0d ahead of FM_RPTR %0d", wptr, available, fm_rptr));
    if (available > max_records)
      available = max_records;
    while (available > 0) begin
      ahb_xfer_t x[$];
      int slot = fm_rptr % 4096;
      int count = 256 - (slot % 256);
      if (count > available)
        count = available;
      if (count > fm_burst_limit)
        count = fm_burst_limit;
      for (int i = 0; i < count; i++)
        x.push_back(ahb_make(0, ADDR_WINDOW + 16'(4 * (slot + i)), 0, i == 0 ? NONSEQ : SEQ));
      ahb_acquire();
      ahb_run(x);
      ahb_release();
      if (count == 256) begin
        int rate = 100 * (count - 1) / int'(x[count - 1].done_cycle - x[0].done_cycle);
        if (burst_rate_pct < 0 || rate < burst_rate_pct)
          burst_rate_pct = rate;
      end
      for (int i = 0; i < count; i++) begin
        check(!x[i].resp, $sformatf("fail memory read of slot %0d got ERROR", slot + i));
        check(x[i].waits == (i == 0 ? 2 : 0),
              $sformatf("fail memory read of slot %0d (%s) took %0d wait states", slot + i, i == 0 ? "NONSEQ" : "SEQ", x[i].waits));
        scoreboard.observe(x[i].rdata);
      end
      fm_rptr = (fm_rptr + count) % 8192;
      fm_records_read += count;
      available -= count;
      reg_write(ADDR_FM_RPTR, 32'(fm_rptr));
    end
    check_pointers();
  endtask

  // FM_COUNT read two cycles after FM_WPTR may count up to two more merges
  task automatic check_pointers();
    ahb_xfer_t x[$];
    int count;
    x.push_back(ahb_make(0, ADDR_FM_WPTR));
    x.push_back(ahb_make(0, ADDR_FM_RPTR));
    x.push_back(ahb_make(0, ADDR_FM_COUNT));
    ahb_acquire();
    ahb_run(x);
    ahb_release();
    count = (x[0].rdata[12:0] - x[1].rdata[12:0] + 8192) % 8192;
    check(x[1].rdata == fm_rptr, $sformatf("FM_RPTR reads %0d, %0d freed", x[1].rdata, fm_rptr));
    check(x[2].rdata >= count && x[2].rdata <= count + 2 && x[2].rdata <= 4096,
          $sformatf("FM_COUNT %0d with FM_WPTR %0d and FM_RPTR %0d", x[2].rdata, x[0].rdata, x[1].rdata));
  endtask

  task automatic fm_reader_stop();
    fm_reader_on = 0;
    while (fm_reader_busy)
      @(posedge fab_root);
  endtask

  // the fail memory is read out until it stays empty with every site drained
  task automatic fm_read_until_quiet(int quiet_cycles = 400);
    loop_state_t state;
    state.stable = 0;
    state.last = -1;
    state.count = 0;
    while (state.stable < quiet_cycles && state.count < 20000) begin
      fm_read_out();
      reg_read(ADDR_FM_WPTR, state.value);
      if (state.value[12:0] == state.last && state.value[12:0] == fm_rptr)
        state.stable += 20;
      else
        state.stable = 0;
      state.last = state.value[12:0];
      fab_wait(20);
      state.count++;
    end
    check(state.stable >= quiet_cycles, $sformatf("fail memory never went quiet (FM_WPTR %0d, %0d read)",
                                                  state.value[12:0], fm_rptr));
  endtask

  // configuration: a random chain map for the streams in use, random capture table
  task automatic configure_site(int n, int interleave, int min_length, int max_length,
                                int keep_reset_per_mille = 100, bit capture = 1);
    mbox_send(n, cmd_set_interleave(interleave));
    for (int d = 0; d < 4 && capture; d++)
      mbox_send(n, cmd_set_capture(d, $urandom_range(3)));
    for (int s = 0; s < 16 * interleave; s++)
      if ($urandom_range(999) >= keep_reset_per_mille)
        mbox_send(n, cmd_set_stream(s, $urandom_range(3), $urandom_range(max_length, min_length)));
  endtask

  // every site gets the same kind of configuration, written to all four mailboxes at once
  task automatic configure_all(int interleave, int min_length, int max_length, bit [3:0] sites = 4'hF,
                               int skip_stream = -1, int max_domain = 3);
    bit [31:0] cmd[4];
    for (int n = 0; n < 4; n++)
      cmd[n] = cmd_set_interleave(interleave);
    mbox_send_all(cmd, sites);
    for (int d = 0; d < 4; d++) begin
      for (int n = 0; n < 4; n++)
        cmd[n] = cmd_set_capture(d, $urandom_range(3));
      mbox_send_all(cmd, sites);
    end
    for (int s = 0; s < 16 * interleave; s++) begin
      if (s == skip_stream)
        continue;
      for (int n = 0; n < 4; n++)
        cmd[n] = cmd_set_stream(s, $urandom_range(max_domain), $urandom_range(max_length, min_length));
      mbox_send_all(cmd, sites);
    end
  endtask

  task automatic end_of_test(int n);
    site_wait_idle(n);
    mbox_send(n, cmd_op(OP_END_OF_TEST));
  endtask

  task automatic end_of_test_all(bit [3:0] sites = 4'hF);
    bit [31:0] cmd[4];
    for (int n = 0; n < 4; n++) begin
      cmd[n] = cmd_op(OP_END_OF_TEST);
      if (sites[n])
        site_wait_idle(n);
    end
    mbox_send_all(cmd, sites);
  endtask

  task automatic wait_drained(int n, int limit = 4000);
    loop_state_t state;
    // the STAT copy may trail the site by 24 fabric cycles
    fab_wait(30);
    state.flag = 0;
    state.count = 0;
    while (state.count < limit) begin
      stat_read(n, 0, state.value);
      if (state.value[4]) begin
        state.flag = 1;
        break;
      end
      fab_wait(8);
      state.count++;
    end
    check(state.flag, $sformatf("site %0d never drained", n));
  endtask

  // STAT words against the model once the site has drained and the copies have settled
  task automatic check_stats(int n, bit exact);
    bit [31:0] s[8];
    wait_drained(n);
    fab_wait(40);
    for (int k = 0; k < 8; k++)
      stat_read(n, k, s[k]);
    check(s[0][0] == 1, $sformatf("site %0d STAT0 %08h: accept clear", n, s[0]));
    check(s[0][1] == 0, $sformatf("site %0d STAT0 %08h: stopped set", n, s[0]));
    check(s[0][2] == 0, $sformatf("site %0d STAT0 %08h: in reset set", n, s[0]));
    check(s[0][3] == model[n].window_open, $sformatf("site %0d STAT0 %08h: window open should be %0d", n, s[0], model[n].window_open));
    check(s[0][5] == model[n].command_error, $sformatf("site %0d STAT0 %08h: command error should be %0d", n, s[0], model[n].command_error));
    check(s[0][31:16] == 16'(model[n].stat_pattern()),
          $sformatf("site %0d STAT0 pattern %0d, model %0d", n, s[0][31:16], model[n].stat_pattern()));
    check(s[1][15:0] == 16'(model[n].vectors), $sformatf("site %0d STAT1 vectors %0d, model %0d", n, s[1][15:0], 16'(model[n].vectors)));
    check(s[2][15:0] == 16'(model[n].fails_seen) || s[2][15:0] == 16'(model[n].fails_seen + model[n].overrun_fails),
          $sformatf("site %0d STAT2 fails %0d, model %0d", n, s[2][15:0], 16'(model[n].fails_seen)));
    if (exact) begin
      check(s[3][15:0] == 16'(model[n].records), $sformatf("site %0d STAT3 records %0d, model %0d", n, s[3][15:0], 16'(model[n].records)));
      check(s[4][15:0] == 0, $sformatf("site %0d STAT4 lost words %0d", n, s[4][15:0]));
    end
    check(s[5][15:0] == 16'(model[n].unframed), $sformatf("site %0d STAT5 unframed %0d, model %0d", n, s[5][15:0], 16'(model[n].unframed)));
    check(s[5][31:16] == 16'(model[n].overrun), $sformatf("site %0d STAT5 overrun %0d, model %0d", n, s[5][31:16], 16'(model[n].overrun)));
    check(s[6][2:0] == 3'(model[n].interleave), $sformatf("site %0d STAT6 interleave %0d, model %0d", n, s[6][2:0], model[n].interleave));
    check(s[6][15:8] == 8'(streams), $sformatf("site %0d STAT6 streams %0d", n, s[6][15:8]));
    check(s[7] == 0, $sformatf("site %0d STAT7 %08h", n, s[7]));
  endtask

  task automatic bench_start();
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    for (int n = 0; n < 4; n++)
      site_phase_ns[n] = 0.9 * n + $urandom_range(1000) * period_ns / 1000.0;
    scoreboard = new();
    for (int n = 0; n < 4; n++)
      model[n] = new(n, streams);
    $display("bench: test %s, site period %0.3f ns, phases %0.3f %0.3f %0.3f %0.3f ns",
             test_name, period_ns, site_phase_ns[0], site_phase_ns[1], site_phase_ns[2], site_phase_ns[3]);
    clocks_ready = 1;

    // every domain in reset together, which also empties the record FIFOs
    fab_wait(12);
    set_site_reset(4'hF, 1'b1);
    $display("bench: site resets first released at %0.3f ns", $realtime);
    fab_wait(3);
    set_fab_reset(1'b1);
    fab_reset_checks = 1;
    // the STAT copies refresh within 24 fabric cycles
    fab_wait(40);
    begin
      bit [31:0] value;
      reg_read(ADDR_ID, value);
      check(value == ID_VALUE, $sformatf("ID reads %08h", value));
      stat_read(0, 6, value);
      streams = value[15:8];
      check(streams >= 32 && streams <= 96 && streams % 16 == 0, $sformatf("STAT6 gives STREAMS %0d", streams));
      for (int n = 0; n < 4; n++)
        model[n].streams = streams;
      $display("bench: STREAMS %0d", streams);
    end
    for (int n = 0; n < 4; n++) begin
      int i;
      for (i = 0; i < 50 && !fe_status[n][0]; i++)
        site_wait(n, 1);
      check(fe_status[n][0], $sformatf("site %0d never accepts after reset", n));
    end
  endtask

  task automatic bench_finish();
    if (scoreboard.errors > 0)
      errors += scoreboard.errors;
    $display("bench: %0d records read, %0d expected, %0d matched", fm_records_read,
             scoreboard.expected_count(), scoreboard.seen_count());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

endclass

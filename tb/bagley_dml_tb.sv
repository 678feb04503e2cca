`timescale 1ns/1ps

// Self-checking bench of bagley_dml at its ports, one run per +test=NAME
module bagley_dml_tb;

  import dml_pkg::*;

  // Geometry and limits
  localparam int BAND_BEATS = PASSES * BEATS_PER_PASS;
  localparam int BAND_WORDS = PIXELS;
  localparam int MAX_BANDS = 8;
  localparam int MAX_REGS = 256;
  localparam real FS_PERIOD = 10.0;
  localparam real HCLK_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real MIN_RATE = 0.98333;

  // Run sizes
  localparam int WORKLOAD_BANDS = 3;
  localparam int MIDDLE_PASS = 1;
  localparam int SWEEP_WINDOW = 600;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BAND_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_ABORT_COUNT = 12'h010;
  localparam logic [11:0] ADDR_STALL_COUNT = 12'h014;
  localparam logic [11:0] ADDR_SCHED0 = 12'h020;
  localparam logic [11:0] ADDR_SCHED1 = 12'h024;
  localparam logic [11:0] ADDR_RANGE = 12'h030;
  localparam logic [11:0] ADDR_PHASE_OFFSET = 12'h040;
  localparam logic [11:0] ADDR_WEIGHTS = 12'h050;
  localparam logic [11:0] ADDR_REF_SLOT = 12'h054;
  localparam logic [11:0] ADDR_DIST_OFFSET = 12'h058;
  localparam logic [11:0] ADDR_AMP_THRESHOLD = 12'h05C;
  localparam logic [11:0] ADDR_RESID_THRESHOLD = 12'h060;
  localparam logic [11:0] ADDR_LATTICE = 12'h100;

  localparam logic [31:0] ID_VALUE = {16'h444C, 8'h03, 8'(NCAND)};
  localparam logic [31:0] SCHED0_RESET = 32'hD951_C840;
  localparam logic [31:0] SCHED1_RESET = 32'h0000_EA62;

  // STATUS bits
  localparam int ST_IDLE = 0;
  localparam int ST_ACCUMULATING = 1;
  localparam int ST_READOUT = 2;
  localparam int ST_TAG_ERROR = 8;
  localparam int ST_ABORTED = 9;

  // AHB-Lite encodings
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALFWORD = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_RESET = 2;

  // Scoreboard band kinds
  localparam int MODE_FULL = 0;
  localparam int MODE_PREFIX = 1;

  // Sink behaviours
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_STOP = 1;
  localparam int SINK_EVERY = 2;
  localparam int SINK_RANDOM = 3;
  localparam int SINK_MISS = 4;
  localparam int SINK_TEST = 5;

  // Tag error kinds and places
  localparam int KIND_WRONG_INDEX = 0;
  localparam int KIND_MISSING_START = 1;
  localparam int KIND_EXTRA_START = 2;
  localparam int AT_FIRST = 0;
  localparam int AT_MIDDLE = 1;
  localparam int AT_LAST = 2;

  // Ports
  logic fs_clk;
  logic fs_rst_n;
  logic fs_valid;
  logic fs_ready;
  logic [47:0] fs_data;
  logic [4:0] fs_tag;
  logic out_valid;
  logic out_ready;
  logic [31:0] out_data;
  logic core_clk;
  logic core_rst_n;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Single slave on the bus
  assign hready = hreadyout;

  bagley_dml dut (
    .fs_clk(fs_clk),
    .fs_rst_n(fs_rst_n),
    .fs_valid(fs_valid),
    .fs_ready(fs_ready),
    .fs_data(fs_data),
    .fs_tag(fs_tag),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  real core_period = 8.888;
  bit failed = 1'b0;
  bit checks_on = 1'b0;

  // Test session: hclk stopped, output taken by the capture check
  bit hclk_stop = 1'b0;
  bit test_session = 1'b0;
  bit test_ready = 1'b0;

  // Case data
  logic [31:0] size_mem [0:2];
  logic [43:0] reg_mem [0:MAX_REGS-1];
  logic [55:0] beat_mem [0:MAX_BANDS*BAND_BEATS-1];
  logic [31:0] expect_mem [0:MAX_BANDS*BAND_WORDS-1];
  string case_name = "";
  int reg_count = 0;
  int case_bands = 0;

  // Expected register contents, by word address
  logic [31:0] shadow [0:1023];
  int aborts_expected = 0;

  // Reset times
  real core_reset_at = 0.0;
  real core_release_at = 0.0;
  real fs_reset_at = 0.0;
  real fs_release_at = 0.0;
  real hreset_at = 0.0;

  // Frame-store driver state
  int drv_serial = 0;
  int drv_done = 0;
  bit drv_abort = 1'b0;
  bit drv_immediate = 1'b0;
  bit gap_mode = 1'b0;
  int beats_total = 0;
  int meas_count = 0;
  real meas_first = 0.0;
  real meas_last = 0.0;

  // Sink state
  int sink_mode = SINK_STOP;
  int sink_period = 1;
  int sink_phase = 0;
  int sink_duty = 100;
  int sink_block = 0;
  int sink_window = 0;

  // Scoreboard
  int sb_band [$];
  int sb_mode [$];
  int sb_limit [$];
  int sb_pos = 0;
  int sb_complete = 0;
  int bands_cleared = 0;
  int words_total = 0;

  // AHB master results
  real ahb_addr_time = 0.0;
  int ahb_waits = 0;

  logic [31:0] rng_state = 32'h1;

  // Failure and random numbers

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    failed = 1'b1;
    $finish;
    // Hold the caller so that nothing after a failure runs on in the same time step
    forever #1000.0;
  endtask

  function automatic logic [31:0] random32();
    logic [31:0] x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    return x;
  endfunction

  function automatic int random_below(input int n);
    return int'(random32() % 32'(n));
  endfunction

  // Clocks at unrelated phases

  initial begin : core_clock
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.888;
    #1.37;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin : fs_clock
    fs_clk = 1'b0;
    #3.11;
    forever begin
      fs_clk = 1'b1;
      #(FS_PERIOD / 2.0);
      fs_clk = 1'b0;
      #(FS_PERIOD / 2.0);
    end
  end

  // hclk_stop holds hclk low, as the tester does around scan_en changes
  initial begin : ahb_clock
    hclk = 1'b0;
    #6.53;
    forever begin
      hclk = !hclk_stop;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // Rising edges of hclk, for accesses placed at a chosen phase of core_clk
  int hclk_rises = 0;

  initial begin : hclk_counter
    forever begin
      @(posedge hclk);
      hclk_rises++;
    end
  end

  // Register map helpers

  function automatic bit is_lattice(input logic [11:0] addr);
    int k;
    if (addr < ADDR_LATTICE || addr[1:0] != 2'b00 || addr[3:2] == 2'd3) return 1'b0;
    k = int'(addr[11:4]) - int'(ADDR_LATTICE[11:4]);
    return k < NCAND;
  endfunction

  function automatic bit is_cfg(input logic [11:0] addr);
    case (addr)
      ADDR_SCHED0, ADDR_SCHED1, ADDR_RANGE, ADDR_RANGE + 12'd4, ADDR_RANGE + 12'd8,
      ADDR_PHASE_OFFSET, ADDR_PHASE_OFFSET + 12'd4, ADDR_PHASE_OFFSET + 12'd8,
      ADDR_WEIGHTS, ADDR_REF_SLOT, ADDR_DIST_OFFSET, ADDR_AMP_THRESHOLD, ADDR_RESID_THRESHOLD:
        return 1'b1;
      default:
        return is_lattice(addr);
    endcase
  endfunction

  function automatic logic [31:0] reg_mask(input logic [11:0] addr);
    case (addr)
      ADDR_CTRL: return 32'h0000_0001;
      ADDR_SCHED0: return 32'hFFFF_FFFF;
      ADDR_SCHED1: return 32'h0000_FFFF;
      ADDR_WEIGHTS: return 32'h07FF_FFFF;
      ADDR_REF_SLOT: return 32'h0000_0003;
      ADDR_AMP_THRESHOLD: return 32'h0000_0FFF;
      ADDR_RESID_THRESHOLD: return 32'hFFFF_FFFF;
      default: return is_lattice(addr) ? 32'h0003_FFFF : 32'h0000_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] addr);
    case (addr)
      ADDR_SCHED0: return SCHED0_RESET;
      ADDR_SCHED1: return SCHED1_RESET;
      ADDR_RESID_THRESHOLD: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [11:0] lattice_addr(input int k, input int s);
    return ADDR_LATTICE + 12'(16 * k + 4 * s);
  endfunction

  int cfg_list [$];

  task automatic build_cfg_list();
    cfg_list.delete();
    for (int a = 0; a < 4096; a += 4) if (is_cfg(12'(a))) cfg_list.push_back(a);
  endtask

  task automatic shadow_reset();
    for (int w = 0; w < 1024; w++) shadow[w] = reset_value(12'(4 * w));
    aborts_expected = 0;
  endtask

  // Vectors

  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail({"missing vector file ", path});
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string dir;
    int beat_count;
    int word_count;
    dir = {case_root, "/", name};
    require_file({dir, "/sizes.hex"});
    require_file({dir, "/regs.hex"});
    require_file({dir, "/beats.hex"});
    require_file({dir, "/expect.hex"});
    $readmemh({dir, "/sizes.hex"}, size_mem);
    reg_count = int'(size_mem[0]);
    beat_count = int'(size_mem[1]);
    word_count = int'(size_mem[2]);
    if (reg_count > MAX_REGS) fail($sformatf("case %s: %0d register writes, more than %0d", name, reg_count, MAX_REGS));
    if (beat_count % BAND_BEATS != 0 || beat_count == 0) fail($sformatf("case %s: %0d beats is not whole bands", name, beat_count));
    case_bands = beat_count / BAND_BEATS;
    if (case_bands > MAX_BANDS) fail($sformatf("case %s: %0d bands, more than %0d", name, case_bands, MAX_BANDS));
    if (word_count != case_bands * BAND_WORDS) fail($sformatf("case %s: %0d words for %0d bands", name, word_count, case_bands));
    for (int i = 0; i < beat_count; i++) beat_mem[i] = 'x;
    for (int i = 0; i < word_count; i++) expect_mem[i] = 'x;
    $readmemh({dir, "/regs.hex"}, reg_mem);
    $readmemh({dir, "/beats.hex"}, beat_mem);
    $readmemh({dir, "/expect.hex"}, expect_mem);
    for (int i = 0; i < beat_count; i++) begin
      int j;
      logic [4:0] tag;
      j = i % BAND_BEATS;
      tag = {j % BEATS_PER_PASS == 0, 4'(j / BEATS_PER_PASS)};
      if ($isunknown(beat_mem[i]) || beat_mem[i][55:53] != 3'b000 || beat_mem[i][52:48] != tag)
        fail($sformatf("case %s: beat %0d has tag %h, expected %h", name, i, beat_mem[i][52:48], tag));
    end
    for (int i = 0; i < word_count; i++) begin
      int p;
      p = i % BAND_WORDS;
      if ($isunknown(expect_mem[i]) || expect_mem[i][31] != (p == BAND_WORDS - 1) || expect_mem[i][30] != (p == 0))
        fail($sformatf("case %s: expected word %0d has flags %b", name, i, expect_mem[i][31:30]));
    end
    case_name = name;
    $display("check vectors %s: %0d register writes, %0d bands: ok", name, reg_count, case_bands);
  endtask

  // A band whose first word differs from band b's, so that an aborted prefix can be told apart
  function automatic int other_band(input int b);
    for (int i = 1; i < case_bands; i++) begin
      int c;
      c = (b + i) % case_bands;
      if (expect_mem[c * BAND_WORDS] != expect_mem[b * BAND_WORDS]) return c;
    end
    return -1;
  endfunction

  // AHB-Lite master

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    haddr = 12'h0;
    hsize = SIZE_WORD;
  endtask

  // One transfer. at_negedge: the caller stands on a falling edge of hclk already.
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input logic [1:0] trans, input bit select,
                              input bit at_negedge, output int resp, output logic [31:0] rdata);
    bit error_cycle;
    int waits;
    if (!at_negedge) @(negedge hclk);
    hsel = select;
    haddr = addr;
    htrans = trans;
    hwrite = write;
    hsize = size;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        bus_idle();
        resp = RESP_RESET;
        rdata = 32'h0;
        return;
      end
      if (hready) break;
      waits++;
      if (waits > 64) fail("AHB address phase never accepted");
    end
    ahb_addr_time = $realtime;
    @(negedge hclk);
    bus_idle();
    hwdata = write ? wdata : random32();
    waits = 0;
    error_cycle = 1'b0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        resp = RESP_RESET;
        rdata = 32'h0;
        ahb_waits = waits;
        return;
      end
      if (hreadyout) break;
      if (error_cycle) fail($sformatf("AHB ERROR to %h kept hreadyout low after its first cycle", addr));
      error_cycle = hresp;
      waits++;
      if (waits > 64) fail($sformatf("AHB access to %h never completes", addr));
    end
    if (hresp && !error_cycle) fail($sformatf("AHB ERROR to %h without its first cycle", addr));
    if (!hresp && error_cycle) fail($sformatf("AHB response to %h dropped hresp after an ERROR cycle", addr));
    resp = hresp ? RESP_ERROR : RESP_OKAY;
    rdata = hrdata;
    ahb_waits = waits;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output int resp, output logic [31:0] data);
    ahb_transfer(1'b0, addr, 32'h0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 1'b0, resp, data);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, output int resp);
    logic [31:0] unused;
    ahb_transfer(1'b1, addr, data, SIZE_WORD, TRANS_NONSEQ, 1'b1, 1'b0, resp, unused);
  endtask

  function automatic string resp_name(input int resp);
    return resp == RESP_OKAY ? "OKAY" : resp == RESP_ERROR ? "ERROR" : "reset";
  endfunction

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    ahb_read(addr, resp, data);
    if (resp != RESP_OKAY) fail($sformatf("read of %h got %s", addr, resp_name(resp)));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_value(addr, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  // Write and check the response; an OKAY write of CTRL or a CFG register updates the shadow
  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input int expected, input string what);
    int resp;
    ahb_write(addr, data, resp);
    if (resp != expected)
      fail($sformatf("%s: write of %h to %h got %s, expected %s", what, data, addr, resp_name(resp), resp_name(expected)));
    if (resp == RESP_OKAY && (addr == ADDR_CTRL || is_cfg(addr))) shadow[addr[11:2]] = data & reg_mask(addr);
  endtask

  task automatic read_error(input logic [11:0] addr, input logic [2:0] size, input string what);
    int resp;
    logic [31:0] data;
    ahb_transfer(1'b0, addr, 32'h0, size, TRANS_NONSEQ, 1'b1, 1'b0, resp, data);
    if (resp != RESP_ERROR) fail($sformatf("%s: read of %h size %0d got %s, expected ERROR", what, addr, size, resp_name(resp)));
  endtask

  task automatic write_error(input logic [11:0] addr, input logic [31:0] value, input logic [2:0] size, input string what);
    int resp;
    logic [31:0] data;
    ahb_transfer(1'b1, addr, value, size, TRANS_NONSEQ, 1'b1, 1'b0, resp, data);
    if (resp != RESP_ERROR) fail($sformatf("%s: write to %h size %0d got %s, expected ERROR", what, addr, size, resp_name(resp)));
  endtask

  // Sizes and offsets that are served: reads of a byte, of a halfword with haddr[0] low and of an
  // aligned word, and aligned word writes
  function automatic bit access_fits(input bit write, input logic [2:0] size, input logic [1:0] offset);
    if (write) return size == SIZE_WORD && offset == 2'b00;
    case (size)
      SIZE_BYTE: return 1'b1;
      SIZE_HALFWORD: return !offset[0];
      SIZE_WORD: return offset == 2'b00;
      default: return 1'b0;
    endcase
  endfunction

  // A byte or halfword read, served with the whole word
  task automatic read_narrow(input logic [11:0] addr, input logic [2:0] size, input logic [31:0] value, input string what);
    int resp;
    logic [31:0] data;
    ahb_transfer(1'b0, addr, 32'h0, size, TRANS_NONSEQ, 1'b1, 1'b0, resp, data);
    if (resp != RESP_OKAY || data !== value)
      fail($sformatf("%s: read of %h size %0d got %s %h, expected OKAY %h", what, addr, size, resp_name(resp), data, value));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_value(ADDR_STATUS, status);
  endtask

  // CTRL and every CFG register against the shadow
  task automatic check_registers(input string what);
    read_expect(ADDR_CTRL, shadow[ADDR_CTRL[11:2]], what);
    foreach (cfg_list[i]) read_expect(12'(cfg_list[i]), shadow[cfg_list[i] >> 2], what);
    $display("check %s: CTRL and %0d configuration registers hold their values: ok", what, cfg_list.size());
  endtask

  task automatic apply_config();
    for (int i = 0; i < reg_count; i++)
      write_expect(reg_mem[i][43:32], reg_mem[i][31:0], RESP_OKAY, {"configuration of ", case_name});
  endtask

  task automatic enable_lane();
    write_expect(ADDR_CTRL, 32'h1, RESP_OKAY, "enable");
  endtask

  task automatic wait_idle(input real limit_ns, input string what);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
      read_status(status);
      if (status[ST_IDLE]) break;
      if ($realtime - start > limit_ns) fail($sformatf("%s: lane not idle after %0.0f ns (STATUS %h)", what, limit_ns, status));
    end
  endtask

  task automatic check_abort_status(input bit tag_error, input string what);
    logic [31:0] status;
    read_status(status);
    if (!status[ST_ABORTED] || status[ST_TAG_ERROR] != tag_error)
      fail($sformatf("%s: STATUS %h, expected band aborted and tag error %0d", what, status, tag_error));
    read_expect(ADDR_ABORT_COUNT, 32'(aborts_expected), what);
    write_expect(ADDR_STATUS, 32'h0000_0300, RESP_OKAY, what);
    read_status(status);
    if (status[ST_ABORTED] || status[ST_TAG_ERROR]) fail($sformatf("%s: STATUS %h after clearing bits 9:8", what, status));
    $display("check %s: STATUS bits set and cleared, ABORT_COUNT %0d: ok", what, aborts_expected);
  endtask

  // Resets

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_at = $realtime;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_release_at = $realtime;
    shadow_reset();
  endtask

  task automatic pulse_core_reset(input real length_ns);
    assert_core_reset();
    #(length_ns);
    release_core_reset();
  endtask

  task automatic pulse_fs_reset(input real length_ns);
    fs_rst_n = 1'b0;
    fs_reset_at = $realtime;
    #(length_ns);
    fs_rst_n = 1'b1;
    fs_release_at = $realtime;
  endtask

  // Asserted and released on falling edges of hclk
  task automatic pulse_hreset(input int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    hreset_at = $realtime;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // After fs_rst_n and core_rst_n are both high, fs_ready rises within 4 cycles of the slower clock
  task automatic check_fs_ready_rises(input string what);
    real from;
    real limit;
    from = (fs_release_at > core_release_at) ? fs_release_at : core_release_at;
    limit = from + 4.0 * ((FS_PERIOD > core_period) ? FS_PERIOD : core_period) + FS_PERIOD;
    forever begin
      @(posedge fs_clk);
      if (fs_ready) break;
      if ($realtime > limit) fail($sformatf("%s: fs_ready still low %0.1f ns after both resets ended", what, $realtime - from));
    end
    $display("check %s: fs_ready up %0.1f ns after the resets: ok", what, $realtime - from);
  endtask

  // Accesses from the first falling edge of hclk after core_rst_n rises: ERROR until the hclk side
  // sees the core out of reset (within 3 core plus 3 hclk cycles), then served.
  task automatic check_bridge_recovery(input string what);
    int resp;
    int errors;
    logic [31:0] data;
    bit prompt;
    real bound;
    prompt = ($realtime - core_release_at) < HCLK_PERIOD / 2.0;
    bound = core_release_at + 3.0 * core_period + 3.0 * HCLK_PERIOD + 1.0;
    errors = 0;
    forever begin
      ahb_read(ADDR_ID, resp, data);
      if (resp == RESP_RESET) fail({what, ": AHB reset during the recovery check"});
      if (resp == RESP_OKAY) begin
        if (data !== ID_VALUE) fail($sformatf("%s: ID reads %h after core reset", what, data));
        break;
      end
      if (ahb_addr_time > bound) fail($sformatf("%s: access at %0.1f ns after core reset release still ERROR", what, ahb_addr_time - core_release_at));
      errors++;
    end
    // A two-flop synchronizer cannot pass the release to the first hclk edge after it
    if (prompt && errors == 0) fail({what, ": first access after core reset release served before the hclk side can have seen it"});
    $display("check %s: %0d ERROR, then served %0.1f ns after core reset release: ok", what, errors, ahb_addr_time - core_release_at);
  endtask

  task automatic check_reset_values(input string what);
    logic [31:0] status;
    read_expect(ADDR_ID, ID_VALUE, what);
    read_expect(ADDR_CTRL, 32'h0, what);
    read_status(status);
    if (status !== 32'h0000_0001) fail($sformatf("%s: STATUS %h, expected 00000001", what, status));
    read_expect(ADDR_BAND_COUNT, 32'h0, what);
    read_expect(ADDR_ABORT_COUNT, 32'h0, what);
    read_expect(ADDR_STALL_COUNT, 32'h0, what);
    foreach (cfg_list[i]) read_expect(12'(cfg_list[i]), reset_value(12'(cfg_list[i])), what);
    $display("check %s: every register at its reset value: ok", what);
  endtask

  // All three resets together, each at its minimum length, released in an order and at phases
  // that the seed picks
  task automatic reset_all();
    real core_hold;
    real fs_hold;
    drv_abort = 1'b1;
    @(negedge hclk);
    assert_core_reset();
    fs_rst_n = 1'b0;
    fs_reset_at = $realtime;
    hresetn = 1'b0;
    hreset_at = $realtime;
    bus_idle();
    core_hold = 8.0 * core_period + 0.01 * real'(random_below(900));
    fs_hold = 8.0 * FS_PERIOD + 0.01 * real'(random_below(900));
    fork
      begin
        #(core_hold);
        release_core_reset();
      end
      begin
        #(fs_hold);
        fs_rst_n = 1'b1;
        fs_release_at = $realtime;
      end
      begin
        repeat (2 + random_below(3)) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    drv_abort = 1'b0;
    sb_flush();
    check_fs_ready_rises("reset");
    wait_bridge();
  endtask

  // Wait until the hclk side serves accesses
  task automatic wait_bridge();
    int resp;
    logic [31:0] data;
    for (int i = 0; i < 32; i++) begin
      ahb_read(ADDR_ID, resp, data);
      if (resp == RESP_OKAY) return;
    end
    fail("AHB accesses still refused long after core reset");
  endtask

  // Frame-store driver

  task automatic send_beat(input logic [4:0] tag, input logic [47:0] data, output bit taken);
    int waited;
    taken = 1'b0;
    if (gap_mode && random_below(100) < 20) begin
      int gap;
      gap = (random_below(100) == 0) ? 50 + random_below(250) : 1 + random_below(6);
      @(negedge fs_clk);
      fs_valid = 1'b0;
      fs_data = 48'({random32(), random32()});
      fs_tag = 5'(random32());
      repeat (gap - 1) @(negedge fs_clk);
    end
    waited = 0;
    forever begin
      if (drv_immediate) drv_immediate = 1'b0;
      else @(negedge fs_clk);
      if (drv_abort) begin
        fs_valid = 1'b0;
        return;
      end
      if (gap_mode && waited > 0 && random_below(100) < 10) begin
        fs_valid = 1'b0;
        fs_data = 48'({random32(), random32()});
        fs_tag = 5'(random32());
      end else begin
        fs_valid = 1'b1;
        fs_tag = tag;
        fs_data = data;
      end
      @(posedge fs_clk);
      if (fs_valid && fs_ready) begin
        taken = 1'b1;
        beats_total++;
        if (meas_count == 0) meas_first = $realtime;
        meas_last = $realtime;
        meas_count++;
        return;
      end
      waited++;
      if (waited > 20000) fail("frame-store port took no beat for 20,000 fs cycles");
    end
  endtask

  // Beats 0 to stop_at-1 of a band; beat error_at carries error_tag instead of its own
  task automatic send_band(input int band, input int stop_at, input int error_at, input logic [4:0] error_tag);
    bit taken;
    drv_done = 0;
    drv_serial++;
    for (int i = 0; i < stop_at; i++) begin
      logic [55:0] beat;
      beat = beat_mem[band * BAND_BEATS + i];
      send_beat((i == error_at) ? error_tag : beat[52:48], beat[47:0], taken);
      if (!taken) return;
      drv_done = i + 1;
    end
  endtask

  task automatic send_whole(input int band);
    send_band(band, BAND_BEATS, -1, 5'h0);
  endtask

  task automatic fs_stop();
    @(negedge fs_clk);
    fs_valid = 1'b0;
  endtask

  task automatic wait_beats(input int serial, input int count);
    wait (drv_serial > serial || (drv_serial == serial && drv_done >= count));
    if (drv_serial != serial) fail($sformatf("band %0d ended before beat %0d", serial, count));
  endtask

  task automatic measure_start();
    meas_count = 0;
  endtask

  function automatic real measured_cycles();
    return (meas_last - meas_first) / core_period;
  endfunction

  // Tap pairs accepted after the window's first beat, over the core cycles to its last beat
  function automatic real measured_rate();
    real cycles;
    cycles = measured_cycles();
    if (meas_count < 2 || cycles <= 0.0) return 0.0;
    return 2.0 * real'(meas_count - 1) / cycles;
  endfunction

  // Sink

  // A constant sink sleeps until its mode changes
  initial begin : sink
    out_ready = 1'b0;
    forever begin
      @(negedge core_clk);
      case (sink_mode)
        SINK_ALWAYS, SINK_STOP: begin
          int mode;
          mode = sink_mode;
          out_ready = (mode == SINK_ALWAYS);
          wait (sink_mode != mode);
        end
        SINK_TEST: out_ready = test_ready;
        SINK_EVERY: begin
          out_ready = (sink_phase == 0);
          sink_phase = (sink_phase + 1) % sink_period;
        end
        SINK_MISS: begin
          out_ready = (sink_phase != 0);
          sink_phase = (sink_phase + 1) % sink_period;
          sink_window--;
          if (sink_window <= 0) sink_mode = SINK_ALWAYS;
        end
        default: begin
          if (sink_block == 0) begin
            int pick;
            pick = random_below(5);
            sink_duty = (pick == 0) ? 100 : (pick == 1) ? 90 : (pick == 2) ? 60 : (pick == 3) ? 30 : 0;
            sink_block = (sink_duty == 0) ? 20 + random_below(200) : 50 + random_below(300);
          end
          sink_block--;
          out_ready = random_below(100) < sink_duty;
        end
      endcase
    end
  end

  // Scoreboard

  task automatic expect_band(input int band, input int mode, input int limit);
    sb_band.push_back(band);
    sb_mode.push_back(mode);
    sb_limit.push_back(limit);
  endtask

  task automatic pop_band();
    void'(sb_band.pop_front());
    void'(sb_mode.pop_front());
    void'(sb_limit.pop_front());
    sb_pos = 0;
  endtask

  task automatic sb_flush();
    if (sb_band.size() != 0) $display("output: %0d expected bands dropped by core reset", sb_band.size());
    sb_band.delete();
    sb_mode.delete();
    sb_limit.delete();
    sb_pos = 0;
    sb_complete = 0;
    bands_cleared = 0;
  endtask

  function automatic bit sb_owed();
    foreach (sb_mode[i]) if (sb_mode[i] == MODE_FULL) return 1'b1;
    return 1'b0;
  endfunction

  task automatic take_word(input logic [31:0] word);
    int band;
    logic [31:0] expected;
    words_total++;
    forever begin
      if (sb_band.size() == 0) fail($sformatf("output word %h with no band expected", word));
      band = sb_band[0];
      if (sb_mode[0] == MODE_PREFIX) begin
        if (sb_pos > 0 && word[30]) begin
          $display("check aborted band (source %0d): %0d words, a prefix without its last word: ok", band, sb_pos);
          pop_band();
          continue;
        end
        if (sb_pos == 0 && word !== expect_mem[band * BAND_WORDS]) begin
          $display("check aborted band (source %0d): no words: ok", band);
          pop_band();
          continue;
        end
        if (sb_pos >= sb_limit[0])
          fail($sformatf("aborted band (source %0d) sent word %0d, but only %0d pixels were complete", band, sb_pos, sb_limit[0]));
      end
      expected = expect_mem[band * BAND_WORDS + sb_pos];
      if (word !== expected)
        fail($sformatf("band source %0d word %0d: out_data %h, expected %h", band, sb_pos, word, expected));
      sb_pos++;
      if (sb_pos == BAND_WORDS) begin
        if (sb_mode[0] == MODE_PREFIX) fail($sformatf("aborted band (source %0d) was sent whole", band));
        sb_complete++;
        $display("check band (source %0d): %0d words: ok", band, BAND_WORDS);
        pop_band();
      end
      return;
    end
  endtask

  task automatic wait_drained(input real limit_ns, input string what);
    real start;
    start = $realtime;
    while (sb_owed()) begin
      @(posedge core_clk);
      if ($realtime - start > limit_ns) fail($sformatf("%s: output incomplete after %0.0f ns (%0d words of the current band)", what, limit_ns, sb_pos));
    end
  endtask

  // Output and reset monitors

  // Sleeps while there is no word and no reset
  initial begin : output_monitor
    bit held;
    logic [31:0] held_data;
    held = 1'b0;
    held_data = 32'h0;
    forever begin
      if (!held && out_valid !== 1'b1 && core_rst_n) wait (out_valid === 1'b1 || !core_rst_n);
      @(posedge core_clk);
      if (!checks_on || test_session) begin
        held = 1'b0;
        continue;
      end
      if (!core_rst_n) begin
        if ($realtime - core_reset_at > 0.1 && out_valid !== 1'b0) fail("out_valid not low while core_rst_n is low");
        sb_flush();
        held = 1'b0;
        continue;
      end
      if (held && (out_valid !== 1'b1 || out_data !== held_data))
        fail($sformatf("out_valid or out_data changed before the word %h was taken", held_data));
      if (out_valid === 1'b1 && out_ready) take_word(out_data);
      held = (out_valid === 1'b1) && !out_ready;
      held_data = out_data;
    end
  end

  initial begin : fs_monitor
    forever begin
      if (fs_rst_n && core_rst_n) wait (!fs_rst_n || !core_rst_n);
      @(posedge fs_clk);
      if (!checks_on) continue;
      if ((!fs_rst_n && $realtime - fs_reset_at > 0.1) || (!core_rst_n && $realtime - core_reset_at > 0.1))
        if (fs_ready !== 1'b0) fail("fs_ready not low while a reset is asserted");
    end
  end

  initial begin : ahb_monitor
    forever begin
      if (hresetn) wait (!hresetn);
      @(posedge hclk);
      if (!checks_on) continue;
      if (!hresetn && $realtime - hreset_at > 0.1 && hreadyout !== 1'b1) fail("hreadyout not high while hresetn is low");
    end
  end

  // End of a run

  task automatic finish_run(input real drain_ns);
    fs_stop();
    wait_drained(drain_ns, test_name);
    repeat (300) @(posedge core_clk);
    if (sb_owed()) fail("output incomplete");
  endtask

  // BAND_COUNT holds the bands completed since its last clear
  task automatic check_counters(input string what);
    read_expect(ADDR_BAND_COUNT, 32'(sb_complete - bands_cleared), what);
    read_expect(ADDR_ABORT_COUNT, 32'(aborts_expected), what);
    $display("check %s: BAND_COUNT %0d, ABORT_COUNT %0d: ok", what, sb_complete - bands_cleared, aborts_expected);
  endtask

  task automatic read_stall_count(output logic [31:0] stalls);
    read_value(ADDR_STALL_COUNT, stalls);
  endtask

  task automatic check_idle_status(input string what);
    logic [31:0] status;
    wait_idle(20000.0, what);
    read_status(status);
    if (status[2:1] != 2'b00) fail($sformatf("%s: STATUS %h while idle", what, status));
  endtask

  // Bring-up with a case's configuration, lane enabled
  task automatic start_case(input string name);
    load_case(name);
    reset_all();
    apply_config();
    enable_lane();
  endtask

  // Runs

  task automatic stream_bands(input int first, input int count);
    for (int b = first; b < first + count; b++) begin
      expect_band(b % case_bands, MODE_FULL, BAND_WORDS);
      send_whole(b % case_bands);
    end
  endtask

  task automatic stream_case_bands();
    stream_bands(0, case_bands);
  endtask

  // Pass 0 of a band and the start of pass 1: enough for the band before it to be read out
  // against all of pass 0
  task automatic send_opening(input int band);
    send_band(band % case_bands, BEATS_PER_PASS + 100, -1, 5'h0);
  endtask

  // The rate counts from the first beat of band 1, so that the ingest FIFO's initial fill is left out
  task automatic run_workload();
    real rate;
    logic [31:0] stalls;
    start_case("three_freq");
    if (case_bands < WORKLOAD_BANDS) fail($sformatf("workload needs %0d bands, three_freq has %0d", WORKLOAD_BANDS, case_bands));
    sink_mode = SINK_ALWAYS;
    stream_bands(0, 1);
    measure_start();
    stream_bands(1, WORKLOAD_BANDS - 1);
    rate = measured_rate();
    $display("measured from the first beat of band 1 to the last beat of band %0d: %0d tap pairs in %0.2f core cycles",
             WORKLOAD_BANDS - 1, 2 * (meas_count - 1), measured_cycles());
    $display("FIGURE pairs_per_cycle %0.5f", rate);
    finish_run(200000.0);
    if (rate < MIN_RATE) fail($sformatf("%0.5f tap pairs per core cycle, below %0.5f", rate, MIN_RATE));
    read_stall_count(stalls);
    if (stalls != 0) fail($sformatf("STALL_COUNT %0d with a sink that is always ready", stalls));
    check_counters("workload counters");
    check_idle_status("workload end");
  endtask

  // out_ready low one cycle in period for SWEEP_WINDOW cycles from beat 900 of pass 11. Once the
  // readout's spare credits are used, each miss delays its reads by one more cycle, walking them
  // over the last writes of pass 11 and the first of the next band's pass 0 at every bank phase.
  // Periods of 12 and 6 place delays of 0 to 12 cycles on the boundary for about 1 to 25 spare
  // credits.
  task automatic send_swept(input int band, input int period);
    int serial;
    expect_band(band, MODE_FULL, BAND_WORDS);
    serial = drv_serial + 1;
    fork
      send_whole(band);
      begin
        wait_beats(serial, 11 * BEATS_PER_PASS + 900);
        $display("sweep: out_ready low one cycle in %0d for %0d cycles from pass 11 beat 900", period, SWEEP_WINDOW);
        sink_phase = 0;
        sink_period = period;
        sink_window = SWEEP_WINDOW;
        sink_mode = SINK_MISS;
      end
    join
  endtask

  // The boundary from pass 11 of slot 1 to pass 0 of slot 1
  task automatic run_two_freq();
    start_case("two_freq");
    sink_mode = SINK_ALWAYS;
    send_swept(0, 6);
    send_opening(1);
    finish_run(200000.0);
    check_counters("two_freq counters");
  endtask

  task automatic run_gaps();
    start_case("three_freq");
    gap_mode = 1'b1;
    sink_mode = SINK_RANDOM;
    stream_bands(0, 1);
    send_opening(1);
    finish_run(2000000.0);
    gap_mode = 1'b0;
    check_counters("gaps counters");
  endtask

  // Passes 0 and 1 of band 1 are measured: band 0's readout runs against band 1's pass 0, which
  // is where the interlock would stall the ingest
  task automatic run_sink_half();
    real rate;
    logic [31:0] stalls;
    start_case("three_freq");
    sink_mode = SINK_EVERY;
    sink_period = 2;
    stream_bands(0, 1);
    measure_start();
    send_band(1, 2 * BEATS_PER_PASS, -1, 5'h0);
    rate = measured_rate();
    finish_run(200000.0);
    $display("measured %0.5f tap pairs per core cycle over passes 0 and 1 of band 1 with out_ready high one cycle in two", rate);
    if (rate < MIN_RATE) fail($sformatf("%0.5f tap pairs per core cycle, below %0.5f", rate, MIN_RATE));
    read_stall_count(stalls);
    if (stalls != 0) fail($sformatf("STALL_COUNT %0d with a sink inside the window", stalls));
    $display("check sink_half: STALL_COUNT 0: ok");
    check_counters("sink_half counters");
  endtask

  // STALL_COUNT and BAND_COUNT are cleared while band 0 is read out against band 1's pass 0 and
  // the interlock stalls the ingest (from about beat 520 of that pass to its end)
  task automatic run_sink_third();
    int serial;
    logic [31:0] stalls;
    logic [31:0] stalls_cleared;
    logic [31:0] after;
    real start;
    real cycles;
    start_case("twins_odd");
    sink_mode = SINK_EVERY;
    sink_period = 3;
    stream_bands(0, 1);
    serial = drv_serial + 1;
    fork
      send_opening(1);
      begin
        wait_beats(serial, 700);
        read_stall_count(stalls_cleared);
        if (stalls_cleared == 0) fail("STALL_COUNT 0 at beat 700 of band 1 with a sink slower than the window");
        if (sb_complete != 0 || sb_pos > BAND_WORDS - 200) fail($sformatf("band 0 not in its readout at beat 700 of band 1 (word %0d)", sb_pos));
        @(negedge hclk);
        start = $realtime;
        clear_counter(ADDR_STALL_COUNT, random32(), "STALL_COUNT in mid-band", after);
        cycles = ($realtime - start) / core_period;
        if (real'(after) > cycles)
          fail($sformatf("STALL_COUNT %0d right behind its clear, more than the %0.1f core cycles since", after, cycles));
        stalls_cleared = after;
        clear_counter(ADDR_BAND_COUNT, random32(), "BAND_COUNT in mid-band", after);
        if (after !== 32'h0) fail($sformatf("BAND_COUNT reads %h right behind its clear", after));
        bands_cleared = sb_complete;
        $display("check STALL_COUNT %0d and BAND_COUNT 0 right behind their clears in band 0's readout: ok", stalls_cleared);
      end
    join
    finish_run(400000.0);
    read_stall_count(stalls);
    if (stalls <= stalls_cleared) fail($sformatf("STALL_COUNT %0d, no stall counted after its clear", stalls));
    $display("check sink_third: STALL_COUNT %0d since its clear: ok", stalls);
    check_counters("sink_third counters");

    // BAND_COUNT cleared again at rest, from band 0's count
    clear_counter(ADDR_BAND_COUNT, 32'hFFFF_FFFF, "BAND_COUNT at rest", after);
    if (after !== 32'h0) fail($sformatf("BAND_COUNT reads %h right behind its clear", after));
    bands_cleared = sb_complete;
    check_counters("sink_third counters after a clear at rest");
  endtask

  task automatic expect_word(input int position, input string what);
    int band;
    band = sb_band[0];
    if (out_valid !== 1'b1 || out_data !== expect_mem[band * BAND_WORDS + position]) begin
      for (int i = position - 4; i <= position + 8; i++)
        if (i >= 0 && out_data === expect_mem[band * BAND_WORDS + i])
          fail($sformatf("%s: output at word %0d, expected word %0d", what, i, position));
      fail($sformatf("%s: out_valid %b, out_data %h, expected word %0d", what, out_valid, out_data, position));
    end
  endtask

  task automatic stop_hclk();
    hclk_stop = 1'b1;
    if (hclk) @(negedge hclk);
  endtask

  // Test mode in the tester's order, with scan_clk stopped so that a shift moves nothing. The held
  // band keeps the output FIFO full and out_ready is high in test mode, so each core pulse takes one
  // word: a capture takes exactly two, and leaving test mode, which captures once more, two more.
  task automatic capture_check();
    int start;
    int band;
    start = sb_pos;
    band = sb_band[0];
    for (int i = 1; i <= 4; i++)
      if (expect_mem[band * BAND_WORDS + start + i] == expect_mem[band * BAND_WORDS + start + i - 1])
        fail("capture check: neighbouring held words are equal");
    expect_word(start, "held word before test mode");
    test_session = 1'b1;
    test_ready = 1'b0;
    sink_mode = SINK_TEST;
    @(negedge core_clk);

    // Gates closed within four functional cycles
    test_mode = 1'b1;
    repeat (5) @(posedge fs_clk);
    test_ready = 1'b1;
    repeat (8) @(posedge core_clk);
    expect_word(start, "test mode before shift");

    stop_hclk();
    scan_en = 1'b1;
    repeat (8) @(posedge core_clk);
    expect_word(start, "shift with scan_clk stopped");

    // Capture: scan_en low for more than eight cycles of fs_clk
    scan_en = 1'b0;
    repeat (12) @(posedge core_clk);
    expect_word(start + 2, "capture");
    scan_en = 1'b1;
    repeat (8) @(posedge core_clk);
    expect_word(start + 2, "shift after the capture");

    scan_en = 1'b0;
    repeat (12) @(posedge core_clk);
    expect_word(start + 4, "capture on leaving test mode");
    test_ready = 1'b0;
    @(negedge core_clk);
    test_mode = 1'b0;
    hclk_stop = 1'b0;
    repeat (6) @(posedge fs_clk);
    expect_word(start + 4, "functional mode, out_ready low");
    $display("check test mode: no core pulse in shift, two per capture, output word %0d after two captures: ok", start + 4);

    // The four words taken in test mode
    for (int i = 0; i < 4; i++) take_word(expect_mem[band * BAND_WORDS + start + i]);
    sink_mode = SINK_STOP;
    test_session = 1'b0;
  endtask

  // Test mode at the tail of a held band, once its readout is done and only the output FIFO holds
  // words, so that no macro is read in shift. In the RTL each scan_clk pulse in shift clocks the
  // core domain and takes one word. In a netlist with stitched chains the same pulse shifts every
  // flop instead, so the check only asks that out_valid or out_data moves with scan_clk, and no
  // data are checked after the shift. The caller resets the lane before anything else is checked.
  task automatic shift_check(input int pulses);
    int start;
    int band;
    int moved;
    logic        last_valid;
    logic [31:0] last_data;
    start = sb_pos;
    band = sb_band[0];
    if (start + pulses >= BAND_WORDS) fail("shift check: too few words left in the held band");
    for (int i = 1; i <= pulses; i++)
      if (expect_mem[band * BAND_WORDS + start + i] == expect_mem[band * BAND_WORDS + start + i - 1])
        fail("shift check: neighbouring held words are equal");
    expect_word(start, "held word before test mode");
    test_session = 1'b1;
    test_ready = 1'b0;
    sink_mode = SINK_TEST;
    @(negedge core_clk);

    test_mode = 1'b1;
    repeat (5) @(posedge fs_clk);
    test_ready = 1'b1;
    repeat (8) @(posedge core_clk);
    expect_word(start, "test mode before shift");

    // Shift
    stop_hclk();
    scan_en = 1'b1;
    repeat (4) @(posedge core_clk);
    moved = 0;
    for (int i = 0; i < pulses; i++) begin
      last_valid = out_valid;
      last_data = out_data;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      if (out_valid !== last_valid || out_data !== last_data) moved++;
    end
    repeat (4) @(posedge core_clk);
    if (moved == 0) fail($sformatf("shift: out_valid and out_data still after %0d scan_clk pulses", pulses));

    // Capture and leave test mode in the tester's order
    scan_en = 1'b0;
    repeat (12) @(posedge core_clk);
    test_ready = 1'b0;
    @(negedge core_clk);
    test_mode = 1'b0;
    hclk_stop = 1'b0;
    repeat (6) @(posedge fs_clk);
    $display("check shift: out_valid or out_data moved after %0d of %0d scan_clk pulses: ok", moved, pulses);
    sink_mode = SINK_STOP;
    test_session = 1'b0;
  endtask

  // Disabled but not idle: a complete band held by a stopped sink, then test mode with the band
  // still held. The band is checked whole once the sink runs again.
  task automatic held_band_checks();
    logic [31:0] status;
    sink_mode = SINK_STOP;
    expect_band(0, MODE_FULL, BAND_WORDS);
    send_whole(0);
    fs_stop();
    repeat (400) @(posedge core_clk);
    read_status(status);
    if (status[ST_IDLE] != 1'b0 || status[ST_READOUT] != 1'b1 || status[ST_ACCUMULATING] != 1'b0)
      fail($sformatf("STATUS %h with a complete band held by a stopped sink", status));
    write_expect(ADDR_CTRL, 32'h0, RESP_OKAY, "disable with the readout held");
    read_status(status);
    if (status[ST_IDLE] != 1'b0) fail($sformatf("STATUS %h: idle with the readout held", status));
    foreach (cfg_list[i]) begin
      logic [11:0] addr;
      addr = 12'(cfg_list[i]);
      write_expect(addr, ~shadow[addr[11:2]], RESP_ERROR, "configuration write while disabled but not idle");
    end
    check_registers("after configuration writes while not idle");
    write_expect(ADDR_CTRL, 32'h1, RESP_OKAY, "enable while not idle");
    write_expect(ADDR_CTRL, 32'h0, RESP_OKAY, "disable while not idle");
    capture_check();
    read_status(status);
    if (status[ST_IDLE] != 1'b0 || status[ST_READOUT] != 1'b1) fail($sformatf("STATUS %h after test mode with the readout held", status));

    // The band's last 40 words wait in the output FIFO, which does not count against idle
    sink_mode = SINK_ALWAYS;
    wait (sb_pos >= BAND_WORDS - 40);
    sink_mode = SINK_STOP;
    wait_idle(20000.0, "last words of the band in the output FIFO");
    write_expect(ADDR_DIST_OFFSET, shadow[ADDR_DIST_OFFSET[11:2]] ^ 32'h1, RESP_OKAY, "configuration write once idle");
    read_expect(ADDR_DIST_OFFSET, shadow[ADDR_DIST_OFFSET[11:2]], "configuration write once idle");
    $display("check configuration writes while disabled: ERROR until idle, then OKAY: ok");
    begin
      logic [31:0] value;
      read_expect(ADDR_BAND_COUNT, 32'h1, "BAND_COUNT once the readout is done");
      clear_counter(ADDR_BAND_COUNT, 32'h0, "BAND_COUNT with the band's last words in the output FIFO", value);
      if (value !== 32'h0) fail($sformatf("BAND_COUNT reads %h right behind its clear", value));
      $display("check BAND_COUNT 1 once the readout is done, 0 right behind its clear: ok");
    end
    shift_check(3);

    // A shift leaves chain contents in every flop, so the lane restarts from reset
    reset_all();
    check_counters("amp_one_quad counters after the reset");
    sink_mode = SINK_ALWAYS;
  endtask

  task automatic run_amplitude();
    start_case("amp_one_quad");
    held_band_checks();
    load_case("amp_two_quad");
    apply_config();
    check_registers("amp_two_quad configuration");
    enable_lane();
    stream_case_bands();
    finish_run(200000.0);
    check_counters("amplitude counters");
  endtask

  task automatic run_tie();
    start_case("tie");
    sink_mode = SINK_ALWAYS;
    for (int i = 0; i < case_bands * BAND_WORDS; i++) begin
      int distance;
      distance = int'(expect_mem[i][15:0]);
      if (distance < 39000 || distance > 41000) fail($sformatf("tie vectors: word %0d has distance %0d, not about 40,000", i, distance));
    end
    $display("check tie vectors: every expected distance within 40,000 +- 1,000: ok");

    // The tie case has the reset schedule, so this is the boundary from slot 2 to slot 0
    send_swept(0, 6);
    send_opening(1);
    finish_run(200000.0);
    check_counters("tie counters");
  endtask

  // The boundary from pass 11 of slot 2 to pass 0 of slot 0; the tie run sweeps it at period 6
  task automatic run_arbiter_sweep();
    start_case("three_freq");
    sink_mode = SINK_ALWAYS;
    send_swept(0, 12);
    send_opening(1);
    finish_run(200000.0);
    check_counters("arbiter_sweep counters");
  endtask

  task automatic run_disable();
    int serial;
    logic [31:0] old_offset;
    start_case("twins_even");
    sink_mode = SINK_ALWAYS;
    serial = drv_serial + 1;
    fork
      send_band(0, 6 * BEATS_PER_PASS + 100, -1, 5'h0);
      begin
        wait_beats(serial, 5 * BEATS_PER_PASS + 200);
        write_expect(ADDR_CTRL, 32'h0, RESP_OKAY, "disable in pass 5");
        aborts_expected++;
        wait_idle(50000.0, "disable in pass 5");
        $display("check disable: lane idle without a reset: ok");
        check_abort_status(1'b0, "disable in pass 5");
        old_offset = shadow[ADDR_DIST_OFFSET[11:2]];
        write_expect(ADDR_DIST_OFFSET, old_offset ^ 32'h0000_5A5A, RESP_OKAY, "configuration write after disable");
        read_expect(ADDR_DIST_OFFSET, (old_offset ^ 32'h0000_5A5A) & 32'hFFFF, "configuration write after disable");
        write_expect(ADDR_DIST_OFFSET, old_offset, RESP_OKAY, "configuration write after disable");
        enable_lane();
        if (drv_serial != serial || drv_done >= 6 * BEATS_PER_PASS) fail("re-enable came after the start of pass 6");
        $display("check disable: configuration write accepted, lane enabled again before pass 6: ok");
      end
    join
    expect_band(1 % case_bands, MODE_FULL, BAND_WORDS);
    send_whole(1 % case_bands);
    finish_run(200000.0);
    check_counters("disable counters");
  endtask

  // Tag errors

  function automatic int error_beat(input int pass, input int kind, input int where);
    int j;
    j = (where == AT_FIRST) ? ((kind == KIND_EXTRA_START) ? 1 : 0) : (where == AT_MIDDLE) ? BEATS_PER_PASS / 2 : BEATS_PER_PASS - 1;
    return pass * BEATS_PER_PASS + j;
  endfunction

  function automatic logic [4:0] error_tag(input int pass, input int kind, input int where);
    logic [3:0] index;
    index = 4'(pass);
    case (kind)
      KIND_WRONG_INDEX:
        if (where == AT_FIRST) return {1'b1, index ^ 4'd2};
        else if (where == AT_MIDDLE) return {1'b0, 4'd13};
        else return {1'b0, index - 4'd1};
      KIND_MISSING_START:
        if (where == AT_FIRST) return {1'b0, index};
        else return {1'b0, 4'((pass + 1) % PASSES)};
      default:
        return {1'b1, index};
    endcase
  endfunction

  function automatic string error_name(input int pass, input int kind, input int where);
    string k;
    string w;
    k = (kind == KIND_WRONG_INDEX) ? "wrong pass index" : (kind == KIND_MISSING_START) ? "missing start of pass" : "extra start of pass";
    w = (where == AT_FIRST) ? "first" : (where == AT_LAST) ? "last" : "middle";
    return $sformatf("%s at the %s beat of pass %0d", k, w, pass);
  endfunction

  // Clean band c, with the abort of the band before it checked once c is under way
  task automatic clean_band_after_abort(input int band, input bit tag_error, input string what);
    int serial;
    serial = drv_serial + 1;
    expect_band(band, MODE_FULL, BAND_WORDS);
    fork
      send_whole(band);
      begin
        wait_beats(serial, 400);
        check_abort_status(tag_error, what);
      end
    join
  endtask

  // One tag error: the band is sent up to a few beats past the offending one, then left unfinished
  task automatic tag_error_case(input int band, input int pass, input int kind, input int where);
    int position;
    int stop;
    position = error_beat(pass, kind, where);
    stop = (position + 9 < BAND_BEATS) ? position + 9 : BAND_BEATS;
    if (pass == PASSES - 1) expect_band(band, MODE_PREFIX, 2 * (position - (PASSES - 1) * BEATS_PER_PASS));
    send_band(band, stop, position, error_tag(pass, kind, where));
    fs_stop();
    aborts_expected++;
    // Let the ingest FIFO drain past the offending beat
    repeat (100) @(posedge core_clk);
    check_abort_status(1'b1, error_name(pass, kind, where));
  endtask

  task automatic run_tag_errors();
    int band;
    start_case("three_freq");
    sink_mode = SINK_ALWAYS;
    if (other_band(0) < 0) fail("three_freq bands share their first word");

    // Pass 11: each kind once, and each of the first, middle and last beat once
    band = 0;
    tag_error_case(band, PASSES - 1, KIND_WRONG_INDEX, AT_FIRST);
    band = other_band(band);
    tag_error_case(band, PASSES - 1, KIND_EXTRA_START, AT_MIDDLE);
    band = other_band(band);
    tag_error_case(band, PASSES - 1, KIND_MISSING_START, AT_LAST);

    // Every kind at every place of a middle pass. ABORT_COUNT is cleared from 3 while the first of
    // these bands streams, ahead of its error, and counts on from 0.
    for (int kind = 0; kind < 3; kind++)
      for (int where = 0; where < 3; where++) begin
        if (kind == 0 && where == 0) begin
          int serial;
          logic [31:0] after;
          serial = drv_serial + 1;
          fork
            tag_error_case(0, MIDDLE_PASS, kind, where);
            begin
              wait_beats(serial, 300);
              clear_counter(ADDR_ABORT_COUNT, random32(), "ABORT_COUNT in mid-band", after);
              if (after !== 32'h0) fail($sformatf("ABORT_COUNT reads %h right behind its clear", after));
              $display("check ABORT_COUNT cleared from %0d in mid-band: ok", aborts_expected);
              aborts_expected = 0;
            end
          join
        end else begin
          tag_error_case(0, MIDDLE_PASS, kind, where);
        end
      end

    // A start of pass 0 in the middle of a pass begins a new band at once. That band is the first
    // readout after the pass 11 aborts and is checked whole.
    send_band(0, MIDDLE_PASS * BEATS_PER_PASS + BEATS_PER_PASS / 2, -1, 5'h0);
    aborts_expected++;
    clean_band_after_abort(other_band(band), 1'b1, $sformatf("start of pass 0 in the middle of pass %0d", MIDDLE_PASS));
    finish_run(200000.0);
    check_counters("tag_errors counters");
    check_idle_status("tag_errors end");
  endtask

  // Registers

  function automatic logic [31:0] make_sched(input int slots [12], input int phases [12], input bit high);
    logic [31:0] value;
    value = 32'h0;
    for (int p = 0; p < (high ? 4 : 8); p++) value[4 * p +: 4] = {2'(phases[high ? p + 8 : p]), 2'(slots[high ? p + 8 : p])};
    return value;
  endfunction

  task automatic try_enable(input int slots [12], input int phases [12], input logic [1:0] ref_slot, input bit accepted, input string what);
    logic [31:0] status;
    write_expect(ADDR_SCHED0, make_sched(slots, phases, 1'b0), RESP_OKAY, what);
    write_expect(ADDR_SCHED1, make_sched(slots, phases, 1'b1), RESP_OKAY, what);
    write_expect(ADDR_REF_SLOT, 32'(ref_slot), RESP_OKAY, what);
    write_expect(ADDR_CTRL, 32'h1, accepted ? RESP_OKAY : RESP_ERROR, what);
    read_expect(ADDR_CTRL, 32'(accepted), what);
    if (accepted) begin
      read_status(status);
      if (status !== 32'h0000_0001) fail($sformatf("%s: STATUS %h while enabled with no traffic", what, status));
      write_expect(ADDR_CTRL, 32'h0, RESP_OKAY, what);
    end
    $display("check enable with %s, REF_SLOT %0d: %s: ok", what, ref_slot, accepted ? "accepted" : "refused");
  endtask

  task automatic schedule_quads(input int q0, input int q1, input int q2, output int slots [12], output int phases [12]);
    int p;
    int quads [3];
    quads[0] = q0;
    quads[1] = q1;
    quads[2] = q2;
    p = 0;
    for (int s = 0; s < 3; s++)
      for (int q = 0; q < quads[s]; q++)
        for (int ph = 0; ph < 4; ph++) begin
          slots[p] = s;
          phases[p] = ph;
          p++;
        end
  endtask

  task automatic check_enable_rules();
    int slots [12];
    int phases [12];

    schedule_quads(1, 1, 1, slots, phases);
    for (int r = 0; r < 3; r++) try_enable(slots, phases, 2'(r), 1'b1, "schedule (1,1,1)");
    try_enable(slots, phases, 2'd3, 1'b0, "schedule (1,1,1)");

    // Pass order is free as long as the quads are whole
    for (int p = 0; p < 12; p++) begin
      slots[p] = p % 3;
      phases[p] = 3 - p / 3;
    end
    try_enable(slots, phases, 2'd2, 1'b1, "schedule (1,1,1) interleaved");

    schedule_quads(1, 2, 0, slots, phases);
    try_enable(slots, phases, 2'd0, 1'b1, "schedule (1,2,0)");
    try_enable(slots, phases, 2'd1, 1'b1, "schedule (1,2,0)");
    try_enable(slots, phases, 2'd2, 1'b0, "schedule (1,2,0)");
    try_enable(slots, phases, 2'd3, 1'b0, "schedule (1,2,0)");
    phases[5] = 0;
    try_enable(slots, phases, 2'd1, 1'b0, "schedule (1,2,0) with slot 1 phases not whole quads");

    schedule_quads(2, 1, 0, slots, phases);
    try_enable(slots, phases, 2'd0, 1'b1, "schedule (2,1,0)");
    try_enable(slots, phases, 2'd1, 1'b1, "schedule (2,1,0)");
    try_enable(slots, phases, 2'd2, 1'b0, "schedule (2,1,0)");

    schedule_quads(2, 0, 1, slots, phases);
    try_enable(slots, phases, 2'd0, 1'b0, "schedule (2,0,1)");
    schedule_quads(0, 1, 2, slots, phases);
    try_enable(slots, phases, 2'd1, 1'b0, "schedule (0,1,2)");
    schedule_quads(3, 0, 0, slots, phases);
    try_enable(slots, phases, 2'd0, 1'b0, "schedule (3,0,0)");

    schedule_quads(1, 1, 1, slots, phases);
    phases[2] = 1;
    try_enable(slots, phases, 2'd0, 1'b0, "schedule (1,1,1) with slot 0 phases 0,90,90,270");
    schedule_quads(1, 1, 1, slots, phases);
    slots[11] = 3;
    try_enable(slots, phases, 2'd0, 1'b0, "schedule with slot 3 in pass 11");

    schedule_quads(1, 1, 1, slots, phases);
    try_enable(slots, phases, 2'd0, 1'b1, "reset schedule");
  endtask

  task automatic check_illegal_accesses();
    logic [11:0] addrs [$];
    addrs = '{12'h018, 12'h01C, 12'h028, 12'h02C, 12'h03C, 12'h04C, 12'h064, 12'h068, 12'h080, 12'h0FC,
              ADDR_LATTICE + 12'h00C, lattice_addr(NCAND - 1, 3), lattice_addr(NCAND, 0), lattice_addr(NCAND, 2),
              12'h400, 12'h800, 12'hFF0, 12'hFFC};
    foreach (addrs[i]) begin
      read_error(addrs[i], SIZE_WORD, "unmapped address");
      read_error(addrs[i] + 12'(i % 4), SIZE_BYTE, "byte read of an unmapped address");
      write_error(addrs[i], 32'hFFFF_FFFF, SIZE_WORD, "unmapped address");
    end
    $display("check %0d unmapped addresses and LATTICE k >= %0d or s = 3: ERROR: ok", addrs.size(), NCAND);

    for (int b = 1; b < 4; b++) begin
      read_error(ADDR_CTRL + 12'(b), SIZE_WORD, "unaligned address");
      read_narrow(ADDR_CTRL + 12'(b), SIZE_BYTE, shadow[ADDR_CTRL[11:2]], "byte read at an unaligned address");
      if (b == 2) read_narrow(ADDR_CTRL + 12'(b), SIZE_HALFWORD, shadow[ADDR_CTRL[11:2]], "halfword read at haddr[1]");
      else read_error(ADDR_CTRL + 12'(b), SIZE_HALFWORD, "halfword read at an odd address");
      write_error(ADDR_CTRL + 12'(b), 32'hFFFF_FFFF, SIZE_WORD, "unaligned address");
      write_error(ADDR_DIST_OFFSET + 12'(b), 32'hFFFF_FFFF, SIZE_WORD, "unaligned address");
      write_error(ADDR_LATTICE + 12'(b), 32'hFFFF_FFFF, SIZE_WORD, "unaligned address");
    end
    $display("check unaligned addresses: word reads, odd halfword reads and writes ERROR, byte reads served whole: ok");

    for (int size = 0; size < 8; size++) begin
      if (size == int'(SIZE_WORD)) continue;
      if (size < int'(SIZE_WORD)) read_narrow(ADDR_ID, 3'(size), ID_VALUE, "byte or halfword read");
      else read_error(ADDR_ID, 3'(size), "size above a word");
      write_error(ADDR_CTRL, 32'h1, 3'(size), "size other than a word");
      write_error(ADDR_DIST_OFFSET, 32'hFFFF_FFFF, 3'(size), "size other than a word");
    end
    $display("check sizes other than a word: byte and halfword reads of ID served whole, larger reads and writes ERROR: ok");
    check_registers("after refused accesses");
  endtask

  task automatic check_idle_transfers();
    int resp;
    logic [31:0] data;
    ahb_transfer(1'b1, ADDR_CTRL, 32'h1, SIZE_WORD, TRANS_IDLE, 1'b1, 1'b0, resp, data);
    if (resp != RESP_OKAY || ahb_waits != 0) fail("IDLE transfer not a zero-wait OKAY");
    ahb_transfer(1'b1, ADDR_DIST_OFFSET, 32'hFFFF, SIZE_WORD, TRANS_BUSY, 1'b1, 1'b0, resp, data);
    if (resp != RESP_OKAY || ahb_waits != 0) fail("BUSY transfer not a zero-wait OKAY");
    ahb_transfer(1'b1, ADDR_CTRL, 32'h1, SIZE_WORD, TRANS_NONSEQ, 1'b0, 1'b0, resp, data);
    if (resp != RESP_OKAY || ahb_waits != 0) fail("transfer with hsel low not a zero-wait OKAY");
    ahb_transfer(1'b1, 12'h018, 32'h1, 3'b000, TRANS_IDLE, 1'b1, 1'b0, resp, data);
    if (resp != RESP_OKAY || ahb_waits != 0) fail("IDLE transfer to an unmapped address not a zero-wait OKAY");
    check_registers("after IDLE, BUSY and unselected transfers");
    ahb_transfer(1'b0, ADDR_ID, 32'h0, SIZE_WORD, TRANS_SEQ, 1'b1, 1'b0, resp, data);
    if (resp != RESP_OKAY || data !== ID_VALUE) fail("SEQ read of ID not served");
    $display("check IDLE, BUSY and unselected transfers: zero-wait OKAY, nothing written; SEQ served: ok");
  endtask

  // Two transfers in the AHB pipeline: B's address phase during A's data phase
  task automatic ahb_pair(input bit write_a, input logic [11:0] addr_a, input logic [31:0] data_a,
                          input bit write_b, input logic [11:0] addr_b, input logic [31:0] data_b,
                          output logic [31:0] read_a, output logic [31:0] read_b,
                          input string what = "pipelined transfer");
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = addr_a;
    htrans = TRANS_NONSEQ;
    hwrite = write_a;
    hsize = SIZE_WORD;
    do @(posedge hclk); while (!hready);
    @(negedge hclk);
    haddr = addr_b;
    hwrite = write_b;
    hwdata = write_a ? data_a : random32();
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout) break;
      if (hresp) fail({what, " A got ERROR"});
      waits++;
      if (waits > 64) fail({what, " A never completes"});
    end
    if (hresp) fail({what, " A got ERROR"});
    read_a = hrdata;
    @(negedge hclk);
    bus_idle();
    hwdata = write_b ? data_b : random32();
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout) break;
      if (hresp) fail({what, " B got ERROR"});
      waits++;
      if (waits > 64) fail({what, " B never completes"});
    end
    if (hresp) fail({what, " B got ERROR"});
    read_b = hrdata;
  endtask

  task automatic check_pipelined();
    logic [31:0] read_a;
    logic [31:0] read_b;
    ahb_pair(1'b1, ADDR_DIST_OFFSET, 32'h0000_1357, 1'b0, ADDR_DIST_OFFSET, 32'h0, read_a, read_b);
    shadow[ADDR_DIST_OFFSET[11:2]] = 32'h0000_1357;
    if (read_b !== 32'h0000_1357) fail($sformatf("read right behind a write returns %h", read_b));
    ahb_pair(1'b0, ADDR_DIST_OFFSET, 32'h0, 1'b1, ADDR_DIST_OFFSET, 32'h0000_2468, read_a, read_b);
    shadow[ADDR_DIST_OFFSET[11:2]] = 32'h0000_2468;
    if (read_a !== 32'h0000_1357) fail($sformatf("read ahead of a write returns %h", read_a));
    ahb_pair(1'b0, ADDR_ID, 32'h0, 1'b0, ADDR_SCHED1, 32'h0, read_a, read_b);
    if (read_a !== ID_VALUE || read_b !== shadow[ADDR_SCHED1[11:2]]) fail("back-to-back reads return wrong data");
    read_expect(ADDR_DIST_OFFSET, 32'h0000_2468, "pipelined transfers");
    $display("check pipelined transfers: ok");
  endtask

  // A write of any value clears a counter. The read in the AHB pipeline right behind it is the
  // first access the bridge can make after the clear.
  task automatic clear_counter(input logic [11:0] addr, input logic [31:0] data, input string what,
                               output logic [31:0] after);
    logic [31:0] unused;
    ahb_pair(1'b1, addr, data, 1'b0, addr, 32'h0, unused, after, {what, ": clear and read behind it,"});
  endtask

  // Counter writes while the core domain is in reset get ERROR. After the release they get ERROR
  // until the hclk side sees the core up (within 3 core plus 3 hclk cycles), then OKAY.
  task automatic counter_writes_over_core_reset();
    logic [11:0] addrs [3];
    int resp;
    int errors;
    real bound;
    addrs = '{ADDR_BAND_COUNT, ADDR_ABORT_COUNT, ADDR_STALL_COUNT};
    @(negedge hclk);
    assert_core_reset();
    foreach (addrs[i]) begin
      ahb_write(addrs[i], 32'hFFFF_FFFF, resp);
      if (resp != RESP_ERROR) fail($sformatf("write of counter %h while core_rst_n is low got %s", addrs[i], resp_name(resp)));
    end
    release_core_reset();
    bound = core_release_at + 3.0 * core_period + 3.0 * HCLK_PERIOD + 1.0;
    errors = 0;
    forever begin
      ahb_write(ADDR_STALL_COUNT, 32'h0000_0001, resp);
      if (resp == RESP_OKAY) break;
      if (resp != RESP_ERROR) fail($sformatf("write of STALL_COUNT after the core reset release got %s", resp_name(resp)));
      if (ahb_addr_time > bound)
        fail($sformatf("write of STALL_COUNT %0.1f ns after the core reset release still ERROR", ahb_addr_time - core_release_at));
      errors++;
    end
    if (errors == 0) fail("first counter write after the core reset release served before the hclk side can have seen it");
    check_reset_values("after counter writes over a core reset");
    $display("check counter writes over a core reset: ERROR while it is low, %0d ERROR after the release, then OKAY: ok", errors);
  endtask

  // Byte and halfword accesses

  // Every size and offset, read and write, at one word address. Reads that fit are served with the
  // whole word, or get ERROR after the wait states where nothing is mapped; everything else gets
  // ERROR at once. Aligned word writes change the register, so the callers make them elsewhere.
  task automatic access_matrix(input logic [11:0] base, input bit mapped, input logic [31:0] poke, input string what);
    logic [31:0] word;
    logic [31:0] data;
    int resp;
    int served;
    word = 32'h0;
    if (mapped) read_value(base, word);
    served = 0;
    for (int write = 0; write < 2; write++)
      for (int size = 0; size < 8; size++)
        for (int offset = 0; offset < 4; offset++) begin
          logic [11:0] addr;
          bit fits;
          string access;
          fits = access_fits(1'(write), 3'(size), 2'(offset));
          if (write && fits) continue;
          addr = base + 12'(offset);
          access = $sformatf("%s: %s of %h size %0d", what, write ? "write" : "read", addr, size);
          ahb_transfer(1'(write), addr, poke, 3'(size), TRANS_NONSEQ, 1'b1, 1'b0, resp, data);
          if (fits && mapped) begin
            if (resp != RESP_OKAY || data !== word) fail($sformatf("%s got %s %h, expected OKAY %h", access, resp_name(resp), data, word));
            served++;
          end else if (resp != RESP_ERROR) begin
            fail($sformatf("%s got %s, expected ERROR", access, resp_name(resp)));
          end else if (fits == (ahb_waits == 1)) begin
            fail($sformatf("%s got ERROR after %0d wait states, expected %s", access, ahb_waits, fits ? "those of a word read" : "none"));
          end
        end
    if (mapped) begin
      read_expect(base, word, {what, ": after refused writes"});
      $display("check %s at %h: %0d reads served with the whole word %h, other reads and every write ERROR at once: ok", what, base, served, word);
    end else begin
      $display("check %s at %h: reads that fit ERROR after the wait states, other reads and every write ERROR at once: ok", what, base);
    end
  endtask

  // A read whose address phase is taken by the given rising edge of hclk
  task automatic read_at_rise(input int rise, input logic [11:0] addr, input logic [2:0] size, output int waits, output logic [31:0] data);
    int resp;
    wait (hclk_rises >= rise - 1);
    @(negedge hclk);
    if (hclk_rises != rise - 1) fail($sformatf("read of %h placed at hclk edge %0d came too late", addr, rise));
    ahb_transfer(1'b0, addr, 32'h0, size, TRANS_NONSEQ, 1'b1, 1'b1, resp, data);
    if (resp != RESP_OKAY) fail($sformatf("read of %h size %0d got %s", addr, size, resp_name(resp)));
    waits = ahb_waits;
  endtask

  // Served byte and halfword reads take the wait states of a word read. Four hclk cycles are nine
  // core cycles less 8 ps, so reads placed a multiple of four hclk cycles apart meet core_clk at
  // almost the same phase. A narrow read placed between two word reads that agree must match them.
  // Each trial starts 37 hclk cycles after the last, which moves the phase on by 2.3 ns.
  task automatic check_narrow_waits(input logic [11:0] addr);
    int trials;
    int agreed;
    int fewest;
    int most;
    int start;
    trials = 12;
    agreed = 0;
    fewest = 1000;
    most = 0;
    start = hclk_rises + 4;
    for (int trial = 0; trial < trials; trial++) begin
      logic [2:0] size;
      logic [1:0] offset;
      logic [31:0] word;
      logic [31:0] data;
      int word_first;
      int narrow;
      int word_last;
      size = (trial % 3 == 2) ? SIZE_HALFWORD : SIZE_BYTE;
      offset = (size == SIZE_HALFWORD) ? 2'(trial & 2) : 2'(trial);
      read_at_rise(start, addr, SIZE_WORD, word_first, word);
      read_at_rise(start + 12, addr + 12'(offset), size, narrow, data);
      if (data !== word) fail($sformatf("read of %h size %0d returns %h, the word reads %h", addr + 12'(offset), size, data, word));
      read_at_rise(start + 24, addr, SIZE_WORD, word_last, word);
      if (word_first == word_last) begin
        if (narrow != word_first)
          fail($sformatf("read of %h size %0d took %0d wait states, word reads at the same phase %0d", addr + 12'(offset), size, narrow, word_first));
        agreed++;
        fewest = (narrow < fewest) ? narrow : fewest;
        most = (narrow > most) ? narrow : most;
      end
      start += 37;
    end
    if (agreed < trials - 2) fail($sformatf("narrow read wait states: the word reads agreed in only %0d of %0d trials", agreed, trials));
    if (fewest == most) fail($sformatf("narrow read wait states: every trial took %0d, so the phases did not sweep the crossing", fewest));
    $display("check byte and halfword reads of %h: wait states of a word read at the same phase in %0d of %0d trials (%0d to %0d): ok",
             addr, agreed, trials, fewest, most);
  endtask

  // The lane is disabled and idle, STATUS shows a band abort and ABORT_COUNT is not 0, so that a
  // refused write to any of them would show
  task automatic check_narrow_accesses();
    logic [11:0] lattice;
    if (aborts_expected == 0) fail("byte and halfword accesses need ABORT_COUNT above 0");
    lattice = lattice_addr(NCAND - 1, 2);
    access_matrix(ADDR_ID, 1'b1, 32'hFFFF_FFFF, "ID");
    access_matrix(ADDR_CTRL, 1'b1, 32'h1, "CTRL");
    access_matrix(ADDR_STATUS, 1'b1, 32'h0000_0300, "STATUS");
    access_matrix(ADDR_ABORT_COUNT, 1'b1, 32'h0, "ABORT_COUNT");
    access_matrix(ADDR_DIST_OFFSET, 1'b1, ~shadow[ADDR_DIST_OFFSET[11:2]], "DIST_OFFSET");
    access_matrix(lattice, 1'b1, ~shadow[lattice[11:2]], "LATTICE");
    access_matrix(lattice_addr(NCAND, 1), 1'b0, 32'hFFFF_FFFF, "LATTICE k = NCAND");
    access_matrix(lattice_addr(NCAND - 1, 3), 1'b0, 32'hFFFF_FFFF, "LATTICE s = 3");
    access_matrix(12'h018, 1'b0, 32'hFFFF_FFFF, "unmapped");
    check_narrow_waits(ADDR_DIST_OFFSET);
    check_registers("after byte and halfword accesses");
  endtask

  // Byte reads of ID from the release of core_rst_n on get ERROR until the hclk side sees the core
  // up, then are served. While refused they come every three hclk cycles, so three trials start
  // them zero, one and two cycles after the release, and between them every cycle is read. Every
  // release falls a multiple of four hclk cycles after the first, at nearly the same core_clk
  // phase, so the core is seen up in the same cycle of each trial.
  task automatic narrow_reads_over_core_reset();
    int refused_last;
    int served_first;
    real bound;
    refused_last = 0;
    served_first = 1000;
    for (int trial = 0; trial < 3; trial++) begin
      int resp;
      int rise;
      logic [31:0] data;
      bit present_now;
      do @(negedge hclk); while (hclk_rises % 4 != 0);
      assert_core_reset();
      fork
        begin
          repeat (4) @(negedge hclk);
          release_core_reset();
        end
        begin
          ahb_transfer(1'b0, ADDR_ID + 12'(trial), 32'h0, SIZE_BYTE, TRANS_NONSEQ, 1'b1, 1'b1, resp, data);
          if (resp != RESP_ERROR) fail($sformatf("byte read of ID while core_rst_n is low got %s", resp_name(resp)));
        end
      join
      bound = core_release_at + 3.0 * core_period + 3.0 * HCLK_PERIOD + 1.0;
      repeat (trial) @(negedge hclk);
      present_now = 1'b1;
      forever begin
        ahb_transfer(1'b0, ADDR_ID + 12'(3 - trial), 32'h0, SIZE_BYTE, TRANS_NONSEQ, 1'b1, present_now, resp, data);
        present_now = 1'b0;
        rise = $rtoi((ahb_addr_time - core_release_at) / HCLK_PERIOD + 0.5);
        if (resp == RESP_OKAY) break;
        if (resp != RESP_ERROR) fail($sformatf("byte read of ID after the core reset release got %s", resp_name(resp)));
        if (ahb_addr_time > bound) fail($sformatf("byte read of ID %0d hclk cycles after the core reset release still ERROR", rise));
        refused_last = (rise > refused_last) ? rise : refused_last;
      end
      if (data !== ID_VALUE) fail($sformatf("byte read of ID %0d hclk cycles after the core reset release reads %h", rise, data));
      served_first = (rise < served_first) ? rise : served_first;
    end
    if (refused_last == 0) fail("byte read of ID in the first hclk cycle after the core reset release served");
    if (served_first != refused_last + 1)
      fail($sformatf("byte reads over a core reset: last ERROR %0d and first served %0d hclk cycles after the release", refused_last, served_first));
    $display("check byte reads of ID over a core reset: ERROR up to cycle %0d after the release, served with the whole word from cycle %0d: ok",
             refused_last, served_first);
  endtask

  // A byte or halfword read presented as hresetn rises is taken in the first cycle and served
  task automatic narrow_reads_after_hreset();
    write_expect(ADDR_DIST_OFFSET, 32'h0000_9C3B, RESP_OKAY, "before hresetn");
    for (int trial = 0; trial < 5; trial++) begin
      int resp;
      logic [31:0] data;
      logic [11:0] addr;
      logic [2:0] size;
      real released;
      addr = ADDR_DIST_OFFSET + 12'((trial < 4) ? trial : 2);
      size = (trial < 4) ? SIZE_BYTE : SIZE_HALFWORD;
      pulse_hreset(2);
      released = $realtime;
      ahb_transfer(1'b0, addr, 32'h0, size, TRANS_NONSEQ, 1'b1, 1'b1, resp, data);
      if (resp != RESP_OKAY || data !== shadow[ADDR_DIST_OFFSET[11:2]])
        fail($sformatf("read of %h size %0d in the first cycle after hresetn got %s %h", addr, size, resp_name(resp), data));
      if (ahb_addr_time - released > HCLK_PERIOD) fail($sformatf("read of %h size %0d not taken in the first cycle after hresetn", addr, size));
    end
    $display("check byte and halfword reads in the first cycle after hresetn: served with the whole word: ok");
  endtask

  task automatic run_registers();
    int serial;
    logic [31:0] status;
    logic [31:0] value;
    load_case("three_freq");
    reset_all();

    // Reset values
    check_reset_values("reset values");

    // CFG registers take a write while disabled and idle
    foreach (cfg_list[i]) begin
      logic [11:0] addr;
      addr = 12'(cfg_list[i]);
      write_expect(addr, 32'hFFFF_FFFF, RESP_OKAY, "configuration write");
      read_expect(addr, reg_mask(addr), "configuration readback of ones");
      value = random32();
      write_expect(addr, value, RESP_OKAY, "configuration write");
      read_expect(addr, value & reg_mask(addr), "configuration readback");
    end
    for (int k = 0; k < NCAND; k++)
      for (int s = 0; s < 3; s++) write_expect(lattice_addr(k, s), 32'(k * 4096 + s * 17 + 1) | (32'(k & 1) << 17), RESP_OKAY, "lattice write");
    check_registers("configuration and lattice readback");

    // ID is read-only, and a counter write clears it at any time
    write_error(ADDR_ID, 32'h0, SIZE_WORD, "write of ID");
    write_error(ADDR_ID, 32'hFFFF_FFFF, SIZE_WORD, "write of ID");
    read_expect(ADDR_ID, ID_VALUE, "after write of ID");
    write_expect(ADDR_BAND_COUNT, 32'h5, RESP_OKAY, "write of BAND_COUNT");
    write_expect(ADDR_ABORT_COUNT, 32'hFFFF_FFFF, RESP_OKAY, "write of ABORT_COUNT");
    write_expect(ADDR_STALL_COUNT, 32'h0, RESP_OKAY, "write of STALL_COUNT");
    read_expect(ADDR_BAND_COUNT, 32'h0, "after write of BAND_COUNT");
    read_expect(ADDR_ABORT_COUNT, 32'h0, "after write of ABORT_COUNT");
    read_expect(ADDR_STALL_COUNT, 32'h0, "after write of STALL_COUNT");
    $display("check ID %h: write ERROR, unchanged; counter writes OKAY, counters 0: ok", ID_VALUE);

    check_illegal_accesses();
    check_idle_transfers();
    check_pipelined();

    // STATUS writes never change the state bits
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, RESP_OKAY, "write of STATUS");
    read_expect(ADDR_STATUS, 32'h0000_0001, "after write of STATUS");

    check_enable_rules();

    // Every CFG register refuses writes while enabled
    apply_config();
    enable_lane();
    foreach (cfg_list[i]) begin
      logic [11:0] addr;
      addr = 12'(cfg_list[i]);
      write_expect(addr, ~shadow[addr[11:2]], RESP_ERROR, "configuration write while enabled");
    end
    check_registers("after configuration writes while enabled");
    write_expect(ADDR_STATUS, 32'h0000_0300, RESP_OKAY, "write of STATUS while enabled");

    // W1C: a tag error sets bits 8 and 9
    sink_mode = SINK_ALWAYS;
    send_band(0, 40, 30, 5'h03);
    fs_stop();
    aborts_expected++;
    repeat (200) @(posedge core_clk);
    read_status(status);
    if (status[9:8] != 2'b11) fail($sformatf("STATUS %h after a tag error", status));
    write_expect(ADDR_STATUS, 32'h0000_0100, RESP_OKAY, "W1C of bit 8");
    read_status(status);
    if (status[9:8] != 2'b10) fail($sformatf("STATUS %h after clearing bit 8", status));
    write_expect(ADDR_STATUS, 32'h0000_00FF, RESP_OKAY, "write of STATUS low bits");
    read_status(status);
    if (status[9:8] != 2'b10) fail($sformatf("STATUS %h after writing ones below bit 8", status));
    write_expect(ADDR_STATUS, 32'h0000_0200, RESP_OKAY, "W1C of bit 9");
    read_status(status);
    if (status !== 32'h0000_0001) fail($sformatf("STATUS %h after clearing bit 9", status));
    read_expect(ADDR_ABORT_COUNT, 32'(aborts_expected), "tag error count");
    $display("check STATUS W1C after a tag error: ok");

    // Clearing enable in mid-band sets bit 9 alone
    serial = drv_serial + 1;
    fork
      send_band(1 % case_bands, 2000, -1, 5'h0);
      begin
        wait_beats(serial, 1000);
        read_status(status);
        if (status[ST_ACCUMULATING] != 1'b1 || status[ST_IDLE] != 1'b0) fail($sformatf("STATUS %h while accumulating", status));
        write_expect(ADDR_CTRL, 32'h0, RESP_OKAY, "disable in pass 1");
        aborts_expected++;
      end
    join
    fs_stop();
    wait_idle(20000.0, "disable in pass 1");
    check_narrow_accesses();
    check_abort_status(1'b0, "disable in pass 1");
    enable_lane();

    // ABORT_COUNT holds the two aborts above until a write clears it
    check_counters("registers counters");
    clear_counter(ADDR_ABORT_COUNT, 32'h0000_0002, "ABORT_COUNT", value);
    if (value !== 32'h0) fail($sformatf("ABORT_COUNT reads %h right behind its clear", value));
    $display("check ABORT_COUNT cleared from %0d, 0 in the first access after the clear: ok", aborts_expected);
    aborts_expected = 0;
    check_counters("registers counters after the clear");
    finish_run(200000.0);
    counter_writes_over_core_reset();
    narrow_reads_over_core_reset();
    narrow_reads_after_hreset();
  endtask

  // Resets

  // Length of a served access in hclk rising edges, from its address phase to the edge that
  // ends it, and in ns from the falling edge that presents it
  task automatic time_access(input bit write, input logic [11:0] addr, output int cycles, output real length_ns);
    int resp;
    logic [31:0] data;
    real start;
    @(negedge hclk);
    start = $realtime;
    ahb_transfer(write, addr, shadow[addr[11:2]], SIZE_WORD, TRANS_NONSEQ, 1'b1, 1'b1, resp, data);
    if (resp != RESP_OKAY) fail($sformatf("access to %h got %s", addr, resp_name(resp)));
    cycles = ahb_waits + 2;
    length_ns = $realtime - start;
    $display("%s of %h: %0d hclk cycles, %0.1f ns", write ? "write" : "read", addr, cycles, length_ns);
  endtask

  // hresetn in a cycle of a write, then a read in the first cycle after it
  task automatic hreset_during_write(input logic [11:0] addr, input int cycle);
    int resp_write;
    int resp_read;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] first;
    logic [31:0] second;
    old_value = shadow[addr[11:2]];
    new_value = 32'h0000_A000 + 32'(cycle);
    fork
      ahb_write(addr, new_value, resp_write);
      begin
        @(negedge hclk);
        repeat (cycle) @(negedge hclk);
        hresetn = 1'b0;
        hreset_at = $realtime;
        repeat (2) @(negedge hclk);
        hresetn = 1'b1;
        ahb_transfer(1'b0, addr, 32'h0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 1'b1, resp_read, first);
      end
    join
    if (resp_write == RESP_ERROR) fail($sformatf("hresetn in cycle %0d of a write to %h: the write got ERROR", cycle, addr));
    if (resp_read != RESP_OKAY) fail($sformatf("hresetn in cycle %0d of a write to %h: first access after it got %s", cycle, addr, resp_name(resp_read)));
    if (first !== old_value && first !== new_value) fail($sformatf("hresetn in cycle %0d of a write to %h: register reads %h", cycle, addr, first));
    if (resp_write == RESP_OKAY && first !== new_value) fail($sformatf("hresetn in cycle %0d of a write to %h: completed write lost", cycle, addr));
    read_value(addr, second);
    if (second !== first) fail($sformatf("hresetn in cycle %0d of a write to %h: register changed later", cycle, addr));
    shadow[addr[11:2]] = first;
    $display("check hresetn in cycle %0d of a write to %h: write %s, register %h, next access served: ok", cycle, addr, resp_name(resp_write), first);
  endtask

  task automatic hreset_during_read(input logic [11:0] addr, input int cycle);
    int resp_read;
    int resp_next;
    logic [31:0] value;
    logic [31:0] next;
    fork
      ahb_read(addr, resp_read, value);
      begin
        @(negedge hclk);
        repeat (cycle) @(negedge hclk);
        hresetn = 1'b0;
        hreset_at = $realtime;
        repeat (2) @(negedge hclk);
        hresetn = 1'b1;
        ahb_transfer(1'b0, ADDR_RESID_THRESHOLD, 32'h0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 1'b1, resp_next, next);
      end
    join
    if (resp_read == RESP_ERROR) fail($sformatf("hresetn in cycle %0d of a read of %h: the read got ERROR", cycle, addr));
    if (resp_read == RESP_OKAY && value !== shadow[addr[11:2]]) fail($sformatf("hresetn in cycle %0d of a read of %h: read %h", cycle, addr, value));
    if (resp_next != RESP_OKAY || next !== shadow[ADDR_RESID_THRESHOLD[11:2]])
      fail($sformatf("hresetn in cycle %0d of a read of %h: next read %s %h, expected OKAY %h", cycle, addr, resp_name(resp_next), next, shadow[ADDR_RESID_THRESHOLD[11:2]]));
    read_expect(addr, shadow[addr[11:2]], "after hresetn in a read");
    $display("check hresetn in cycle %0d of a read of %h: read %s, next access served with its own data: ok", cycle, addr, resp_name(resp_read));
  endtask

  // hresetn in every cycle of a write and of a read, and one past the end
  task automatic hreset_sweep(input logic [11:0] addr);
    int write_cycles;
    int read_cycles;
    real length_ns;
    time_access(1'b1, addr, write_cycles, length_ns);
    time_access(1'b0, addr, read_cycles, length_ns);
    for (int c = 0; c <= write_cycles; c++) hreset_during_write(addr, c);
    for (int c = 0; c <= read_cycles; c++) hreset_during_read(addr, c);
  endtask

  // core_rst_n asserted a number of core cycles into a write or a read
  task automatic core_reset_during_access(input bit write, input int step);
    int resp;
    logic [31:0] value;
    logic [31:0] old_value;
    bit done;
    old_value = 32'h0000_3C00 + 32'(step);
    write_expect(ADDR_DIST_OFFSET, old_value, RESP_OKAY, "before core reset");
    done = 1'b0;
    fork
      begin
        ahb_transfer(write, ADDR_DIST_OFFSET, 32'h0000_C3C3, SIZE_WORD, TRANS_NONSEQ, 1'b1, 1'b0, resp, value);
        done = 1'b1;
      end
      begin
        @(negedge hclk);
        #(0.37 + real'(step) * core_period);
        pulse_core_reset(8.0 * core_period);
        wait (done);
      end
    join
    if (resp == RESP_RESET) fail("core reset sweep: AHB reset seen");
    if (!write && resp == RESP_OKAY && value !== old_value)
      fail($sformatf("core_rst_n %0d core cycles into a read: read %h, expected %h", step, value, old_value));
    check_bridge_recovery($sformatf("core_rst_n %0d core cycles into a %s", step, write ? "write" : "read"));
    read_expect(ADDR_DIST_OFFSET, 32'h0, "after core reset in an access");
    $display("check core_rst_n %0d core cycles into a %s: %s, register at reset value: ok", step, write ? "write" : "read", resp_name(resp));
  endtask

  // core_rst_n from the address phase of a write and of a read to one core cycle past their end
  task automatic core_reset_sweep();
    for (int write = 1; write >= 0; write--) begin
      int cycles;
      real length_ns;
      time_access(1'(write), ADDR_DIST_OFFSET, cycles, length_ns);
      for (int k = 0; k <= int'($ceil(length_ns / core_period)) + 1; k++) core_reset_during_access(1'(write), k);
    end
  endtask

  // fs_rst_n or core_rst_n at one point of the FIFO transfers in pass 0 of the band being sent.
  // The configuration does not matter to beats that a reset cuts off, so after core_rst_n it is
  // written again only when configure is set.
  task automatic fifo_reset_point(input bit core, input int step, input bit configure, inout int band);
    int serial;
    logic [31:0] status;
    serial = drv_serial + 1;
    fork
      send_whole(band);
      begin
        wait_beats(serial, 40);
        read_status(status);
        if (status[ST_TAG_ERROR]) fail($sformatf("tag error after the reset before point %0d", step));
        write_expect(ADDR_STATUS, 32'h0000_0300, RESP_OKAY, "clear status");
        wait_beats(serial, 100);
        if (core) begin
          #(0.29 + real'(step) * core_period);
          drv_abort = 1'b1;
          pulse_core_reset(8.0 * core_period);
          fork
            check_bridge_recovery($sformatf("core_rst_n at step %0d of a FIFO transfer", step));
            check_fs_ready_rises($sformatf("core_rst_n at step %0d of a FIFO transfer", step));
          join
        end else begin
          #(0.71 + real'(step) * FS_PERIOD);
          drv_abort = 1'b1;
          pulse_fs_reset(8.0 * FS_PERIOD);
          check_fs_ready_rises($sformatf("fs_rst_n at step %0d of a FIFO transfer", step));
        end
      end
    join
    drv_abort = 1'b0;
    if (core) begin
      if (configure) apply_config();
      enable_lane();
    end else begin
      aborts_expected++;
      check_abort_status(1'b0, $sformatf("fs_rst_n at step %0d of a FIFO transfer", step));
    end
    band = (band + 1) % case_bands;
  endtask

  // A random start for the resets: with every reset released, random beats, random register
  // writes (enable among them) and a random sink move the lane to a state that the seed picks
  task automatic scramble(input int beats, input int accesses);
    checks_on = 1'b0;
    fork
      begin
        #(0.01 * real'(random_below(2000)));
        release_core_reset();
      end
      begin
        #(0.01 * real'(random_below(2000)));
        fs_rst_n = 1'b1;
        fs_release_at = $realtime;
      end
      begin
        repeat (1 + random_below(3)) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    sink_mode = SINK_RANDOM;
    fork
      for (int i = 0; i < beats; i++) begin
        bit taken;
        logic [4:0] tag;
        tag = (random_below(4) == 0) ? 5'h10 : 5'(random32());
        send_beat(tag, 48'({random32(), random32()}), taken);
      end
      for (int i = 0; i < accesses; i++) begin
        int resp;
        logic [31:0] data;
        logic [11:0] addr;
        addr = (random_below(3) == 0) ? ADDR_CTRL : 12'(random_below(512) * 4);
        ahb_transfer(1'(random_below(4) != 0), addr, (addr == ADDR_CTRL) ? 32'h1 : random32(), SIZE_WORD, TRANS_NONSEQ, 1'b1, 1'b0, resp, data);
      end
    join
    fs_stop();
    repeat (random_below(50)) @(posedge core_clk);
    sink_mode = SINK_ALWAYS;
    sb_flush();
    checks_on = 1'b1;
  endtask

  task automatic run_resets();
    int serial;
    int band;
    int resp;
    logic [31:0] data;
    load_case("three_freq");
    scramble(600, 24);
    reset_all();
    check_reset_values("after all three resets at their minimum length from a random state");
    apply_config();

    // Bridge sweeps over one write and one read, lane disabled
    hreset_sweep(ADDR_DIST_OFFSET);
    hreset_sweep(lattice_addr(NCAND - 1, 2));
    check_registers("after hresetn sweeps");
    core_reset_sweep();
    apply_config();
    enable_lane();
    sink_mode = SINK_ALWAYS;

    // hresetn alone in pass 3 with a write presented while it is low, then core_rst_n alone in
    // pass 11 of the same band with an access while it is low
    serial = drv_serial + 1;
    expect_band(0, MODE_PREFIX, BAND_WORDS - 1);
    fork
      send_whole(0);
      begin
        wait_beats(serial, 3 * BEATS_PER_PASS);
        @(negedge hclk);
        hresetn = 1'b0;
        hreset_at = $realtime;
        hsel = 1'b1;
        haddr = ADDR_DIST_OFFSET;
        htrans = TRANS_NONSEQ;
        hwrite = 1'b1;
        hwdata = 32'h0000_DEAD;
        repeat (2) @(negedge hclk);
        hresetn = 1'b1;
        ahb_transfer(1'b0, ADDR_CTRL, 32'h0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 1'b1, resp, data);
        if (resp != RESP_OKAY || data !== 32'h1) fail($sformatf("access in the first cycle after hresetn: %s %h", resp_name(resp), data));
        check_registers("after hresetn alone");
        wait_beats(serial, 11 * BEATS_PER_PASS + BEATS_PER_PASS / 2);
        @(negedge hclk);
        drv_abort = 1'b1;
        fork
          pulse_core_reset(8.0 * core_period);
          begin
            ahb_transfer(1'b0, ADDR_CTRL, 32'h0, SIZE_WORD, TRANS_NONSEQ, 1'b1, 1'b1, resp, data);
            if (resp != RESP_ERROR) fail($sformatf("access while core_rst_n is low got %s", resp_name(resp)));
          end
        join
      end
    join
    drv_abort = 1'b0;
    fork
      check_bridge_recovery("core_rst_n alone");
      check_fs_ready_rises("core_rst_n alone");
    join
    check_reset_values("after core_rst_n alone");
    enable_lane();

    // All three together in pass 1
    serial = drv_serial + 1;
    fork
      send_whole(1);
      begin
        wait_beats(serial, BEATS_PER_PASS + 700);
        @(negedge hclk);
        drv_abort = 1'b1;
        fork
          begin
            pulse_core_reset(8.0 * core_period);
            check_bridge_recovery("all three resets");
          end
          begin
            #0.41;
            pulse_fs_reset(8.0 * FS_PERIOD);
            check_fs_ready_rises("all three resets");
          end
          begin
            hresetn = 1'b0;
            hreset_at = $realtime;
            repeat (2) @(negedge hclk);
            hresetn = 1'b1;
          end
        join
      end
    join
    drv_abort = 1'b0;
    check_reset_values("after all three resets");
    enable_lane();

    // Resets swept over one FIFO transfer, from a beat's write to the read pointer's return to the
    // fs side (about 70 ns)
    band = 2;
    for (int k = 0; k < 10; k++) fifo_reset_point(1'b1, k, k == 9, band);
    for (int k = 0; k < 8; k++) fifo_reset_point(1'b0, k, 1'b0, band);

    // fs_rst_n alone, at its minimum length, in pass 11, then a clean band
    begin
      int limit;
      serial = drv_serial + 1;
      expect_band(band, MODE_PREFIX, BAND_WORDS - 1);
      fork
        send_whole(band);
        begin
          wait_beats(serial, 11 * BEATS_PER_PASS + 300);
          @(negedge fs_clk);
          drv_abort = 1'b1;
          limit = 2 * (drv_done - 11 * BEATS_PER_PASS);
          sb_limit[sb_limit.size() - 1] = limit;
          pulse_fs_reset(8.0 * FS_PERIOD);
        end
      join
    end

    // The next band's first beat is presented in the first fs_clk cycle after the release. Its
    // pass 0 passes the interlock only if the readout gave up the aborted band, and a lost or
    // repeated beat would be a tag error.
    drv_abort = 1'b0;
    drv_immediate = 1'b1;
    aborts_expected++;
    band = other_band(band);
    serial = drv_serial + 1;
    fork
      send_opening(band);
      begin
        wait_beats(serial, 400);
        check_abort_status(1'b0, "fs_rst_n in pass 11");
      end
      check_fs_ready_rises("fs_rst_n in pass 11");
    join
    check_registers("after fs_rst_n in pass 11");
    finish_run(200000.0);
    check_counters("resets counters");
  endtask

  // Main sequence

  function automatic real watchdog_us(input string name);
    case (name)
      "workload": return 1500.0;
      "two_freq": return 1000.0;
      "gaps": return 2000.0;
      "sink_half": return 1000.0;
      "sink_third": return 1200.0;
      "amplitude": return 1000.0;
      "registers": return 1000.0;
      "tag_errors": return 4000.0;
      "resets": return 2000.0;
      "tie": return 600.0;
      "arbiter_sweep": return 1000.0;
      "disable": return 1000.0;
      default: return 100.0;
    endcase
  endfunction

  initial begin : main
    fs_rst_n = 1'b1;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    fs_valid = 1'b0;
    fs_data = 48'h0;
    fs_tag = 5'h0;
    hwdata = 32'h0;
    bus_idle();
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    rng_state = 32'h9E37_79B9 ^ 32'(seed);
    if (rng_state == 32'h0) rng_state = 32'h1;
    build_cfg_list();
    shadow_reset();
    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

    fork
      begin
        #(watchdog_us(test_name) * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us(test_name)));
      end
    join_none

    // Assert every reset before judging any output
    #0.5;
    assert_core_reset();
    fs_rst_n = 1'b0;
    fs_reset_at = $realtime;
    hresetn = 1'b0;
    hreset_at = $realtime;
    #0.5;
    checks_on = 1'b1;

    case (test_name)
      "workload": run_workload();
      "two_freq": run_two_freq();
      "gaps": run_gaps();
      "sink_half": run_sink_half();
      "sink_third": run_sink_third();
      "amplitude": run_amplitude();
      "registers": run_registers();
      "tag_errors": run_tag_errors();
      "resets": run_resets();
      "tie": run_tie();
      "arbiter_sweep": run_arbiter_sweep();
      "disable": run_disable();
      default: fail({"unknown test ", test_name});
    endcase

    if (!failed) begin
      $display("run %s: %0d beats sent, %0d words checked", test_name, beats_total, words_total);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

// Port-level bench of bagley_dml: a band read out while the next band's pass 0 accumulates
module bagley_dml_slice_tb;

  import dml_pkg::*;

  // Geometry and limits
  localparam int BAND_BEATS = PASSES * BEATS_PER_PASS;
  localparam int BANDS = 2;
  localparam int BEATS = BANDS * BAND_BEATS;
  localparam int WORDS = BANDS * PIXELS;
  localparam int REG_LIMIT = 64;
  localparam real FS_PERIOD = 10.0;
  localparam real HCLK_PERIOD = 20.0;
  localparam real RUN_LIMIT_NS = 2.0e6;
  localparam int IDLE_LIMIT = 20000;
  localparam string VECTORS = "tests/extra/slice";
  localparam string VECTOR_PARTS [4] = '{"_sizes.hex", "_regs.hex", "_beats.hex", "_expect.hex"};

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BAND_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_ABORT_COUNT = 12'h010;
  localparam logic [11:0] ADDR_STALL_COUNT = 12'h014;

  localparam logic [31:0] STATUS_RESET = 32'h0000_0001;
  localparam int ST_IDLE = 0;
  localparam int ST_ACCUMULATING = 1;
  localparam int ST_READOUT = 2;

  // AHB-Lite encodings
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'b010;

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
  string test_name = "";
  real core_period = 8.888;
  bit failed = 1'b0;

  // Vectors
  logic [31:0] size_mem [0:2];
  logic [43:0] reg_mem [0:REG_LIMIT-1];
  logic [55:0] beat_mem [0:BEATS-1];
  logic [31:0] expect_mem [0:WORDS-1];
  int reg_count = 0;

  // Driver, sink and scoreboard state
  bit streaming = 1'b0;
  int beats_taken = 0;
  int sink_period = 1;
  int sink_ready_cycles = 1;
  int sink_phase = 0;
  bit sink_stopped = 1'b0;
  int words_taken = 0;
  bit held_valid = 1'b0;
  logic [31:0] held_data = '0;

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    failed = 1'b1;
    $finish;
    forever #1000.0;
  endtask

  // Clocks at unrelated phases
  initial begin : core_clock
    core_clk = 1'b0;
    #2.05;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin : fs_clock
    fs_clk = 1'b0;
    #4.37;
    forever begin
      fs_clk = 1'b1;
      #(FS_PERIOD / 2.0);
      fs_clk = 1'b0;
      #(FS_PERIOD / 2.0);
    end
  end

  initial begin : ahb_clock
    hclk = 1'b0;
    #7.71;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // Vectors from the reference model
  task automatic load_vectors();
    int fd;
    foreach (size_mem[i]) size_mem[i] = 'x;
    foreach (VECTOR_PARTS[i]) begin
      fd = $fopen({VECTORS, VECTOR_PARTS[i]}, "r");
      if (fd == 0) fail({"missing vector file ", VECTORS, VECTOR_PARTS[i]});
      $fclose(fd);
    end
    $readmemh({VECTORS, "_sizes.hex"}, size_mem);
    $readmemh({VECTORS, "_regs.hex"}, reg_mem);
    $readmemh({VECTORS, "_beats.hex"}, beat_mem);
    $readmemh({VECTORS, "_expect.hex"}, expect_mem);
    reg_count = int'(size_mem[0]);
    if ($isunknown(size_mem[0]) || reg_count > REG_LIMIT || size_mem[1] != 32'(BEATS) || size_mem[2] != 32'(WORDS))
      fail($sformatf("vector sizes %h %h %h, expected at most %0d writes, %0d beats and %0d words",
                     size_mem[0], size_mem[1], size_mem[2], REG_LIMIT, BEATS, WORDS));
    for (int i = 0; i < BEATS; i++) begin
      int j;
      j = i % BAND_BEATS;
      if (beat_mem[i][52:48] != {j % BEATS_PER_PASS == 0, 4'(j / BEATS_PER_PASS)})
        fail($sformatf("beat %0d carries tag %h", i, beat_mem[i][52:48]));
    end
    for (int i = 0; i < WORDS; i++) begin
      int p;
      p = i % PIXELS;
      if (expect_mem[i][31:30] != {p == PIXELS - 1, p == 0})
        fail($sformatf("expected word %0d carries flags %b", i, expect_mem[i][31:30]));
    end
    $display("check vectors: %0d register writes, %0d bands: ok", reg_count, BANDS);
  endtask

  // AHB-Lite master, one word transfer at a time
  task automatic bus_idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    haddr = 12'h0;
    hsize = SIZE_WORD;
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output bit error, output logic [31:0] rdata);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = addr;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = SIZE_WORD;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hready) break;
      waits++;
      if (waits > 64) fail($sformatf("address phase to %h never accepted", addr));
    end
    @(negedge hclk);
    bus_idle();
    hwdata = write ? wdata : 32'h0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout) break;
      waits++;
      if (waits > 64) fail($sformatf("access to %h never completes", addr));
    end
    error = hresp;
    rdata = hrdata;
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, addr, 32'h0, error, data);
    if (error) fail($sformatf("read of %h got ERROR", addr));
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    bit error;
    logic [31:0] unused;
    ahb_access(1'b1, addr, data, error, unused);
    if (error) fail($sformatf("write of %h to %h got ERROR", data, addr));
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(addr, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  // Resets at their minimum lengths and a little over, then wait for both ports
  task automatic reset_lane();
    bit error;
    logic [31:0] data;
    core_rst_n = 1'b0;
    fs_rst_n = 1'b0;
    hresetn = 1'b0;
    #(10.0 * core_period);
    core_rst_n = 1'b1;
    #(3.3 * FS_PERIOD);
    fs_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    fork
      begin
        repeat (4) @(posedge core_clk);
        repeat (6) @(posedge fs_clk);
        if (!fs_ready) fail("fs_ready still low after both resets");
      end
      begin
        for (int i = 0; i < 32; i++) begin
          ahb_access(1'b0, ADDR_ID, 32'h0, error, data);
          if (!error) break;
        end
        if (error) fail("AHB accesses still refused long after core reset");
      end
    join
    expect_register(ADDR_STATUS, STATUS_RESET, "reset");
    $display("check reset: fs_ready up, STATUS %h: ok", STATUS_RESET);
  endtask

  task automatic configure();
    for (int i = 0; i < reg_count; i++) write_register(reg_mem[i][43:32], reg_mem[i][31:0]);
    write_register(ADDR_CTRL, 32'h1);
    expect_register(ADDR_CTRL, 32'h1, "enable");
    $display("check configuration: %0d writes and the enable taken: ok", reg_count);
  endtask

  // Frame-store driver: fs_ready is stable from the falling edge to the rising edge that takes
  // the beat, so the beat is counted when it is presented.
  initial begin : frame_store
    fs_valid = 1'b0;
    fs_data = '0;
    fs_tag = '0;
    wait (streaming);
    while (beats_taken < BEATS) begin
      @(negedge fs_clk);
      fs_valid = 1'b1;
      fs_tag = beat_mem[beats_taken][52:48];
      fs_data = beat_mem[beats_taken][47:0];
      if (fs_ready) beats_taken++;
    end
    @(negedge fs_clk);
    fs_valid = 1'b0;
    fs_data = '0;
    fs_tag = '0;
  end

  // Sink, ready sink_ready_cycles in every sink_period cycles, and scoreboard. out_valid and
  // out_data settle after a rising edge, so both are judged at the falling edge before the edge
  // that takes the word.
  initial begin : sink
    out_ready = 1'b0;
    forever begin
      @(negedge core_clk);
      if (held_valid && (!out_valid || out_data !== held_data))
        fail($sformatf("out_valid or out_data moved before word %0d was taken (%b %h, held %h)",
                       words_taken, out_valid, out_data, held_data));
      out_ready = !sink_stopped && sink_phase < sink_ready_cycles;
      sink_phase = (sink_phase + 1) % sink_period;
      if (out_valid && out_ready) begin
        if (words_taken >= WORDS) fail($sformatf("word %h beyond the %0d expected", out_data, WORDS));
        if (out_data !== expect_mem[words_taken])
          fail($sformatf("band %0d word %0d: out_data %h, expected %h",
                         words_taken / PIXELS, words_taken % PIXELS, out_data, expect_mem[words_taken]));
        words_taken++;
        if (words_taken % PIXELS == 0) $display("check band %0d: %0d words: ok", words_taken / PIXELS - 1, PIXELS);
        held_valid = 1'b0;
      end else begin
        held_valid = out_valid;
        held_data = out_data;
      end
    end
  end

  // Watchdogs: the whole run, and a lane that sends nothing while words are still owed
  initial begin : run_watchdog
    #(RUN_LIMIT_NS);
    fail($sformatf("run not finished after %0.0f ns (%0d beats taken, %0d words)", RUN_LIMIT_NS, beats_taken, words_taken));
  end

  initial begin : progress_watchdog
    int progress;
    wait (streaming);
    forever begin
      progress = beats_taken + words_taken;
      repeat (IDLE_LIMIT) @(negedge core_clk);
      if (beats_taken + words_taken == progress && words_taken < WORDS && !sink_stopped)
        fail($sformatf("no beat and no word for %0d core cycles (%0d beats taken, %0d words)", IDLE_LIMIT, beats_taken, words_taken));
    end
  end

  // Both accumulating and readout busy while band 0 is read out against band 1's pass 0
  task automatic check_overlap_status();
    logic [31:0] status;
    wait (beats_taken >= BAND_BEATS + 100);
    read_register(ADDR_STATUS, status);
    if (!status[ST_ACCUMULATING] || !status[ST_READOUT] || status[ST_IDLE])
      fail($sformatf("STATUS %h in band 1's pass 0 with band 0 in readout, expected accumulating and readout busy", status));
    $display("check overlap: STATUS %h, accumulating and readout busy: ok", status);
  endtask

  // Sink stopped for a while in band 1's pass 0: the interlock holds the accumulator on one pixel
  // and then the ingest, and nothing may be lost
  task automatic stop_sink(input int after_beat, input int cycles);
    int taken_at_stop;
    wait (beats_taken >= BAND_BEATS + after_beat);
    @(negedge core_clk);
    sink_stopped = 1'b1;
    repeat (cycles / 2) @(negedge core_clk);
    taken_at_stop = beats_taken;
    repeat (cycles - cycles / 2) @(negedge core_clk);
    if (beats_taken != taken_at_stop)
      fail($sformatf("frame-store port took %0d beats while the sink was stopped", beats_taken - taken_at_stop));
    sink_stopped = 1'b0;
    $display("check stopped sink: ingest held at beat %0d for %0d cycles: ok", beats_taken, cycles - cycles / 2);
  endtask

  task automatic finish_run(input bit stalls_expected);
    logic [31:0] status;
    logic [31:0] stalls;
    real start;
    wait (beats_taken == BEATS && words_taken == WORDS);
    start = $realtime;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[ST_IDLE]) break;
      if ($realtime - start > 2000.0 * core_period) fail($sformatf("lane not idle after its last word (STATUS %h)", status));
    end
    if (status !== STATUS_RESET) fail($sformatf("STATUS %h after both bands, expected %h", status, STATUS_RESET));
    expect_register(ADDR_BAND_COUNT, 32'(BANDS), "end of run");
    expect_register(ADDR_ABORT_COUNT, 32'h0, "end of run");
    read_register(ADDR_STALL_COUNT, stalls);
    if (stalls_expected && stalls == 0) fail("STALL_COUNT 0, but the sink was slow enough to stall the ingest");
    if (!stalls_expected && stalls != 0) fail($sformatf("STALL_COUNT %0d with a sink that never stalls the ingest", stalls));
    repeat (100) @(negedge core_clk);
    if (out_valid) fail("out_valid high after the last expected word");
    $display("check end: STATUS %h, BAND_COUNT %0d, ABORT_COUNT 0, STALL_COUNT %0d: ok", status, BANDS, stalls);
  endtask

  // Runs
  initial begin : main
    bus_idle();
    hwdata = '0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    fs_rst_n = 1'b0;
    hresetn = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
    void'($value$plusargs("period_ns=%f", core_period));
    $display("run %s, core_clk period %0.3f ns", test_name, core_period);

    load_vectors();
    reset_lane();
    configure();

    case (test_name)
      // A sink ready two cycles in three never stalls the ingest, so band 1's pass 0 runs at full
      // rate behind the readout of band 0. The credit waits shift the readout's reads between
      // the two bank phases that the arbiter leaves free, so that some fall two cycles after a
      // pass 0 loop of the same bank. A sink ready one cycle in two settles every read of a bank
      // on one phase.
      "readout_overlap": begin
        sink_period = 3;
        sink_ready_cycles = 2;
        streaming = 1'b1;
        check_overlap_status();
        finish_run(1'b0);
      end

      // One word in three cycles, and a stop in band 1's pass 0: pass 0 waits on the interlock,
      // pixel by pixel and then for a long hold, and band 1 must still come out exact.
      "interlock": begin
        sink_period = 3;
        sink_ready_cycles = 1;
        streaming = 1'b1;
        check_overlap_status();
        stop_sink(400, 3000);
        finish_run(1'b1);
      end

      default: fail({"unknown test ", test_name});
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule

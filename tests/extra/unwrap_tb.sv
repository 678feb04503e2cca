`timescale 1ns/1ps

// Unwrapper and CORDIC bench of bagley_dml at its ports, one band per +test=NAME
module bagley_dml_unwrap_tb;

  import dml_pkg::*;

  // Geometry and clocks
  localparam int BAND_BEATS = PASSES * BEATS_PER_PASS;
  localparam int MAX_WRITES = 128;
  localparam real FS_PERIOD = 10.0;
  localparam real HCLK_PERIOD = 20.0;
  localparam real WATCHDOG_NS = 1_000_000.0;
  localparam int MISMATCH_REPORTS = 8;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BAND_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_ABORT_COUNT = 12'h010;
  localparam logic [31:0] ID_VALUE = {16'h444C, 8'h03, 8'(NCAND)};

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
  string data_dir = "tests/extra";
  real core_period = 8.888;
  bit failed = 1'b0;

  // Vectors
  logic [31:0] size_mem [0:2];
  logic [43:0] write_mem [0:MAX_WRITES-1];
  logic [55:0] beat_mem [0:BAND_BEATS-1];
  logic [31:0] expect_mem [0:PIXELS-1];
  int write_count = 0;

  // Scoreboard
  bit checking = 1'b0;
  int words_seen = 0;
  int mismatches = 0;
  int beats_sent = 0;

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    failed = 1'b1;
    $finish;
    // Park the caller, since $finish ends the run only after this time step
    forever #1000.0;
  endtask

  // Clocks at unrelated phases

  initial begin : core_clock
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.888;
    #2.21;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin : fs_clock
    fs_clk = 1'b0;
    #4.07;
    forever begin
      fs_clk = 1'b1;
      #(FS_PERIOD / 2.0);
      fs_clk = 1'b0;
      #(FS_PERIOD / 2.0);
    end
  end

  initial begin : ahb_clock
    hclk = 1'b0;
    #7.43;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // Vector files

  function automatic string vector_path(input string kind);
    return {data_dir, "/unwrap_", test_name, "_", kind, ".hex"};
  endfunction

  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail({"missing vector file ", path});
    $fclose(fd);
  endtask

  task automatic load_vectors();
    require_file(vector_path("sizes"));
    require_file(vector_path("regs"));
    require_file(vector_path("beats"));
    require_file(vector_path("expect"));
    for (int i = 0; i < 3; i++) size_mem[i] = 'x;
    for (int i = 0; i < MAX_WRITES; i++) write_mem[i] = 'x;
    for (int i = 0; i < BAND_BEATS; i++) beat_mem[i] = 'x;
    for (int i = 0; i < PIXELS; i++) expect_mem[i] = 'x;
    $readmemh(vector_path("sizes"), size_mem);
    write_count = int'(size_mem[0]);
    if ($isunknown(size_mem[0]) || write_count > MAX_WRITES) fail($sformatf("%0d register writes", write_count));
    if (size_mem[1] !== 32'(BAND_BEATS) || size_mem[2] !== 32'(PIXELS))
      fail($sformatf("vectors of %0d beats and %0d words are not one band", size_mem[1], size_mem[2]));
    $readmemh(vector_path("regs"), write_mem);
    $readmemh(vector_path("beats"), beat_mem);
    $readmemh(vector_path("expect"), expect_mem);

    // Tags and band flags as the specification defines them
    for (int i = 0; i < write_count; i++)
      if ($isunknown(write_mem[i])) fail($sformatf("register write %0d unreadable", i));
    for (int i = 0; i < BAND_BEATS; i++) begin
      logic [4:0] tag;
      tag = {i % BEATS_PER_PASS == 0, 4'(i / BEATS_PER_PASS)};
      if ($isunknown(beat_mem[i]) || beat_mem[i][55:48] !== {3'b000, tag})
        fail($sformatf("beat %0d has tag %h, expected %h", i, beat_mem[i][52:48], tag));
    end
    for (int p = 0; p < PIXELS; p++)
      if ($isunknown(expect_mem[p]) || expect_mem[p][31:30] !== {p == PIXELS - 1, p == 0})
        fail($sformatf("expected word %0d has flags %b", p, expect_mem[p][31:30]));
    $display("vectors %s: %0d register writes, %0d beats, %0d words", test_name, write_count, BAND_BEATS, PIXELS);
  endtask

  // AHB-Lite master

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    haddr = 12'h0;
    hsize = SIZE_WORD;
  endtask

  // One word transfer from a falling edge of hclk; error is set for the two-cycle ERROR response
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output bit error, output logic [31:0] rdata);
    int waits;
    bit first_cycle_error;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = addr;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = SIZE_WORD;
    waits = 0;
    do begin
      @(posedge hclk);
      if (++waits > 64) fail($sformatf("AHB address phase to %h never accepted", addr));
    end while (!hready);

    @(negedge hclk);
    bus_idle();
    hwdata = write ? wdata : 32'h0;
    waits = 0;
    first_cycle_error = 1'b0;
    forever begin
      @(posedge hclk);
      if (hreadyout) break;
      first_cycle_error = hresp;
      if (++waits > 64) fail($sformatf("AHB access to %h never completes", addr));
    end
    if (hresp != first_cycle_error) fail($sformatf("AHB response to %h is not a two-cycle ERROR or an OKAY", addr));
    error = hresp;
    rdata = hrdata;
  endtask

  task automatic write_okay(input logic [11:0] addr, input logic [31:0] data);
    bit error;
    logic [31:0] ignored;
    ahb_transfer(1'b1, addr, data, error, ignored);
    if (error) fail($sformatf("write of %h to %h refused", data, addr));
  endtask

  task automatic read_okay(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, addr, 32'h0, error, data);
    if (error) fail($sformatf("read of %h refused", addr));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_okay(addr, data);
    if (data !== value) fail($sformatf("%s: %h reads %h, expected %h", what, addr, data, value));
  endtask

  // Bring-up

  // All three resets together, each held past its minimum length
  task automatic reset_lane();
    bit error;
    logic [31:0] data;
    int tries;
    #0.5;
    core_rst_n = 1'b0;
    fs_rst_n = 1'b0;
    hresetn = 1'b0;
    #(10.0 * ((core_period > FS_PERIOD) ? core_period : FS_PERIOD));
    if (out_valid !== 1'b0 || fs_ready !== 1'b0) fail("out_valid or fs_ready not low under reset");
    core_rst_n = 1'b1;
    #1.3;
    fs_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    checking = 1'b1;

    tries = 0;
    do begin
      @(posedge fs_clk);
      if (++tries > 40) fail("fs_ready still low after the resets");
    end while (fs_ready !== 1'b1);

    // ERROR until the hclk side sees the core out of reset
    tries = 0;
    forever begin
      ahb_transfer(1'b0, ADDR_ID, 32'h0, error, data);
      if (!error) break;
      if (++tries > 16) fail("AHB accesses still refused after core reset");
    end
    if (data !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    read_expect(ADDR_STATUS, 32'h0000_0001, "STATUS after reset");
  endtask

  // Configuration, read back, then enable
  task automatic configure();
    for (int i = 0; i < write_count; i++) write_okay(write_mem[i][43:32], write_mem[i][31:0]);
    for (int i = 0; i < write_count; i++) read_expect(write_mem[i][43:32], write_mem[i][31:0], "configuration");
    write_okay(ADDR_CTRL, 32'h1);
    read_expect(ADDR_CTRL, 32'h1, "CTRL");
    $display("configuration: %0d registers written and read back, lane enabled", write_count);
  endtask

  // Frame-store driver

  task automatic send_band();
    int waited;
    for (int i = 0; i < BAND_BEATS; i++) begin
      @(negedge fs_clk);
      fs_valid = 1'b1;
      fs_tag = beat_mem[i][52:48];
      fs_data = beat_mem[i][47:0];
      waited = 0;
      forever begin
        @(posedge fs_clk);
        if (fs_ready) break;
        if (++waited > 20000) fail($sformatf("beat %0d not taken for 20,000 fs cycles", i));
        @(negedge fs_clk);
      end
      beats_sent++;
    end
    @(negedge fs_clk);
    fs_valid = 1'b0;
  endtask

  // Sink and scoreboard

  // The port is judged from the resets' release on, since flops that power up with a word
  // may hold it until the first core edge under reset.
  initial begin : output_check
    out_ready = 1'b1;
    forever begin
      @(posedge core_clk);
      if (checking && out_valid === 1'b1 && out_ready) begin
        if (words_seen >= PIXELS) fail($sformatf("word %h after the band's %0d words", out_data, PIXELS));
        if (out_data !== expect_mem[words_seen]) begin
          if (mismatches < MISMATCH_REPORTS)
            $display("pixel %0d: out_data %h (dist %0d, amp %0d), expected %h (dist %0d, amp %0d)",
                     words_seen, out_data, out_data[15:0], out_data[27:16],
                     expect_mem[words_seen], expect_mem[words_seen][15:0], expect_mem[words_seen][27:16]);
          mismatches++;
        end
        words_seen++;
      end
    end
  end

  // Runs

  task automatic run_band();
    logic [31:0] status;
    load_vectors();
    reset_lane();
    configure();
    send_band();

    // Quiet time, so that a word beyond the band is seen
    wait (words_seen == PIXELS);
    repeat (200) @(posedge core_clk);
    if (mismatches != 0) fail($sformatf("%0d of %0d words differ from the reference model", mismatches, PIXELS));
    $display("output: %0d words equal to the reference model", PIXELS);

    read_okay(ADDR_STATUS, status);
    if (status[0] !== 1'b1 || status[2:1] !== 2'b00 || status[9:8] !== 2'b00)
      fail($sformatf("STATUS %h after the band, expected idle with no abort", status));
    read_expect(ADDR_BAND_COUNT, 32'd1, "BAND_COUNT");
    read_expect(ADDR_ABORT_COUNT, 32'd0, "ABORT_COUNT");
  endtask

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
    void'($value$plusargs("data=%s", data_dir));
    void'($value$plusargs("period_ns=%f", core_period));
    $display("run %s, core period %0.3f ns", test_name, core_period);

    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, WATCHDOG_NS / 1000.0));
      end
    join_none

    case (test_name)
      "range", "cordic": run_band();
      default: fail({"unknown test '", test_name, "'"});
    endcase

    if (!failed) begin
      $display("run %s: %0d beats sent, %0d words checked", test_name, beats_sent, words_seen);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

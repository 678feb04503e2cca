`timescale 1ns/1ps

// Chip-level checks of configuration copies and busy flags at the lane's ports, one run per +test=NAME
module tb_review;

  import dml_pkg::*;

  localparam int BAND_BEATS = PASSES * BEATS_PER_PASS;
  localparam int BAND_WORDS = PIXELS;
  localparam int MAX_BANDS = 4;
  localparam int MAX_REGS = 256;
  localparam real CORE_PERIOD = 8.888;
  localparam real FS_PERIOD = 10.0;
  localparam real HCLK_PERIOD = 20.0;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ABORT_COUNT = 12'h010;
  localparam logic [11:0] ADDR_SCHED0 = 12'h020;
  localparam logic [11:0] ADDR_SCHED1 = 12'h024;
  localparam logic [11:0] ADDR_WEIGHTS = 12'h050;
  localparam logic [11:0] ADDR_DIST_OFFSET = 12'h058;
  localparam logic [11:0] ADDR_LATTICE = 12'h100;
  localparam logic [31:0] SCHED0_RESET = 32'hD951_C840;
  localparam logic [31:0] SCHED1_RESET = 32'h0000_EA62;
  localparam logic [31:0] RESID_RESET = 32'hFFFF_FFFF;
  localparam logic [11:0] ADDR_RESID_THRESHOLD = 12'h060;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;

  // Ports
  logic fs_clk = 1'b0;
  logic fs_rst_n = 1'b0;
  logic fs_valid = 1'b0;
  logic fs_ready;
  logic [47:0] fs_data = '0;
  logic [4:0] fs_tag = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [31:0] out_data;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [15:0] scan_out;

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
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(FS_PERIOD / 2.0) fs_clk = ~fs_clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  string test_name = "";
  int checks = 0;

  task automatic fail(input string reason);
    $display("REVIEW FAIL %s (at %0.1f ns)", reason, $realtime);
    $finish;
  endtask

  task automatic pass(input string what);
    checks++;
    $display("check %s: ok", what);
  endtask

  // Vectors
  logic [31:0] size_mem [0:2];
  logic [43:0] reg_mem [0:MAX_REGS-1];
  logic [55:0] beat_mem [0:MAX_BANDS*BAND_BEATS-1];
  logic [31:0] expect_mem [0:MAX_BANDS*BAND_WORDS-1];
  int reg_count = 0;

  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name};
    $readmemh({dir, "/sizes.hex"}, size_mem);
    if ($isunknown(size_mem[0])) fail({"no vectors in ", dir});
    reg_count = int'(size_mem[0]);
    if (reg_count > MAX_REGS || int'(size_mem[1]) < 2 * BAND_BEATS) fail({"unexpected sizes in ", dir});
    $readmemh({dir, "/regs.hex"}, reg_mem);
    $readmemh({dir, "/beats.hex"}, beat_mem);
    $readmemh({dir, "/expect.hex"}, expect_mem);
  endtask

  // AHB-Lite master, one transfer at a time
  task automatic ahb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output int resp, output logic [31:0] rdata);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = 3'b010;
    do @(posedge hclk); while (!hreadyout);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout) break;
      waits++;
      if (waits > 2000) fail($sformatf("access to %h never completes", addr));
    end
    resp = hresp ? RESP_ERROR : RESP_OKAY;
    rdata = hrdata;
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input int expected, input string what);
    int resp;
    logic [31:0] rdata;
    ahb(1'b1, addr, data, resp, rdata);
    if (resp != expected)
      fail($sformatf("%s: write of %h to %h got %s", what, data, addr, resp == RESP_OKAY ? "OKAY" : "ERROR"));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    int resp;
    logic [31:0] rdata;
    ahb(1'b0, addr, 32'h0, resp, rdata);
    if (resp != RESP_OKAY || rdata !== value)
      fail($sformatf("%s: read of %h got %s %h, expected OKAY %h", what, addr, resp == RESP_OKAY ? "OKAY" : "ERROR", rdata, value));
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] value);
    int resp;
    ahb(1'b0, addr, 32'h0, resp, value);
    if (resp != RESP_OKAY) fail($sformatf("read of %h got ERROR", addr));
  endtask

  // The bridge answers ERROR until the hclk side sees the core out of reset
  task automatic wait_bridge();
    int resp;
    logic [31:0] rdata;
    for (int i = 0; i < 32; i++) begin
      ahb(1'b0, ADDR_ID, 32'h0, resp, rdata);
      if (resp == RESP_OKAY) return;
    end
    fail("AHB accesses still refused long after core reset");
  endtask

  function automatic logic [31:0] reset_value(input logic [11:0] addr);
    case (addr)
      ADDR_SCHED0: return SCHED0_RESET;
      ADDR_SCHED1: return SCHED1_RESET;
      ADDR_RESID_THRESHOLD: return RESID_RESET;
      default: return 32'h0;
    endcase
  endfunction

  // A case's configuration; skip_reset leaves out the writes of a register's reset value
  task automatic apply_config(input bit skip_reset);
    int skipped;
    skipped = 0;
    for (int i = 0; i < reg_count; i++) begin
      if (skip_reset && reg_mem[i][31:0] == reset_value(reg_mem[i][43:32])) begin
        skipped++;
        continue;
      end
      write_expect(reg_mem[i][43:32], reg_mem[i][31:0], RESP_OKAY, "configuration");
    end
    if (skip_reset) $display("configuration: %0d of %0d writes left out as reset values", skipped, reg_count);
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    fs_rst_n = 1'b0;
    hresetn = 1'b0;
    #(10.0 * FS_PERIOD);
    core_rst_n = 1'b1;
    fs_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    wait_bridge();
  endtask

  task automatic pulse_core_reset();
    @(negedge hclk);
    core_rst_n = 1'b0;
    #(8.0 * CORE_PERIOD);
    core_rst_n = 1'b1;
    wait_bridge();
  endtask

  // Frame-store driver
  int drv_band = -1;
  int drv_done = 0;

  task automatic send_beats(input int band, input int count);
    drv_band = band;
    drv_done = 0;
    for (int i = 0; i < count; i++) begin
      @(negedge fs_clk);
      fs_valid = 1'b1;
      fs_tag = beat_mem[band * BAND_BEATS + i][52:48];
      fs_data = beat_mem[band * BAND_BEATS + i][47:0];
      do @(posedge fs_clk); while (!fs_ready);
      drv_done = i + 1;
    end
    @(negedge fs_clk);
    fs_valid = 1'b0;
  endtask

  // Scoreboard: bands in order, each whole or, after an abort, a prefix without its last word
  int sb_band [$];
  int sb_whole [$];
  int sb_pos = 0;
  int sb_complete = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && out_valid === 1'b1 && out_ready) begin
      logic [31:0] expected;
      forever begin
        if (sb_band.size() == 0) fail($sformatf("output word %h with no band expected", out_data));
        if (!sb_whole[0] && sb_pos > 0 && out_data[30]) begin
          $display("aborted band %0d: %0d words, a prefix without its last word", sb_band[0], sb_pos);
          void'(sb_band.pop_front());
          void'(sb_whole.pop_front());
          sb_pos = 0;
          continue;
        end
        break;
      end
      expected = expect_mem[sb_band[0] * BAND_WORDS + sb_pos];
      if (out_data !== expected) fail($sformatf("band %0d word %0d: out_data %h, expected %h", sb_band[0], sb_pos, out_data, expected));
      sb_pos++;
      if (sb_pos == BAND_WORDS) begin
        if (!sb_whole[0]) fail($sformatf("aborted band %0d was sent whole", sb_band[0]));
        sb_complete++;
        $display("band %0d: %0d words as expected", sb_band[0], BAND_WORDS);
        void'(sb_band.pop_front());
        void'(sb_whole.pop_front());
        sb_pos = 0;
      end
    end
  end

  task automatic wait_complete(input int bands, input real limit_ns);
    real start;
    start = $realtime;
    while (sb_complete < bands) begin
      @(posedge core_clk);
      if ($realtime - start > limit_ns) fail($sformatf("%0d of %0d bands complete after %0.0f ns", sb_complete, bands, limit_ns));
    end
  endtask

  // Schedules: a slot's passes in whole quads of phases 0, 90, 180, 270
  function automatic logic [47:0] schedule(input int q0, input int q1, input int q2);
    logic [47:0] value;
    int pass_index;
    int quads [3];
    quads = '{q0, q1, q2};
    value = '0;
    pass_index = 0;
    for (int s = 0; s < 3; s++)
      for (int q = 0; q < quads[s]; q++)
        for (int phase = 0; phase < 4; phase++) begin
          value[4 * pass_index +: 4] = {2'(phase), 2'(s)};
          pass_index++;
        end
    return value;
  endfunction

  // Configuration copies after a core reset. The core reset returns the schedule to (1,1,1)
  // without a write, so the enable check, the lattice bus and every copy of the schedule must
  // follow the reset values.
  task automatic run_copies_after_reset();
    logic [47:0] refused;
    logic [31:0] value;

    // A schedule that is refused, then a core reset: the reset schedule must be accepted
    reset_all();
    refused = schedule(3, 0, 0);
    write_expect(ADDR_SCHED0, refused[31:0], RESP_OKAY, "schedule (3,0,0)");
    write_expect(ADDR_SCHED1, {16'h0, refused[47:32]}, RESP_OKAY, "schedule (3,0,0)");
    write_expect(ADDR_CTRL, 32'h1, RESP_ERROR, "enable with schedule (3,0,0)");
    read_expect(ADDR_CTRL, 32'h0, "enable with schedule (3,0,0)");
    pass("enable refused with schedule (3,0,0)");
    pulse_core_reset();
    read_expect(ADDR_SCHED0, SCHED0_RESET, "schedule after core reset");
    write_expect(ADDR_CTRL, 32'h1, RESP_OKAY, "enable after core reset, no schedule write");
    read_expect(ADDR_CTRL, 32'h1, "enable after core reset");
    write_expect(ADDR_CTRL, 32'h0, RESP_OKAY, "disable");
    pass("enable accepted on the reset schedule right after a core reset");

    // The reverse: an accepted schedule, a core reset, then one that is refused
    write_expect(ADDR_SCHED0, refused[31:0], RESP_OKAY, "schedule (3,0,0) after core reset");
    write_expect(ADDR_SCHED1, {16'h0, refused[47:32]}, RESP_OKAY, "schedule (3,0,0) after core reset");
    write_expect(ADDR_CTRL, 32'h1, RESP_ERROR, "enable with schedule (3,0,0) after core reset");
    pass("enable refused with schedule (3,0,0) written after the core reset");
    pulse_core_reset();

    // Lattice reads in the first accesses after a core reset
    read_expect(ADDR_LATTICE + 12'(16 * (NCAND - 1) + 8), 32'h0, "lattice read after core reset");
    read_expect(ADDR_LATTICE, 32'h0, "lattice read after core reset");
    write_expect(ADDR_LATTICE + 12'(16 * (NCAND - 1) + 4), 32'h0002_5A5A, RESP_OKAY, "lattice write after core reset");
    read_expect(ADDR_LATTICE + 12'(16 * (NCAND - 1) + 4), 32'h0002_5A5A, "lattice read after a write");
    pass("lattice reads and a write complete right after a core reset");

    // two_freq's configuration (schedule (1,2,0)) enabled, then a core reset, then three_freq's
    // configuration without the schedule writes, which equal the reset values. Band 0 must come
    // out exact, so the schedule, the active slots and the reference quads follow the reset.
    pulse_core_reset();
    load_case("two_freq");
    apply_config(1'b0);
    write_expect(ADDR_CTRL, 32'h1, RESP_OKAY, "enable two_freq");
    repeat (40) @(posedge core_clk);
    write_expect(ADDR_CTRL, 32'h0, RESP_OKAY, "disable two_freq");
    pulse_core_reset();
    load_case("three_freq");
    apply_config(1'b1);
    read_value(ADDR_SCHED1, value);
    if (value !== SCHED1_RESET) fail($sformatf("SCHED1 reads %h after the core reset", value));
    write_expect(ADDR_CTRL, 32'h1, RESP_OKAY, "enable three_freq");
    sb_band.push_back(0);
    sb_whole.push_back(1);
    send_beats(0, BAND_BEATS);
    send_beats(1, BEATS_PER_PASS + 100);
    wait_complete(1, 100000.0);
    pass("three_freq band 0 exact after a core reset that replaced two_freq's schedule");
  endtask

  // Busy flags after a disable in pass 11: the readout and the unwrapper still hold pixels, so a
  // configuration write right behind the disable must get ERROR and change nothing
  task automatic run_disable_pass_11();
    logic [31:0] status;
    logic [31:0] weights;
    logic [31:0] dist_offset;
    logic [31:0] count;
    real disabled_at;
    real refused_at;
    int resp;
    logic [31:0] rdata;

    reset_all();
    load_case("three_freq");
    apply_config(1'b0);
    read_value(ADDR_WEIGHTS, weights);
    read_value(ADDR_DIST_OFFSET, dist_offset);
    write_expect(ADDR_CTRL, 32'h1, RESP_OKAY, "enable");
    sb_band.push_back(0);
    sb_whole.push_back(1);
    sb_band.push_back(1);
    sb_whole.push_back(0);
    fork
      begin
        send_beats(0, BAND_BEATS);
        send_beats(1, 11 * BEATS_PER_PASS + 400);
      end
      begin
        wait (drv_band == 1 && drv_done >= 11 * BEATS_PER_PASS + 300);
        write_expect(ADDR_CTRL, 32'h0, RESP_OKAY, "disable in pass 11");
        disabled_at = $realtime;
        ahb(1'b1, ADDR_WEIGHTS, ~weights, resp, rdata);
        refused_at = $realtime;
        if (resp != RESP_ERROR)
          fail($sformatf("weight write %0.1f core cycles after the disable in pass 11 got OKAY while pixels are in flight",
                         (refused_at - disabled_at) / CORE_PERIOD));
        $display("weight write %0.1f core cycles after the disable in pass 11: ERROR", (refused_at - disabled_at) / CORE_PERIOD);

        // The second write reaches the register file once the readout has drained, while the
        // unwrapper still holds pixels, so it is refused by the unwrapper's busy flag alone
        ahb(1'b1, ADDR_DIST_OFFSET, dist_offset ^ 32'h0000_5A5A, resp, rdata);
        refused_at = $realtime;
        if (resp != RESP_ERROR)
          fail($sformatf("distance offset write %0.1f core cycles after the disable in pass 11 got OKAY while the unwrapper holds pixels",
                         (refused_at - disabled_at) / CORE_PERIOD));
        $display("distance offset write %0.1f core cycles after the disable in pass 11: ERROR", (refused_at - disabled_at) / CORE_PERIOD);
        read_value(ADDR_STATUS, status);
        $display("STATUS %h %0.1f core cycles after the disable", status, ($realtime - disabled_at) / CORE_PERIOD);
      end
    join
    pass("two configuration writes right behind a disable in pass 11 refused");

    // Idle once the pixels in flight have left; the refused write changed nothing
    forever begin
      read_value(ADDR_STATUS, status);
      if (status[0]) break;
      if ($realtime - disabled_at > 50000.0) fail($sformatf("lane not idle after the disable (STATUS %h)", status));
    end
    $display("idle %0.1f core cycles after the disable", ($realtime - disabled_at) / CORE_PERIOD);
    read_expect(ADDR_WEIGHTS, weights, "weights after the refused write");
    read_expect(ADDR_DIST_OFFSET, dist_offset, "distance offset after the refused write");
    read_value(ADDR_STATUS, status);
    if (status[9:8] != 2'b10) fail($sformatf("STATUS %h after a disable in pass 11, expected bit 9 alone", status));
    read_value(ADDR_ABORT_COUNT, count);
    if (count != 32'd1) fail($sformatf("ABORT_COUNT %0d after a disable in pass 11", count));
    write_expect(ADDR_STATUS, 32'h0000_0300, RESP_OKAY, "W1C");
    write_expect(ADDR_WEIGHTS, ~weights, RESP_OKAY, "weight write once idle");
    read_expect(ADDR_WEIGHTS, ~weights & 32'h07FF_FFFF, "weight write once idle");
    if (sb_complete != 1) fail($sformatf("%0d bands complete, expected band 0 alone", sb_complete));
    pass("idle after the disable, both registers unchanged, STATUS bit 9 and ABORT_COUNT 1, a write accepted once idle");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    fork
      begin
        #5ms;
        fail($sformatf("watchdog: run %s still going", test_name));
      end
    join_none
    case (test_name)
      "copies_after_reset": run_copies_after_reset();
      "disable_pass_11": run_disable_pass_11();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (200) @(posedge core_clk);
    if (sb_band.size() != 0 && sb_whole[0]) fail("output incomplete");
    $display("REVIEW PASS %s, %0d checks", test_name, checks);
    $finish;
  end

endmodule

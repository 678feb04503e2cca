// Four-state reset check of bagley_dml: no control output is X or Z once its reset has acted
`timescale 1ns / 1ps

module tb_xprop;

  import dml_pkg::*;

  localparam realtime CORE_PERIOD = 8.888;
  localparam realtime FS_PERIOD = 10.0;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime SLOW_PERIOD = FS_PERIOD;

  // Minimum reset lengths from the interface specification
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FS_RESET_CYCLES = 8;
  localparam int HCLK_RESET_CYCLES = 2;

  // Synchronizer latencies from the interface specification
  localparam int FS_READY_CYCLES = 4;
  localparam int CORE_UP_CORE_CYCLES = 3;
  localparam int CORE_UP_HCLK_CYCLES = 3;

  localparam int IDLE_CYCLES = 200;
  localparam int ERRORS_SHOWN = 20;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BAND_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_UNMAPPED = 12'hFFC;
  localparam logic [31:0] ID_VALUE = {ID_CODE, ID_VERSION, 8'(NCAND)};
  localparam logic [31:0] STATUS_RESET = 32'h0000_0001;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Ports
  logic        core_clk = 1'b0;
  logic        fs_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n;
  logic        fs_rst_n;
  logic        hresetn;
  logic        fs_valid = 1'b0;
  logic        fs_ready;
  logic [47:0] fs_data;
  logic [4:0]  fs_tag;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [31:0] out_data;
  logic        hsel = 1'b0;
  logic [11:0] haddr;
  logic [1:0]  htrans = TRANS_IDLE;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  assign hready = hreadyout;

  bagley_dml dut (.*);

  // Clocks at their specification periods, with unrelated phases
  initial begin
    #1.3;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #3.7;
    forever begin
      fs_clk = 1'b1;
      #(FS_PERIOD / 2);
      fs_clk = 1'b0;
      #(FS_PERIOD / 2);
    end
  end

  initial begin
    #6.1;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2);
    end
  end

  initial begin
    #11.9;
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2);
    end
  end

  // Outputs under check. Each is armed once the reset that governs it has
  // been low for its minimum length.
  localparam int CHECKED = 5;
  localparam int FS_READY = 0;
  localparam int OUT_VALID = 1;
  localparam int HREADYOUT = 2;
  localparam int HRESP = 3;
  localparam int SCAN_OUT = 4;

  string   names[CHECKED] = '{"fs_ready", "out_valid", "hreadyout", "hresp", "scan_out"};
  bit      armed[CHECKED];
  int      samples[CHECKED];
  int      unknown[CHECKED];
  realtime first_unknown[CHECKED];
  int      errors = 0;

  // Data outputs, counted but not judged
  int data_samples = 0;
  int out_data_unknown = 0;
  int hrdata_unknown = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR at %0t: %s", $realtime, text);
    end
  endfunction

  function automatic void sample_one(int which, logic [15:0] value);
    if (!armed[which]) begin
      return;
    end
    samples[which]++;
    if ($isunknown(value)) begin
      if (unknown[which] == 0) begin
        first_unknown[which] = $realtime;
      end
      unknown[which]++;
      fail($sformatf("%s is %b", names[which], which == SCAN_OUT ? value : 16'(value[0])));
    end
  endfunction

  // Sampled at both edges of every functional clock
  always @(posedge core_clk or negedge core_clk or posedge fs_clk or negedge fs_clk or posedge hclk or negedge hclk)
  begin
    sample_one(FS_READY, 16'(fs_ready));
    sample_one(OUT_VALID, 16'(out_valid));
    sample_one(HREADYOUT, 16'(hreadyout));
    sample_one(HRESP, 16'(hresp));
    sample_one(SCAN_OUT, scan_out);
    if (armed[OUT_VALID] && armed[HREADYOUT]) begin
      data_samples++;
      if ($isunknown(out_data)) begin
        out_data_unknown++;
      end
      if ($isunknown(hrdata)) begin
        hrdata_unknown++;
      end
    end
  end

  // Values that the interface gives while a reset is in force or the lane is idle
  bit in_fs_or_core_reset = 1'b0;
  bit fs_ready_due = 1'b0;

  always @(posedge fs_clk) begin
    if (armed[FS_READY] && in_fs_or_core_reset && fs_ready !== 1'b0) begin
      fail($sformatf("fs_ready is %b during reset", fs_ready));
    end
    if (fs_ready_due && fs_ready !== 1'b1) begin
      fail($sformatf("fs_ready is %b after both resets ended", fs_ready));
    end
  end

  always @(posedge core_clk) begin
    if (armed[OUT_VALID] && out_valid !== 1'b0) begin
      fail($sformatf("out_valid is %b with no data sent", out_valid));
    end
  end

  bit ahb_busy = 1'b0;

  always @(posedge hclk) begin
    if (armed[HREADYOUT] && !ahb_busy && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail($sformatf("idle bus sees hreadyout %b, hresp %b", hreadyout, hresp));
    end
  end

  // Idle inputs. With +x_data the data inputs are X while nothing qualifies
  // them, as the interface allows.
  bit x_data = 1'b1;

  task automatic idle_inputs();
    if (x_data) begin
      fs_data = 'x;
      fs_tag = 'x;
      haddr = 'x;
      hwrite = 1'bx;
      hsize = 'x;
      hwdata = 'x;
    end else begin
      fs_data = '0;
      fs_tag = '0;
      haddr = '0;
      hwrite = 1'b0;
      hsize = SIZE_WORD;
      hwdata = '0;
    end
  endtask

  // AHB-Lite read, driven 1 ns after the rising edge
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    ahb_busy = 1'b1;
    @(posedge hclk);
    #1.0;
    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    haddr = address;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
    do begin
      @(posedge hclk);
    end while (hreadyout !== 1'b1);
    #1.0;
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    idle_inputs();
    do begin
      @(posedge hclk);
    end while (hreadyout === 1'b0);
    data = hrdata;
    error = hresp;
    if (hreadyout !== 1'b1 || $isunknown(hresp) || (!hresp && $isunknown(hrdata))) begin
      fail($sformatf("read of 0x%03h ends with hreadyout %b, hresp %b, hrdata %h", address, hreadyout, hresp,
                     hrdata));
    end
    @(negedge hclk);
    ahb_busy = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic expected_error);
    logic [31:0] data;
    logic        error;
    ahb_read(address, data, error);
    if (error !== expected_error || (!expected_error && data !== expected)) begin
      fail($sformatf("read of 0x%03h gives %h with hresp %b, expected %h with hresp %b", address, data, error,
                     expected, expected_error));
    end else begin
      $display("read 0x%03h: %s %h", address, error ? "ERROR" : "OKAY", data);
    end
  endtask

  // Reset control. Resets are named c (core_rst_n), f (fs_rst_n) and h (hresetn).
  realtime asserted_at[3];
  bit      low[3];

  function automatic int reset_index(byte name);
    case (name)
      "c": return 0;
      "f": return 1;
      "h": return 2;
      default: $fatal(1, "reset order names c, f and h, not %c", name);
    endcase
  endfunction

  task automatic drive_reset(int which, logic value);
    case (which)
      0: core_rst_n = value;
      1: fs_rst_n = value;
      default: hresetn = value;
    endcase
    low[which] = !value;
    if (!value) begin
      asserted_at[which] = $realtime;
    end
    in_fs_or_core_reset = low[0] || low[1];
  endtask

  // Arming follows each reset's minimum length
  initial begin
    fork
      forever begin
        wait (low[0]);
        #(CORE_RESET_CYCLES * CORE_PERIOD);
        if (low[0]) begin
          armed[OUT_VALID] = 1'b1;
          armed[FS_READY] = 1'b1;
          armed[SCAN_OUT] = 1'b1;
        end
        wait (!low[0]);
      end
      forever begin
        wait (low[1]);
        #(FS_RESET_CYCLES * FS_PERIOD);
        if (low[1]) begin
          armed[FS_READY] = 1'b1;
        end
        wait (!low[1]);
      end
      forever begin
        wait (low[2]);
        #(HCLK_RESET_CYCLES * HCLK_PERIOD);
        if (low[2]) begin
          armed[HREADYOUT] = 1'b1;
          armed[HRESP] = 1'b1;
        end
        wait (!low[2]);
      end
    join
  end

  string start_mode = "low";
  string assert_order = "cfh";
  string release_order = "cfh";

  initial begin
    int x_data_arg;
    realtime both_up;
    realtime core_up_due;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("start=%s", start_mode));
    void'($value$plusargs("assert=%s", assert_order));
    void'($value$plusargs("release=%s", release_order));
    if ($value$plusargs("x_data=%d", x_data_arg)) begin
      x_data = x_data_arg != 0;
    end
    if (assert_order.len() != 3 || release_order.len() != 3) begin
      $fatal(1, "+assert and +release name each of c, f and h once");
    end
    $display("xprop: resets start %s, asserted %s, released %s, data inputs %s", start_mode, assert_order,
             release_order, x_data ? "X while unqualified" : "0");
    idle_inputs();

    // Power-on: resets low from the start, or high over an X state and then
    // asserted one by one
    if (start_mode == "low") begin
      for (int i = 0; i < 3; i++) begin
        drive_reset(i, 1'b0);
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        drive_reset(i, 1'b1);
      end
      #(5 * SLOW_PERIOD);
      for (int i = 0; i < 3; i++) begin
        drive_reset(reset_index(assert_order[i]), 1'b0);
        #(1.7 * CORE_PERIOD);
      end
    end

    // Each reset held for its minimum length, then released in order with
    // hresetn released on a falling edge of hclk
    for (int i = 0; i < 3; i++) begin
      int      which;
      realtime hold;
      which = reset_index(release_order[i]);
      hold = which == 0 ? CORE_RESET_CYCLES * CORE_PERIOD :
             which == 1 ? FS_RESET_CYCLES * FS_PERIOD : HCLK_RESET_CYCLES * HCLK_PERIOD;
      if ($realtime < asserted_at[which] + hold + 0.1) begin
        #(asserted_at[which] + hold + 0.1 - $realtime);
      end
      if (which == 2) begin
        @(negedge hclk);
      end else begin
        #(0.37 * (i + 1));
      end
      drive_reset(which, 1'b1);
      $display("%s released at %0t", which == 0 ? "core_rst_n" : which == 1 ? "fs_rst_n" : "hresetn", $realtime);
      #(1.5 * HCLK_PERIOD);
    end

    foreach (armed[i]) begin
      if (!armed[i]) begin
        fail($sformatf("%s was never armed", names[i]));
      end
    end

    // fs_ready rises within four cycles of the slower clock of the two
    both_up = $realtime;
    #(FS_READY_CYCLES * SLOW_PERIOD + 0.5);
    fs_ready_due = 1'b1;

    // Idle stretch
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Short bus sequence once the hclk side sees the core out of reset
    core_up_due = both_up + CORE_UP_CORE_CYCLES * CORE_PERIOD + CORE_UP_HCLK_CYCLES * HCLK_PERIOD;
    if ($realtime < core_up_due) begin
      #(core_up_due - $realtime);
    end
    expect_read(ADDR_STATUS, STATUS_RESET, 1'b0);
    expect_read(ADDR_ID, ID_VALUE, 1'b0);
    expect_read(ADDR_BAND_COUNT, 32'h0, 1'b0);
    expect_read(ADDR_UNMAPPED, 32'h0, 1'b1);
    expect_read(ADDR_STATUS, STATUS_RESET, 1'b0);

    // Idle again after the bus sequence
    repeat (IDLE_CYCLES) @(posedge core_clk);

    $display("%10s %8s %8s  %s", "output", "samples", "X or Z", "first X or Z");
    foreach (names[i]) begin
      $display("%10s %8d %8d  %s", names[i], samples[i], unknown[i],
               unknown[i] ? $sformatf("%0t", first_unknown[i]) : "-");
    end
    $display("data outputs, not judged: out_data X in %0d and hrdata X in %0d of %0d samples", out_data_unknown,
             hrdata_unknown, data_samples);
    if (errors == 0) begin
      $display("PASS tb_xprop");
      $finish;
    end else begin
      $display("FAIL tb_xprop: %0d errors", errors);
      $fatal(1, "tb_xprop failed");
    end
  end

endmodule

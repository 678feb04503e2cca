`timescale 1ns / 1ps

// Disable written around the end of pass 11: the band is read out whole or aborted and counted
module tb_late_disable;

  import dml_pkg::*;

  localparam int BAND_BEATS = PASSES * BEATS_PER_PASS;
  localparam int LAST_PASS_BEATS = (PASSES - 1) * BEATS_PER_PASS;
  localparam realtime CORE_PERIOD = 8.888;
  localparam realtime FS_PERIOD = 10.0;
  localparam realtime HCLK_PERIOD = 20.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BAND_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_ABORT_COUNT = 12'h010;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Outcomes a point allows
  localparam int EITHER = 0;
  localparam int WHOLE = 1;
  localparam int ABORTED = 2;

  // Points other than the sweep
  localparam int EARLY_BEAT = LAST_PASS_BEATS + 700;
  localparam realtime LATE_OFFSET = 3000.0;

  // Ports
  logic        fs_clk = 1'b0;
  logic        fs_rst_n = 1'b0;
  logic        fs_valid = 1'b0;
  logic        fs_ready;
  logic [47:0] fs_data = '0;
  logic [4:0]  fs_tag = '0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [31:0] out_data;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = TRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = SIZE_WORD;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  assign hready = hreadyout;

  bagley_dml dut (.*);

  // Clocks
  initial begin
    #1.37;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #3.11;
    forever begin
      fs_clk = 1'b1;
      #(FS_PERIOD / 2);
      fs_clk = 1'b0;
      #(FS_PERIOD / 2);
    end
  end

  // hclk can be moved once so that a rising edge lands at hclk_align. The low phase before that
  // edge is stretched by less than one period, which only happens while the bus is idle.
  realtime hclk_align = -1.0;
  realtime hclk_next_rise = 6.53;

  initial begin
    #6.53;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk_next_rise = $realtime + HCLK_PERIOD / 2;
      if (hclk_align >= hclk_next_rise) begin
        realtime ahead;
        ahead = hclk_align - hclk_next_rise;
        hclk_next_rise += ahead - HCLK_PERIOD * $floor(ahead / HCLK_PERIOD);
        hclk_align = -1.0;
      end
      hclk = 1'b0;
      #(hclk_next_rise - $realtime);
    end
  end

  int failures = 0;
  int passes = 0;

  function automatic void fail(string text);
    failures++;
    $display("FAIL %s (at %0.3f ns)", text, $realtime);
  endfunction

  // AHB-Lite master
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = SIZE_WORD;
    do @(posedge hclk); while (!hready);
    ahb_data_phase(write, data, read_data, error);
  endtask

  task automatic ahb_data_phase(input bit write, input logic [31:0] data, output logic [31:0] read_data,
                                output logic error);
    int waits = 0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwdata = write ? data : '0;
    do begin
      @(posedge hclk);
      waits++;
      if (waits > 64) $fatal(1, "AHB access to %h never completes", haddr);
    end while (!hreadyout);
    read_data = hrdata;
    error = hresp;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    ahb_transfer(1'b0, address, '0, value, error);
    if (error) fail($sformatf("read of %h got ERROR", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    ahb_transfer(1'b1, address, value, unused, error);
    if (error) fail($sformatf("write of %h to %h got ERROR", value, address));
  endtask

  // CTRL written 0 with its address phase at exactly the given time
  realtime disable_address_at;

  task automatic disable_at(input realtime address_at);
    logic [31:0] unused;
    logic        error;
    if (address_at < $realtime + 2 * HCLK_PERIOD) $fatal(1, "disable at %0.3f ns is too close", address_at);
    hclk_align = address_at;
    do @(negedge hclk); while (hclk_next_rise < address_at - 0.001);
    if (hclk_next_rise > address_at + 0.001) $fatal(1, "hclk rises at %0.3f ns, not %0.3f ns", hclk_next_rise, address_at);
    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    haddr = ADDR_CTRL;
    hwrite = 1'b1;
    hsize = SIZE_WORD;
    @(posedge hclk);
    if (!hready) $fatal(1, "bus busy at the disable");
    disable_address_at = $realtime;
    ahb_data_phase(1'b1, 32'h0, unused, error);
    if (error) fail("disable got ERROR");
  endtask

  // Resets at more than their minimum lengths, then the bridge up and fs_ready high
  task automatic reset_lane();
    logic [31:0] id;
    logic        error;
    @(negedge hclk);
    core_rst_n = 1'b0;
    fs_rst_n = 1'b0;
    hresetn = 1'b0;
    fs_valid = 1'b0;
    repeat (6) @(negedge hclk);
    core_rst_n = 1'b1;
    fs_rst_n = 1'b1;
    hresetn = 1'b1;
    do ahb_transfer(1'b0, ADDR_ID, '0, id, error); while (error);
    wait (fs_ready === 1'b1);
  endtask

  // Frame-store driver, fs_valid held high for the whole band
  int      beats_sent;
  realtime beat_taken_at [BAND_BEATS];

  task automatic send_band();
    beats_sent = 0;
    for (int beat = 0; beat < BAND_BEATS; beat++) begin
      int index;
      index = beat % BEATS_PER_PASS;
      @(negedge fs_clk);
      fs_valid = 1'b1;
      fs_tag = {index == 0, 4'(beat / BEATS_PER_PASS)};
      fs_data = {12'(index * 7 + 300), 12'(index * 3 + 100), 12'(beat * 5 + 200), 12'(beat + 900)};
      do @(posedge fs_clk); while (!fs_ready);
      beat_taken_at[beat] = $realtime;
      beats_sent++;
    end
    @(negedge fs_clk);
    fs_valid = 1'b0;
  endtask

  // Output monitor
  int words;
  int first_words;
  int last_words;
  int last_position;

  always @(posedge core_clk) begin
    if (core_rst_n && out_valid === 1'b1 && out_ready) begin
      if (out_data[30]) first_words++;
      if (out_data[31]) begin
        last_words++;
        last_position = words;
      end
      words++;
    end
  end

  // One point: a fresh lane, one band, and the disable at offset after the taking of the
  // reference beat
  task automatic run_point(input string name, input int reference_beat, input realtime offset,
                           input int expected);
    logic [31:0] status;
    logic [31:0] bands;
    logic [31:0] aborts;
    logic [31:0] control;
    realtime     limit;
    bit          whole;
    bit          aborted;
    string       outcome;

    reset_lane();
    words = 0;
    first_words = 0;
    last_words = 0;
    last_position = -1;
    read_register(ADDR_STATUS, status);
    read_register(ADDR_BAND_COUNT, bands);
    read_register(ADDR_ABORT_COUNT, aborts);
    if (status !== 32'h1 || bands !== 0 || aborts !== 0)
      fail($sformatf("%s: after reset STATUS %h, BAND_COUNT %0d, ABORT_COUNT %0d", name, status, bands, aborts));
    write_register(ADDR_CTRL, 32'h1);

    fork
      send_band();
      begin
        wait (beats_sent > reference_beat);
        disable_at(beat_taken_at[reference_beat] + offset);
      end
    join

    // Idle, then the output FIFO drained
    limit = $realtime + 100000.0;
    do begin
      read_register(ADDR_STATUS, status);
      if ($realtime > limit) begin
        fail($sformatf("%s: lane not idle (STATUS %h)", name, status));
        break;
      end
    end while (!status[0]);
    repeat (200) @(posedge core_clk);

    read_register(ADDR_STATUS, status);
    read_register(ADDR_BAND_COUNT, bands);
    read_register(ADDR_ABORT_COUNT, aborts);
    read_register(ADDR_CTRL, control);

    whole = words == PIXELS && first_words == 1 && last_words == 1 && last_position == PIXELS - 1 && bands == 1
            && aborts == 0 && status[9:8] == 2'b00;
    aborted = last_words == 0 && bands == 0 && aborts == 1 && status[9:8] == 2'b10;
    outcome = whole ? "whole" : aborted ? "aborted" : "neither";
    $display("%s: disable %0.1f ns after beat %0d: %0d words, band-last %0d, STATUS %03h, BAND_COUNT %0d, ABORT_COUNT %0d: %s",
             name, disable_address_at - beat_taken_at[reference_beat], reference_beat, words, last_words, status[11:0],
             bands, aborts, outcome);

    if (control !== 32'h0 || status[2:0] !== 3'b001) begin
      fail($sformatf("%s: CTRL %h, STATUS %h at the end", name, control, status));
    end else if (expected == WHOLE && !whole) begin
      fail($sformatf("%s: band not read out whole", name));
    end else if (expected == ABORTED && !aborted) begin
      fail($sformatf("%s: band not aborted and counted", name));
    end else if (!whole && !aborted) begin
      fail($sformatf("%s: band neither whole nor aborted and counted", name));
    end else begin
      passes++;
    end
  endtask

  initial begin
    realtime from;
    realtime to;
    realtime step;

    from = 150.0;
    to = 260.0;
    step = 2.0;
    void'($value$plusargs("from=%f", from));
    void'($value$plusargs("to=%f", to));
    void'($value$plusargs("step=%f", step));

    if (!$test$plusargs("sweep_only")) begin
      run_point("early", EARLY_BEAT, 150.0, ABORTED);
      run_point("late", BAND_BEATS - 1, LATE_OFFSET, WHOLE);
    end
    for (realtime offset = from; offset <= to + 0.001; offset += step) begin
      run_point("sweep", BAND_BEATS - 1, offset, EITHER);
    end

    $display("late disable: %0d passed, %0d failed", passes, failures);
    if (failures != 0) $fatal(1, "late disable failed");
    $finish;
  end

endmodule

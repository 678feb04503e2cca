`timescale 1ns / 1ps

// fs reset over a band in accumulation and over an idle lane, with the reset tree modelled.
// The RTL clears all flops behind a reset net at once; in silicon the tree reaches them a few
// hundred ps apart, so a core_clk edge can fall between two clears while the logic that the reset
// leaves alone runs on. reset_tree.svh lists the core_clk flops of the RTL under test that fs_rst_n
// clears through an asynchronous pin, also where a core_clk flop launches the clear, and those
// that sample its change at once, each feeding such logic. A late one keeps its value for
// tree_skew after its reset net or fs_rst_n falls; a cleared one then clears.
module tb_fs_reset;

  import dml_pkg::*;

  localparam realtime CORE_PERIOD = 8.888;
  localparam realtime FS_PERIOD = 10.0;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime FS_RESET_LENGTH = 100.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ABORT_COUNT = 12'h010;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Situations
  localparam int BAND = 0;
  localparam int IDLE = 1;
  localparam int BURST_BEATS = 8;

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

  initial begin
    #6.53;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2);
    end
  end

  // Reset tree model
  localparam int TREE_SIZE = 64;

  bit      tree_late [TREE_SIZE];
  realtime tree_skew = 0.3;
  realtime tree_hold = 2 * CORE_PERIOD;
  int      tree_held = 0;

  `include "reset_tree.svh"

  function automatic string situation_name(int situation);
    return situation == BAND ? "band in pass 1" : "idle";
  endfunction

  function automatic string split_name(int split);
    if (TREE_LEAVES == 0) return "none late";
    if (split < TREE_LEAVES) return {"late ", tree_names[split]};
    return {"late all but ", tree_names[split - TREE_LEAVES]};
  endfunction

  function automatic void set_split(int split);
    for (int leaf = 0; leaf < TREE_SIZE; leaf++) begin
      tree_late[leaf] = leaf < TREE_LEAVES && (split < TREE_LEAVES ? leaf == split : leaf != split - TREE_LEAVES);
    end
  endfunction

  // AHB-Lite master
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits = 0;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = SIZE_WORD;
    do @(posedge hclk); while (!hready);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwdata = write ? data : '0;
    do begin
      @(posedge hclk);
      waits++;
      if (waits > 64) $fatal(1, "AHB access to %h never completes", address);
    end while (!hreadyout);
    read_data = hrdata;
    error = hresp;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    ahb_transfer(1'b0, address, '0, value, error);
    if (error) $fatal(1, "read of %h got ERROR", address);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    ahb_transfer(1'b1, address, value, unused, error);
    if (error) $fatal(1, "write of %h to %h got ERROR", value, address);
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

  // Frame-store driver. A beat still waiting when fs_rst_n falls is dropped.
  realtime burst_at;

  task automatic send_beats(input int pass, input int first, input int count, input bit mark_burst);
    for (int index = first; index < first + count; index++) begin
      @(negedge fs_clk);
      if (!fs_rst_n) break;
      fs_valid = 1'b1;
      fs_tag = {index == 0, 4'(pass)};
      fs_data = {12'(index * 7 + 300), 12'(index * 3 + 100), 12'(pass * 5 + 200), 12'(index + 900)};
      do @(posedge fs_clk); while (!fs_ready && fs_rst_n);
      if (!fs_rst_n) break;
      if (mark_burst && index == first) burst_at = $realtime;
    end
    @(negedge fs_clk);
    fs_valid = 1'b0;
  endtask

  // The fs reset falls offset after the first beat of the burst is taken, with the split's
  // late flops armed for that fall alone
  task automatic fs_reset_after_burst(input realtime offset, input int split);
    wait (burst_at > 0.0);
    #(burst_at + offset - $realtime);
    set_split(split);
    fs_rst_n = 1'b0;
    #(FS_RESET_LENGTH);
    set_split(-1);
    fs_rst_n = 1'b1;
  endtask

  // One point: the situation built afresh, fs_rst_n at offset, then STATUS and ABORT_COUNT
  int point_failures;

  task automatic run_point(input int situation, input int split, input realtime offset);
    logic [31:0] status;
    logic [31:0] aborts;
    logic [31:0] expected_aborts;
    realtime     limit;

    reset_lane();
    burst_at = 0.0;
    if (situation == BAND) begin
      // Band in pass 1, three beats in the FIFO after the first five of pass 1
      write_register(ADDR_CTRL, 32'h1);
      send_beats(0, 0, BEATS_PER_PASS, 1'b0);
      repeat (40) @(posedge core_clk);
      fork
        send_beats(1, 0, BURST_BEATS, 1'b1);
        fs_reset_after_burst(offset, split);
      join
    end else begin
      // Start of pass 0 and four more beats discarded while disabled, then enabled and idle with
      // beats of pass 0 in the FIFO
      send_beats(0, 0, 5, 1'b0);
      repeat (40) @(posedge core_clk);
      write_register(ADDR_CTRL, 32'h1);
      repeat (40) @(posedge core_clk);
      fork
        send_beats(0, 5, BURST_BEATS, 1'b1);
        fs_reset_after_burst(offset, split);
      join
    end

    wait (fs_ready === 1'b1);
    limit = $realtime + 20000.0;
    do begin
      read_register(ADDR_STATUS, status);
      if ($realtime > limit) break;
    end while (!status[0]);
    read_register(ADDR_ABORT_COUNT, aborts);

    expected_aborts = situation == BAND ? 1 : 0;
    if (status !== {22'd0, expected_aborts == 1, 9'd1} || aborts !== expected_aborts) begin
      point_failures++;
      if (point_failures <= 3)
        $display("FAIL %s, %s, fs_rst_n falls %0.3f ns after the burst's first beat: STATUS %03h, ABORT_COUNT %0d (expected %03h and %0d)",
                 situation_name(situation), split_name(split), offset, status[11:0], aborts,
                 expected_aborts == 1 ? 12'h201 : 12'h001, expected_aborts);
    end
  endtask

  initial begin
    realtime start[2];
    realtime span;
    realtime step;
    int      shard;
    int      shards;
    int      splits;
    int      failures;
    int      passes;

    span = 2 * CORE_PERIOD;
    step = 0.1;
    shard = 0;
    shards = 1;
    failures = 0;
    passes = 0;

    // The band's window holds the pop of its sixth beat of pass 1, with the read pointer at 5 and
    // the synchronized write pointer at 8. The idle one holds two pops of discarded beats.
    start[BAND] = 102.0;
    start[IDLE] = 40.0;
    void'($value$plusargs("band_start=%f", start[BAND]));
    void'($value$plusargs("idle_start=%f", start[IDLE]));
    void'($value$plusargs("step=%f", step));
    void'($value$plusargs("skew=%f", tree_skew));
    void'($value$plusargs("shard=%d", shard));
    void'($value$plusargs("shards=%d", shards));
    if (TREE_LEAVES > TREE_SIZE) $fatal(1, "%0d modelled variables, more than %0d", TREE_LEAVES, TREE_SIZE);

    splits = TREE_LEAVES == 0 ? 1 : 2 * TREE_LEAVES;
    $display("fs reset: %0d modelled variables, %0d splits, clears %0.3f ns apart", TREE_LEAVES, splits, tree_skew);
    for (int split = shard; split < splits; split += shards) begin
      for (int situation = BAND; situation <= IDLE; situation++) begin
        int points;
        int held;
        points = 0;
        held = tree_held;
        point_failures = 0;
        for (realtime offset = start[situation]; offset < start[situation] + span; offset += step) begin
          run_point(situation, split, offset);
          points++;
        end
        if (TREE_LEAVES > 0 && tree_held == held) begin
          $display("FAIL %s, %s: the model never acted", situation_name(situation), split_name(split));
          point_failures++;
        end
        $display("%s, %s: %0d points, %0d failed", situation_name(situation), split_name(split), points,
                 point_failures);
        if (point_failures == 0) passes++;
        else failures++;
      end
    end

    $display("fs reset: %0d passed, %0d failed", passes, failures);
    if (failures != 0) $fatal(1, "fs reset failed");
    $finish;
  end

endmodule

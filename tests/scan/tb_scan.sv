// Scan shift through every chain of the layout's netlist with a 0011 pattern
`timescale 1ns / 1ps

module tb_scan;

  localparam realtime CORE_PERIOD = 8.888;
  localparam realtime FS_PERIOD = 10.0;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam int      CHAINS = 16;
  localparam int      EXTRA_SHIFTS = 64;
  localparam int      ERRORS_SHOWN = 40;
  localparam logic [3:0] PATTERN = 4'b1100;

  logic        core_clk = 1'b0;
  logic        fs_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fs_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        fs_valid = 1'b0;
  logic        fs_ready;
  logic [47:0] fs_data = '0;
  logic [4:0]  fs_tag = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [31:0] out_data;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '1;
  logic [15:0] scan_out;

  bagley_dml dut (.*);

  // Functional clocks run through the whole session; hclk stops low in test mode
  bit hclk_run = 1'b1;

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
    while (hclk_run) begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2);
    end
  end

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR at %0t: %s", $realtime, text);
    end
  endfunction

  localparam int LEAD = 4;
  localparam int MAX_SHIFTS = 4096;
  localparam int SHOWN_BITS = 16;

  // Bit that enters chain n at shift k: n + LEAD ones, then the pattern. No
  // shifted copy of this stream matches it, so a chain's length is the one
  // shift count from which its output follows the stream, whatever the flops
  // held before. A chain fed from another chain's pin shows another count.
  function automatic logic entering(int chain, int shift);
    return shift < chain + LEAD ? 1'b1 : PATTERN[(shift - chain - LEAD) % 4];
  endfunction

  int   expected_length[CHAINS];
  int   measured_length[CHAINS];
  int   mismatches[CHAINS];
  logic seen[CHAINS][MAX_SHIFTS];

  initial begin
    int      shifts;
    int      longest;
    realtime start;

    $timeformat(-9, 3, " ns", 0);
    longest = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", n), expected_length[n])) begin
        $fatal(1, "no +length%0d: the chain list gives every chain's length", n);
      end
      measured_length[n] = -1;
      longest = expected_length[n] > longest ? expected_length[n] : longest;
    end
    shifts = longest + CHAINS + LEAD + EXTRA_SHIFTS;
    if (shifts >= MAX_SHIFTS) begin
      $fatal(1, "a chain of %0d flops is longer than this bench takes", longest);
    end

    // Tester's order: test_mode with scan_clk low, four cycles of both
    // functional clocks, then scan_en with scan_clk and hclk low
    #(10 * HCLK_PERIOD);
    @(negedge hclk);
    hclk_run = 1'b0;
    test_mode = 1'b1;
    #(8 * FS_PERIOD);
    if (scan_clk !== 1'b0 || hclk !== 1'b0) begin
      fail("scan_en rises with scan_clk or hclk high");
    end
    scan_en = 1'b1;
    #(SCAN_PERIOD / 2);

    // Shift. The input for each rising edge is set at the falling edge before
    // it, where the output after the edges so far is sampled.
    start = $realtime;
    for (int k = 0; k <= shifts; k++) begin
      for (int n = 0; n < CHAINS; n++) begin
        seen[n][k] = scan_out[n];
        scan_in[n] = entering(n, k);
      end
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end
    $display("%0d shifts in %0t of simulated time", shifts, $realtime - start);

    $display("%5s %8s %8s %10s  %s", "chain", "list", "measured", "mismatches", "pattern at the output");
    for (int n = 0; n < CHAINS; n++) begin
      judge(n, shifts);
      $display("%5d %8d %8d %10d  %s", n, expected_length[n], measured_length[n], mismatches[n],
               shown(n, expected_length[n] + n + LEAD));
      if (measured_length[n] != expected_length[n]) begin
        fail($sformatf("chain %0d is %0d flops long by simulation, %0d by the chain list", n,
                       measured_length[n], expected_length[n]));
      end
    end
    if (errors == 0) begin
      $display("PASS tb_scan");
      $finish;
    end else begin
      $display("FAIL tb_scan: %0d errors", errors);
      $fatal(1, "tb_scan failed");
    end
  end

  // The measured length is the smallest shift count from which the output
  // follows the stream to the last shift. Mismatches count against the
  // listed length, from that length on.
  function automatic bit follows(int n, int length, int shifts);
    for (int k = length; k <= shifts; k++) begin
      if (seen[n][k] !== entering(n, k - length)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic judge(int n, int shifts);
    measured_length[n] = -1;
    for (int length = 1; length <= shifts - CHAINS - LEAD - 4; length++) begin
      if (follows(n, length, shifts)) begin
        measured_length[n] = length;
        break;
      end
    end
    for (int k = expected_length[n]; k <= shifts; k++) begin
      if (seen[n][k] !== entering(n, k - expected_length[n])) begin
        mismatches[n]++;
        if (mismatches[n] <= 4) begin
          fail($sformatf("chain %0d after %0d shifts: scan_out %b, expected %b", n, k, seen[n][k],
                         entering(n, k - expected_length[n])));
        end
      end
    end
  endtask

  function automatic string shown(int n, int from);
    string text;
    text = "";
    for (int k = from; k < from + SHOWN_BITS; k++) begin
      text = {text, $sformatf("%b", seen[n][k])};
    end
    return text;
  endfunction

endmodule

`timescale 1ns/1ps

// Two gates with known enables, for the duty comparison's own test
module tb_duty;

  logic clk = 1'b0;
  logic running = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] phase = '0;
  logic quarter_enable;
  logic half_enable;
  logic quarter_clk;
  logic half_clk;

  always #5 clk = ~clk;

  always_ff @(posedge clk) phase <= phase + 2'd1;

  assign quarter_enable = phase == 2'd0;
  assign half_enable = phase[0];

  dml_clock_gate_scan u_gate_quarter (
    .clk    (clk),
    .enable (quarter_enable),
    .scan_en(scan_en),
    .clk_out(quarter_clk)
  );

  dml_clock_gate_scan u_gate_half (
    .clk    (clk),
    .enable (half_enable),
    .scan_en(scan_en),
    .clk_out(half_clk)
  );

  // 400 edges outside the window, then 800 counted
  initial begin
    repeat (400) @(negedge clk);
    running = 1'b1;
    repeat (800) @(negedge clk);
    running = 1'b0;
    repeat (20) @(negedge clk);
    $finish;
  end

endmodule

bind dml_clock_gate_scan dml_gate_duty u_duty (
  .clk    (clk),
  .enable (enable),
  .scan_en(scan_en),
  .clk_out(clk_out),
  .running(tb_duty.running)
);

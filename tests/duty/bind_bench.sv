// Duty monitor in every functional gate of the locked bench's lane, counting while the lane is enabled
bind dml_clock_gate_scan dml_gate_duty u_duty (
  .clk    (clk),
  .enable (enable),
  .scan_en(scan_en),
  .clk_out(clk_out),
  .running(bagley_dml_tb.dut.cfg_enable)
);

// Clock controllers and the hclk test mux of the RTL, as the pulse bench sees them
module pulse_dut (
  input  logic core_clk,
  input  logic fs_clk,
  input  logic hclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  output logic core_out,
  output logic fs_out,
  output logic hclk_out
);

  dml_occ u_occ_core (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_out  (core_out)
  );

  dml_occ u_occ_fs (
    .clk      (fs_clk),
    .rst_n    (rst_n),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_out  (fs_out)
  );

  dml_test_clock_mux u_tmux_h (
    .clk_func(hclk),
    .clk_test(scan_clk),
    .select  (test_mode && scan_en),
    .clk_out (hclk_out)
  );

endmodule

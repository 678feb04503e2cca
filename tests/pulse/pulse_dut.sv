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
  output logic hclk_out,
  output logic core_select,
  output logic fs_select,
  output logic hclk_select,
  output logic core_scan_arrival,
  output logic fs_scan_arrival,
  output logic core_test_arrival,
  output logic fs_test_arrival,
  output logic core_sync_clk,
  output logic fs_sync_clk,
  output logic core_mux_func,
  output logic core_mux_test,
  output logic fs_mux_func,
  output logic fs_mux_test,
  output logic hclk_mux_func,
  output logic hclk_mux_test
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

  // Where the pins act: mux selects and the synchronizers' first stages
  assign core_select = u_occ_core.u_mux.select;
  assign fs_select = u_occ_fs.u_mux.select;
  assign hclk_select = u_tmux_h.select;
  assign core_scan_arrival = u_occ_core.u_scan_sync.d;
  assign fs_scan_arrival = u_occ_fs.u_scan_sync.d;
  assign core_test_arrival = u_occ_core.u_test_sync.d;
  assign fs_test_arrival = u_occ_fs.u_test_sync.d;
  assign core_sync_clk = u_occ_core.u_scan_sync.clk;
  assign fs_sync_clk = u_occ_fs.u_scan_sync.clk;
  assign core_mux_func = u_occ_core.u_mux.clk_func;
  assign core_mux_test = u_occ_core.u_mux.clk_test;
  assign fs_mux_func = u_occ_fs.u_mux.clk_func;
  assign fs_mux_test = u_occ_fs.u_mux.clk_test;
  assign hclk_mux_func = u_tmux_h.clk_func;
  assign hclk_mux_test = u_tmux_h.clk_test;

endmodule

module dml_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  dml_sync #(.RESET_VALUE(1'b0)) u_sync (
    .clk  (clk),
    .rst_n(rst_n_in),
    .d    (1'b1),
    .q    (released)
  );

  // In test mode the pin passes straight through, so that no scan flop drives
  // a reset and a shift cannot clear the domain.
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule

// On-chip clock controller: a clock gate on the functional clock followed by
// the test clock mux, whose select is test_mode AND scan_en from the pins. The
// gate is open while the synchronized test_mode is low. In test mode it stays
// closed, except that each synchronized fall of scan_en opens it for exactly
// two functional cycles. The enable flops run on the ungated clock.
module dml_occ (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic local_rst_n;
  logic test_sync;
  logic scan_sync;
  logic scan_previous;
  logic capture_start;
  logic second_pulse;
  logic gate_open;
  logic gated_clk;

  dml_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(local_rst_n)
  );

  // Test pins
  dml_sync #(.RESET_VALUE(1'b0)) u_test_sync (
    .clk  (clk),
    .rst_n(local_rst_n),
    .d    (test_mode),
    .q    (test_sync)
  );

  dml_sync #(.RESET_VALUE(1'b0)) u_scan_sync (
    .clk  (clk),
    .rst_n(local_rst_n),
    .d    (scan_en),
    .q    (scan_sync)
  );

  assign capture_start = test_sync && scan_previous && !scan_sync;

  // Gate enable
  // The gate's latch passes an enable registered at one rising edge to the
  // next, so the two pulses are the two edges after capture_start is taken.
  // second_pulse is the pulse counter: it keeps the gate open for the second.
  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      scan_previous <= 1'b0;
      second_pulse <= 1'b0;
      gate_open <= 1'b1;
    end else begin
      scan_previous <= scan_sync;
      second_pulse <= capture_start;
      gate_open <= !test_sync || capture_start || second_pulse;
    end
  end

  dml_clock_gate u_gate (
    .clk    (clk),
    .enable (gate_open),
    .clk_out(gated_clk)
  );

  dml_test_clock_mux u_mux (
    .clk_func(gated_clk),
    .clk_test(scan_clk),
    .select  (test_mode && scan_en),
    .clk_out (clk_out)
  );

endmodule

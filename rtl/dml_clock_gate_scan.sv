// Functional clock gate, held open while the scan chains shift
module dml_clock_gate_scan (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic clk_out
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK (clk),
    .GATE(enable),
    .SCE (scan_en),
    .GCLK(clk_out)
  );

endmodule

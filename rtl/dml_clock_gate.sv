module dml_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic clk_out
);

  // The cell's test enable stays low, so that scan_en cannot open the gate.
  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK (clk),
    .GATE(enable),
    .SCE (1'b0),
    .GCLK(clk_out)
  );

endmodule

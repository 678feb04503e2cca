// Output FIFO for the equivalence proof, with out_data shown only under
// out_valid. GATED selects the port that the gated unit adds.
module out_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] word,
  output logic        pop
);

  logic [31:0] out_data;

  dml_out u_out (
    .clk       (clk),
    .rst_n     (rst_n),
`ifdef GATED
    .scan_en   (scan_en),
`endif
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .pop       (pop)
  );

  // The sink takes out_data only with out_valid
  assign word = out_valid ? out_data : '0;

endmodule

// CORDIC for the equivalence proof: any word under any valid, with the result
// shown only under the valid that leaves with it. As in the lane, the word
// and its valid arrive from flops. GATED selects the ports that the gated
// unit adds.
module cordic_check import dml_pkg::*; (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               out_valid,
  output logic        [15:0] out_phase,
  output logic        [15:0] out_mag
);

  logic                      word_valid;
  logic signed [15:0]        word_i;
  logic signed [15:0]        word_q;
  logic [CORDIC_LATENCY-1:0] valid_line;
  logic [15:0]               phase;
  logic [15:0]               magnitude;

  always_ff @(posedge clk) begin
    word_i <= in_i;
    word_q <= in_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      valid_line <= '0;
    end else begin
      word_valid <= in_valid;
      valid_line <= {valid_line[CORDIC_LATENCY-2:0], word_valid};
    end
  end

  dml_cordic u_cordic (
    .clk         (clk),
`ifdef GATED
    .scan_en     (scan_en),
    .stage_valid ({valid_line[CORDIC_LATENCY-2:0], word_valid}),
`endif
    .in_i        (word_i),
    .in_q        (word_q),
    .out_phase   (phase),
    .out_mag     (magnitude)
  );

  assign out_valid = valid_line[CORDIC_LATENCY-1];
  assign out_phase = out_valid ? phase : '0;
  assign out_mag = out_valid ? magnitude : '0;

endmodule

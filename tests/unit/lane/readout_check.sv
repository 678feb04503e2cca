// Readout for the equivalence proof, with the CORDIC words and the pixel flags
// shown only under their valids. The valid of the CORDIC words is the grant
// seven cycles on, rebuilt here, and the gated readout's stage valids are
// checked against the same line. GATED selects the ports that the gated unit
// adds.
module readout_check import dml_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [2:0]            cfg_active,
  input  logic                  last_pass_op,
  input  logic                  last_pass_start,
  input  logic                  readout_abort,
  output logic                  read_pending,
  output logic [10:0]           read_next,
  output logic                  read_request,
  input  logic                  read_grant,
  input  logic [2:0][3:0][31:0] bank_data,
  input  logic                  pop,
  output logic [47:0]           word_i,
  output logic [47:0]           word_q,
  output logic [CORDIC_LATENCY-1:0] stage_valid,
  output logic                  pixel_valid,
  output logic                  pixel_first,
  output logic                  pixel_last,
  output logic                  band_done,
  output logic                  busy
);

  localparam int WORD_DELAY = 7;

  logic [47:0] cordic_i;
  logic [47:0] cordic_q;
  logic        flag_first;
  logic        flag_last;
  logic [WORD_DELAY+CORDIC_LATENCY-2:0] grant_line;

  dml_readout u_readout (
    .clk             (clk),
    .rst_n           (rst_n),
`ifdef GATED
    .scan_en         (scan_en),
    .cordic_valid    (stage_valid),
`endif
    .cfg_active      (cfg_active),
    .last_pass_op    (last_pass_op),
    .last_pass_start (last_pass_start),
    .readout_abort   (readout_abort),
    .read_pending    (read_pending),
    .read_next       (read_next),
    .read_request    (read_request),
    .read_grant      (read_grant),
    .bank_data       (bank_data),
    .pop             (pop),
    .cordic_i        (cordic_i),
    .cordic_q        (cordic_q),
    .out_valid       (pixel_valid),
    .out_first       (flag_first),
    .out_last        (flag_last),
    .band_done       (band_done),
    .busy            (busy)
  );

  // Grant line: bit n is the grant n + 1 cycles ago
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_line <= '0;
    end else begin
      grant_line <= {grant_line[WORD_DELAY+CORDIC_LATENCY-3:0], read_grant};
    end
  end

`ifndef GATED
  assign stage_valid = grant_line[WORD_DELAY+CORDIC_LATENCY-2:WORD_DELAY-1];
`endif

  assign word_i = grant_line[WORD_DELAY-1] ? cordic_i : '0;
  assign word_q = grant_line[WORD_DELAY-1] ? cordic_q : '0;
  assign pixel_first = pixel_valid && flag_first;
  assign pixel_last = pixel_valid && flag_last;

endmodule

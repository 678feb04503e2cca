// Vectoring CORDIC: phase (fraction of a turn) and magnitude of one I/Q pair
// per cycle. A half-turn pre-rotation brings I >= 0, then sixteen iterations,
// two per stage, drive y to zero and record the direction of each rotation.
// The last two stages add up the recorded angles and scale x by
// 39,797 / 2^18, which removes the gain and the two guard bits. Each stage
// has its own clock gate, opened by the valid of the word entering it.
module dml_cordic
  import dml_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic [CORDIC_LATENCY-1:0] stage_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic        [15:0] out_phase,
  output logic        [15:0] out_mag
);

  localparam int ITERATIONS = 16;
  localparam int PAIR_STAGES = ITERATIONS / 2;

  // A(k) = round(atan(2^-k) * 65536 / (2 pi))
  localparam logic [15:0] ANGLE [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41,   16'd20,   16'd10,   16'd5,    16'd3,   16'd1,   16'd1,   16'd0
  };

  // One iteration
  function automatic logic signed [19:0] next_x(
    input logic signed [19:0] x,
    input logic signed [19:0] y,
    input int                 shift
  );
    return y[19] ? x - (y >>> shift) : x + (y >>> shift);
  endfunction

  function automatic logic signed [19:0] next_y(
    input logic signed [19:0] x,
    input logic signed [19:0] y,
    input int                 shift
  );
    return y[19] ? y + (x >>> shift) : y - (x >>> shift);
  endfunction

  // Angle tables
  // Each entry sums A(first + k) over the bits k set in its index.
  typedef logic [14:0] angle_table_t [32];

  function automatic angle_table_t angle_table(input int first);
    angle_table_t sums;
    for (int pattern = 0; pattern < 32; pattern++) begin
      sums[pattern] = '0;
      for (int k = 0; k < 5; k++) begin
        if (pattern[k]) sums[pattern] = sums[pattern] + ANGLE[first + k][14:0];
      end
    end
    return sums;
  endfunction

  localparam angle_table_t HIGH_ANGLES = angle_table(0);
  localparam angle_table_t MID_ANGLES = angle_table(5);
  localparam angle_table_t LOW_ANGLES = angle_table(10);

  // Stage gates
  // stage_valid[n] is the valid of the word that stage n + 1 loads at the
  // next edge. Between pixels the stages hold their last word instead of
  // taking the zeros that the readout sends, so the outputs follow the
  // ungated pipeline only while the matching pixel valid is high, which is
  // all that the unwrapper uses.

  // Input register
  logic signed [15:0] i_reg;
  logic signed [15:0] q_reg;

  logic clk_input;

  dml_clock_gate_scan u_gate_input (
    .clk     (clk),
    .enable  (stage_valid[0]),
    .scan_en (scan_en),
    .clk_out (clk_input)
  );

  always_ff @(posedge clk_input) begin
    i_reg <= in_i;
    q_reg <= in_q;
  end

  // Pre-rotation
  // |I| <= 32,768 fits 16 bits unsigned, and -Q needs 17 bits signed for Q = -32,768.
  logic               half_turn;
  logic        [15:0] x_rotated;
  logic signed [16:0] y_rotated;

  logic clk_rotate;

  dml_clock_gate_scan u_gate_rotate (
    .clk     (clk),
    .enable  (stage_valid[1]),
    .scan_en (scan_en),
    .clk_out (clk_rotate)
  );

  always_ff @(posedge clk_rotate) begin
    half_turn <= i_reg[15];
    x_rotated <= i_reg[15] ? 16'(-17'(i_reg)) : 16'(i_reg);
    y_rotated <= i_reg[15] ? -17'(q_reg) : 17'(q_reg);
  end

  // Pair stages
  // Stage s registers x and y after iteration 2s + 1, with a rotation record
  // whose bit 0 is the half turn and whose bit k + 1 is set where iteration k
  // saw y >= 0. z is summed from the record at the end rather than in each
  // stage: that keeps it off the iteration path, and its low bits, which the
  // angle constants fix in every stage, are never stored.
  // For every 16-bit input x stays in 0 to 305,250 and |y| at or below
  // 131,072, so no register keeps bit 19 of either.

  // Stage 0
  // After iterations 0 and 1, x and y are even and share bit 1 (the parity of
  // |I| + |Q|), so only their free bits are stored.
  logic signed [19:0] x_first_in;
  logic signed [19:0] y_first_in;
  logic signed [19:0] x_first_mid;
  logic signed [19:0] y_first_mid;
  logic signed [19:0] x_first_out;
  logic signed [19:0] y_first_out;
  logic        [18:1] x_first;
  logic        [18:2] y_first;
  logic        [2:0]  record_first;

  assign x_first_in = {2'b00, x_rotated, 2'b00};
  assign y_first_in = {y_rotated[16], y_rotated, 2'b00};
  assign x_first_mid = next_x(x_first_in, y_first_in, 0);
  assign y_first_mid = next_y(x_first_in, y_first_in, 0);
  assign x_first_out = next_x(x_first_mid, y_first_mid, 1);
  assign y_first_out = next_y(x_first_mid, y_first_mid, 1);

  logic clk_first;

  dml_clock_gate_scan u_gate_first (
    .clk     (clk),
    .enable  (stage_valid[2]),
    .scan_en (scan_en),
    .clk_out (clk_first)
  );

  always_ff @(posedge clk_first) begin
    x_first <= x_first_out[18:1];
    y_first <= y_first_out[18:2];
    record_first <= {~y_first_mid[19], ~y_first_in[19], half_turn};
  end

  // Stages 1 to 6
  for (genvar s = 1; s < PAIR_STAGES - 1; s++) begin : g_pair
    logic signed [19:0] x_in;
    logic signed [19:0] y_in;
    logic        [2 * s:0] record_in;
    logic signed [19:0] x_mid;
    logic signed [19:0] y_mid;
    logic signed [19:0] x_next;
    logic signed [19:0] y_next;
    logic        [18:0] x_out;
    logic signed [18:0] y_out;
    logic        [2 * s + 2:0] record_out;
    logic clk_pair;

    if (s == 1) begin : g_from_first
      assign x_in = {1'b0, x_first, 1'b0};
      assign y_in = {y_first[18], y_first, x_first[1], 1'b0};
      assign record_in = record_first;
    end else begin : g_from_pair
      assign x_in = {1'b0, g_pair[s - 1].x_out};
      assign y_in = 20'(g_pair[s - 1].y_out);
      assign record_in = g_pair[s - 1].record_out;
    end

    assign x_mid = next_x(x_in, y_in, 2 * s);
    assign y_mid = next_y(x_in, y_in, 2 * s);
    assign x_next = next_x(x_mid, y_mid, 2 * s + 1);
    assign y_next = next_y(x_mid, y_mid, 2 * s + 1);

    dml_clock_gate_scan u_gate_pair (
      .clk     (clk),
      .enable  (stage_valid[s + 2]),
      .scan_en (scan_en),
      .clk_out (clk_pair)
    );

    always_ff @(posedge clk_pair) begin
      x_out <= x_next[18:0];
      y_out <= y_next[18:0];
      record_out <= {~y_mid[19], ~y_in[19], record_in};
    end
  end

  // Stage 7
  // Iteration 15 needs x alone, since A(15) = 0 and y is not used after it.
  logic signed [19:0] x_last_in;
  logic signed [19:0] y_last_in;
  logic signed [19:0] x_last_mid;
  logic signed [19:0] y_last_mid;
  logic signed [19:0] x_last_out;
  logic        [18:0] x_final;
  logic        [15:0] record_final;

  assign x_last_in = {1'b0, g_pair[PAIR_STAGES - 2].x_out};
  assign y_last_in = 20'(g_pair[PAIR_STAGES - 2].y_out);
  assign x_last_mid = next_x(x_last_in, y_last_in, ITERATIONS - 2);
  assign y_last_mid = next_y(x_last_in, y_last_in, ITERATIONS - 2);
  assign x_last_out = next_x(x_last_mid, y_last_mid, ITERATIONS - 1);

  logic clk_last;

  dml_clock_gate_scan u_gate_last (
    .clk     (clk),
    .enable  (stage_valid[PAIR_STAGES + 1]),
    .scan_en (scan_en),
    .clk_out (clk_last)
  );

  always_ff @(posedge clk_last) begin
    x_final <= x_last_out[18:0];
    record_final <= {~y_last_in[19], g_pair[PAIR_STAGES - 2].record_out};
  end

  // Angle sum, partial
  // The A(k) add up to 18,182, so z = z0 - 18,182 + 2 * (sum of A(k) with
  // y >= 0), and the phase is always even. Tables of five directions give
  // sums with no constant or repeated bits.
  logic [14:0] angle_high;
  logic  [9:0] angle_mid;
  logic  [4:0] angle_low;
  logic        half_turn_final;

  logic clk_partial;

  dml_clock_gate_scan u_gate_partial (
    .clk     (clk),
    .enable  (stage_valid[PAIR_STAGES + 2]),
    .scan_en (scan_en),
    .clk_out (clk_partial)
  );

  always_ff @(posedge clk_partial) begin
    angle_high <= HIGH_ANGLES[record_final[5:1]];
    angle_mid <= MID_ANGLES[record_final[10:6]][9:0];
    angle_low <= LOW_ANGLES[record_final[15:11]][4:0];
    half_turn_final <= record_final[0];
  end

  // Gain correction, partial
  // 39,797 = 5 * 8,193 - 73 * 16, so 5x and 73x are formed first. Both have
  // x[1:0] as their low bits, which are stored once.
  logic [21:0] x_times_5;
  logic [25:2] x_times_73;

  always_ff @(posedge clk_partial) begin
    x_times_5 <= 22'(x_final) + (22'(x_final) << 2);
    x_times_73 <= 24'(x_final >> 2) + (24'(x_final) << 1) + (24'(x_final) << 4);
  end

  // Angle sum and gain correction, final
  // The product stays below 2^34 because x does not exceed 305,250.
  logic [14:0] phase_half;
  logic [33:0] product;
  logic [14:0] phase_reg;

  assign phase_half = {half_turn_final, 14'd0} - 15'd9091 + angle_high + 15'(angle_mid) + 15'(angle_low);
  assign product = (34'(x_times_5) << 13) + 34'(x_times_5) - (34'({x_times_73, x_times_5[1:0]}) << 4);

  logic clk_final;

  dml_clock_gate_scan u_gate_final (
    .clk     (clk),
    .enable  (stage_valid[PAIR_STAGES + 3]),
    .scan_en (scan_en),
    .clk_out (clk_final)
  );

  always_ff @(posedge clk_final) begin
    phase_reg <= phase_half;
    out_mag <= product[33:18];
  end

  assign out_phase = {phase_reg, 1'b0};

endmodule

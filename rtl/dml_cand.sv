// One wrap candidate of the unwrapper's systolic array. It adds its pair
// constants O(k,i) - O(k,j) to the pixel's pair base differences, shifts and
// saturates them, and sums the weighted squares as one bit heap into the
// residual, which it compares with the running minimum from the candidate
// before. It also holds its lattice offsets and passes the lattice bus and
// its copy of the configuration on. The first four and the last four pixel
// stages each run on a clock that is open while a valid pixel enters one of
// them, and the configuration, the offsets and the bus on one that follows the
// update token.
module dml_cand #(
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       stage_valid,       // valid entering each pixel stage
  input  logic             cfg_token_in,
  output logic             cfg_token_out,
  input  logic [1:0]       cfg_ref_slot_in,
  input  logic [2:0][7:0]  cfg_weight_in,     // per pair 01, 02, 12
  input  logic [2:0]       cfg_shift_in,
  output logic [1:0]       cfg_ref_slot_out,
  output logic [2:0][7:0]  cfg_weight_out,
  output logic [2:0]       cfg_shift_out,
  input  logic [2:0][16:0] base_in,           // D_i - D_j per pair 01, 02, 12
  output logic [2:0][16:0] base_out,
  input  logic [31:0]      min_residual_in,
  input  logic [17:0]      min_offset_in,     // O(k, ref) of the running minimum
  output logic [31:0]      min_residual_out,
  output logic [17:0]      min_offset_out,
  input  logic             bus_write_in,
  input  logic             bus_read_in,
  input  logic [4:0]       bus_cand_in,
  input  logic [1:0]       bus_slot_in,
  input  logic [17:0]      bus_data_in,
  output logic             bus_write_out,
  output logic             bus_read_out,
  output logic [4:0]       bus_cand_out,
  output logic [1:0]       bus_slot_out,
  output logic [17:0]      bus_data_out
);

  // Heap geometry
  localparam int MAGNITUDE_BITS = 11;
  localparam int SQUARE_COLUMNS = 2 * MAGNITUDE_BITS;
  localparam int WEIGHT_BITS = 8;
  localparam int RESIDUAL_COLUMNS = 32;

  function automatic int square_products(int column);
    int first;
    int last;
    first = column > MAGNITUDE_BITS ? column - MAGNITUDE_BITS : 0;
    last = (column - 2) / 2;
    return column >= 2 && last >= first ? last - first + 1 : 0;
  endfunction

  function automatic int square_diagonal(int column);
    return column % 2 == 0 && column / 2 < MAGNITUDE_BITS ? 1 : 0;
  endfunction

  function automatic int square_offset(int column);
    int total;
    total = 0;
    for (int c = 0; c < column; c++) begin
      total += square_diagonal(c) + square_products(c);
    end
    return total;
  endfunction

  function automatic logic [8*SQUARE_COLUMNS-1:0] square_heights();
    logic [8*SQUARE_COLUMNS-1:0] heights;
    for (int c = 0; c < SQUARE_COLUMNS; c++) begin
      heights[8*c +: 8] = 8'(square_diagonal(c) + square_products(c));
    end
    return heights;
  endfunction

  function automatic int residual_rows(int column);
    int first;
    int last;
    first = column > SQUARE_COLUMNS - 1 ? column - (SQUARE_COLUMNS - 1) : 0;
    last = column < WEIGHT_BITS - 1 ? column : WEIGHT_BITS - 1;
    return last >= first ? last - first + 1 : 0;
  endfunction

  function automatic int residual_offset(int column);
    int total;
    total = 0;
    for (int c = 0; c < column; c++) begin
      total += 3 * residual_rows(c);
    end
    return total;
  endfunction

  function automatic logic [8*RESIDUAL_COLUMNS-1:0] residual_heights();
    logic [8*RESIDUAL_COLUMNS-1:0] heights;
    for (int c = 0; c < RESIDUAL_COLUMNS; c++) begin
      heights[8*c +: 8] = 8'(3 * residual_rows(c));
    end
    return heights;
  endfunction

  localparam int SQUARE_BITS = square_offset(SQUARE_COLUMNS);
  localparam int RESIDUAL_BITS = residual_offset(RESIDUAL_COLUMNS);

  // Configuration copy
  // The heap and the minimum read this local copy rather than the input, so
  // that no configuration wire spans more than one candidate. Each pair has
  // its own copy of the shift, which selects across a 20-bit shifter.
  logic [1:0]       ref_slot;
  logic [2:0][7:0]  weight;
  logic [2:0][2:0]  shift;
  logic             token;
  logic             clk_config;

  dml_clock_gate_scan u_gate_config (
    .clk     (clk),
    .enable  (cfg_token_in),
    .scan_en (scan_en),
    .clk_out (clk_config)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= 1'b1;
    end else begin
      token <= cfg_token_in;
    end
  end

  assign cfg_token_out = token;

  always_ff @(posedge clk_config) begin
    ref_slot <= cfg_ref_slot_in;
    weight <= cfg_weight_in;
    for (int p = 0; p < 3; p++) begin
      shift[p] <= cfg_shift_in;
    end
  end

  assign cfg_ref_slot_out = ref_slot;
  assign cfg_weight_out = weight;
  assign cfg_shift_out = shift[0];

  // Lattice offsets
  // A write reaches them only with the token, which the register file raises
  // for every lattice access.
  logic [2:0][17:0] offset;
  logic             selected;
  logic [17:0]      offset_slot;
  logic [17:0]      offset_ref;

  assign selected = bus_cand_in == 5'(INDEX);
  assign offset_slot = bus_slot_in[1] ? offset[2] : offset[bus_slot_in[0]];
  assign offset_ref = ref_slot[1] ? offset[2] : offset[ref_slot[0]];

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (bus_write_in && selected && bus_slot_in != 2'd3) begin
      offset[bus_slot_in] <= bus_data_in;
    end
  end

  // Lattice bus
  // A read takes the addressed offset into the data field, which then travels
  // to the end of the array like the write data does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_write_out <= 1'b0;
      bus_read_out <= 1'b0;
    end else begin
      bus_write_out <= bus_write_in;
      bus_read_out <= bus_read_in;
    end
  end

  always_ff @(posedge clk_config) begin
    bus_cand_out <= bus_cand_in;
    bus_slot_out <= bus_slot_in;
    bus_data_out <= bus_read_in && selected ? offset_slot : bus_data_in;
  end

  // Pixel stage gates
  // Stages 1 to 4 run from the base differences to the squares, 5 to 8 from
  // the weighted heap to the running minimum. A stage under an invalid pixel
  // keeps its old value, which only invalid pixels downstream can see.
  logic clk_front;
  logic clk_back;

  dml_clock_gate_scan u_gate_front (
    .clk     (clk),
    .enable  (|stage_valid[3:0]),
    .scan_en (scan_en),
    .clk_out (clk_front)
  );

  dml_clock_gate_scan u_gate_back (
    .clk     (clk),
    .enable  (|stage_valid[7:4]),
    .scan_en (scan_en),
    .clk_out (clk_back)
  );

  // Pair base differences to the next candidate
  always_ff @(posedge clk_front) begin
    base_out <= base_in;
  end

  // Pair differences, shift, saturation
  // D_i - D_j + O(k,i) - O(k,j) is one carry-save level and one carry chain:
  // the +1 of the negated O(k,j) fills the free low bit of the carry row.
  logic signed [19:0] difference [3];
  logic signed [19:0] shifted [3];
  logic [2:0]         negative;
  logic [2:0]         saturated;
  logic [10:0]        magnitude [3];
  logic [19:0]        term_base [3];
  logic [19:0]        term_plus [3];
  logic [19:0]        term_minus [3];
  logic [19:0]        save_sum [3];
  logic [19:0]        save_carry [3];

  for (genvar p = 0; p < 3; p++) begin : pair
    localparam int PLUS = p == 2 ? 1 : 0;
    localparam int MINUS = p == 0 ? 1 : 2;

    assign term_base[p] = {{3{base_in[p][16]}}, base_in[p]};
    assign term_plus[p] = {{2{offset[PLUS][17]}}, offset[PLUS]};
    assign term_minus[p] = ~{{2{offset[MINUS][17]}}, offset[MINUS]};
    assign save_sum[p] = term_base[p] ^ term_plus[p] ^ term_minus[p];
    assign save_carry[p] = (term_base[p] & term_plus[p]) | (term_base[p] & term_minus[p])
                         | (term_plus[p] & term_minus[p]);

    always_ff @(posedge clk_front) begin
      difference[p] <= save_sum[p] + {save_carry[p][18:0], 1'b1};
    end

    assign shifted[p] = difference[p] >>> shift[p];
    assign negative[p] = shifted[p][19];
    assign saturated[p] = negative[p] ? !(&shifted[p][18:11] && |shifted[p][10:0]) : |shifted[p][18:11];

    always_ff @(posedge clk_front) begin
      if (saturated[p]) begin
        magnitude[p] <= 11'd2047;
      end else if (negative[p]) begin
        magnitude[p] <= -shifted[p][10:0];
      end else begin
        magnitude[p] <= shifted[p][10:0];
      end
    end
  end

  // Squares
  // Column c holds bit c/2 of the magnitude for even c and every product
  // a[i] & a[j] with i < j and i + j + 1 = c.
  logic [SQUARE_COLUMNS-1:0] square_first [3];
  logic [SQUARE_COLUMNS-1:0] square_second [3];
  logic [SQUARE_COLUMNS-1:0] square [3];

  for (genvar p = 0; p < 3; p++) begin : square_heap
    logic [SQUARE_BITS-1:0] bits;

    for (genvar c = 0; c < SQUARE_COLUMNS; c++) begin : column
      localparam int BASE = square_offset(c);
      localparam int DIAGONAL = square_diagonal(c);
      localparam int FIRST = c > MAGNITUDE_BITS ? c - MAGNITUDE_BITS : 0;

      if (DIAGONAL == 1) begin : diagonal
        assign bits[BASE] = magnitude[p][c / 2];
      end

      for (genvar n = 0; n < square_products(c); n++) begin : product
        assign bits[BASE + DIAGONAL + n] = magnitude[p][FIRST + n] & magnitude[p][c - 1 - FIRST - n];
      end
    end

    dml_bit_heap #(
      .COLUMNS    (SQUARE_COLUMNS),
      .HEIGHTS    (square_heights()),
      .BITS       (SQUARE_BITS),
      .REGISTERED (16'h0008)
    ) u_heap (
      .clk        (clk_front),
      .bits       (bits),
      .first_row  (square_first[p]),
      .second_row (square_second[p])
    );

    always_ff @(posedge clk_front) begin
      square[p] <= square_first[p] + square_second[p];
    end
  end

  // Weighted squares as one heap
  // Column c holds w_p[b] & square_p[c - b] for every pair p and weight bit b.
  // The heap is registered after its fourth stage (height 6) and its seventh.
  logic [RESIDUAL_BITS-1:0]    residual_bits;
  logic [RESIDUAL_COLUMNS-1:0] residual_first;
  logic [RESIDUAL_COLUMNS-1:0] residual_second;
  logic [31:0]                 residual;

  for (genvar c = 0; c < RESIDUAL_COLUMNS; c++) begin : residual_column
    localparam int BASE = residual_offset(c);
    localparam int ROWS = residual_rows(c);
    localparam int FIRST = c > SQUARE_COLUMNS - 1 ? c - (SQUARE_COLUMNS - 1) : 0;

    for (genvar p = 0; p < 3; p++) begin : pair
      for (genvar n = 0; n < ROWS; n++) begin : row
        assign residual_bits[BASE + p * ROWS + n] = weight[p][FIRST + n] & square[p][c - FIRST - n];
      end
    end
  end

  dml_bit_heap #(
    .COLUMNS    (RESIDUAL_COLUMNS),
    .HEIGHTS    (residual_heights()),
    .BITS       (RESIDUAL_BITS),
    .REGISTERED (16'h0090)
  ) u_residual_heap (
    .clk        (clk_back),
    .bits       (residual_bits),
    .first_row  (residual_first),
    .second_row (residual_second)
  );

  always_ff @(posedge clk_back) begin
    residual <= residual_first + residual_second;
  end

  // Running minimum
  // Only a strictly smaller residual replaces it, so ties keep the lower index.
  // The compare is a tree over bit groups rather than a ripple from the top.
  function automatic logic smaller(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] less;
    logic [31:0] equal;
    less = ~a & b;
    equal = ~(a ^ b);
    for (int width = 1; width < 32; width *= 2) begin
      for (int i = 0; i + width < 32; i += 2 * width) begin
        less[i] = less[i + width] | (equal[i + width] & less[i]);
        equal[i] = equal[i + width] & equal[i];
      end
    end
    return less[0];
  endfunction

  always_ff @(posedge clk_back) begin
    if (smaller(residual, min_residual_in)) begin
      min_residual_out <= residual;
      min_offset_out <= offset_ref;
    end else begin
      min_residual_out <= min_residual_in;
      min_offset_out <= min_offset_in;
    end
  end

endmodule

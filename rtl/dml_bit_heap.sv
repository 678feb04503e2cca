// Reduces a bit heap to two rows by Dadda's method. Each stage is one level of
// full and half adders that brings every column down to the next height of the
// sequence 2, 3, 4, 6, 9, 13, 19, 28, 42, counting the carries that the column
// below sends up in the same stage. The adder counts and bit positions of every
// stage are planned at elaboration from the initial column heights.
module dml_bit_heap #(
  parameter int                   COLUMNS = 32,
  parameter logic [8*COLUMNS-1:0] HEIGHTS = '0,
  parameter int                   BITS = 1,
  parameter logic [15:0]          REGISTERED = '0
) (
  input  logic               clk,
  input  logic [BITS-1:0]    bits,
  output logic [COLUMNS-1:0] first_row,
  output logic [COLUMNS-1:0] second_row
);

  function automatic int initial_height(int column);
    return int'(HEIGHTS[8*column +: 8]);
  endfunction

  function automatic int stage_count();
    int highest;
    int height;
    int count;
    highest = 0;
    height = 2;
    count = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (initial_height(c) > highest) begin
        highest = initial_height(c);
      end
    end
    while (height < highest) begin
      height = height * 3 / 2;
      count++;
    end
    return count;
  endfunction

  localparam int STAGES = stage_count();

  function automatic int target(int stage);
    int height;
    height = 2;
    for (int n = 0; n < STAGES - 1 - stage; n++) begin
      height = height * 3 / 2;
    end
    return height;
  endfunction

  // Plan of every level: height and offset of each column, and its full and
  // half adders in the next stage, 16 bits an entry
  localparam int KIND_HEIGHT = 0;
  localparam int KIND_OFFSET = 1;
  localparam int KIND_FULL = 2;
  localparam int KIND_HALF = 3;
  localparam int ENTRIES = (STAGES + 1) * (COLUMNS + 1);

  function automatic logic [16*ENTRIES-1:0] plan(int kind);
    logic [16*ENTRIES-1:0] values;
    int height [COLUMNS];
    int full [COLUMNS];
    int half [COLUMNS];
    int carries;
    int excess;
    int offset;
    int entry;
    values = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      height[c] = initial_height(c);
    end
    for (int t = 0; t <= STAGES; t++) begin
      carries = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        excess = t < STAGES ? height[c] + carries - target(t) : 0;
        full[c] = excess > 0 ? excess / 2 : 0;
        half[c] = excess > 0 ? excess % 2 : 0;
        carries = full[c] + half[c];
      end
      offset = 0;
      for (int c = 0; c <= COLUMNS; c++) begin
        entry = 16 * (t * (COLUMNS + 1) + c);
        if (kind == KIND_OFFSET) begin
          values[entry +: 16] = 16'(offset);
        end else if (c < COLUMNS && kind == KIND_HEIGHT) begin
          values[entry +: 16] = 16'(height[c]);
        end else if (c < COLUMNS && kind == KIND_FULL) begin
          values[entry +: 16] = 16'(full[c]);
        end else if (c < COLUMNS) begin
          values[entry +: 16] = 16'(half[c]);
        end
        if (c < COLUMNS) begin
          offset += height[c];
        end
      end
      carries = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        height[c] = height[c] - 2 * full[c] - half[c] + carries;
        carries = full[c] + half[c];
      end
    end
    return values;
  endfunction

  localparam logic [16*ENTRIES-1:0] HEIGHT_PLAN = plan(KIND_HEIGHT);
  localparam logic [16*ENTRIES-1:0] OFFSET_PLAN = plan(KIND_OFFSET);
  localparam logic [16*ENTRIES-1:0] FULL_PLAN = plan(KIND_FULL);
  localparam logic [16*ENTRIES-1:0] HALF_PLAN = plan(KIND_HALF);

  function automatic int lookup(logic [16*ENTRIES-1:0] values, int level_number, int column);
    return int'(values[16 * (level_number * (COLUMNS + 1) + column) +: 16]);
  endfunction

  // Stages
  // Within a column the next level holds the kept bits, then the sums of this
  // column's adders, then the carries from the column below.
  for (genvar t = 0; t <= STAGES; t++) begin : level
    logic [lookup(OFFSET_PLAN, t, COLUMNS)-1:0] heap;

    if (t == 0) begin : load
      assign heap = bits;
    end else begin : reduce
      logic [lookup(OFFSET_PLAN, t, COLUMNS)-1:0] next;

      for (genvar c = 0; c < COLUMNS; c++) begin : column
        localparam int SOURCE = lookup(OFFSET_PLAN, t - 1, c);
        localparam int FULL = lookup(FULL_PLAN, t - 1, c);
        localparam int HALF = lookup(HALF_PLAN, t - 1, c);
        localparam int KEPT = lookup(HEIGHT_PLAN, t - 1, c) - 3 * FULL - 2 * HALF;
        localparam int DESTINATION = lookup(OFFSET_PLAN, t, c);
        localparam int CARRY = lookup(OFFSET_PLAN, t, c + 1) + lookup(HEIGHT_PLAN, t - 1, c + 1)
                               - 2 * lookup(FULL_PLAN, t - 1, c + 1) - lookup(HALF_PLAN, t - 1, c + 1);

        for (genvar n = 0; n < KEPT; n++) begin : kept
          assign next[DESTINATION + n] = level[t - 1].heap[SOURCE + 3 * FULL + 2 * HALF + n];
        end

        // Carries out of the top column are dropped, so the rows sum to the
        // heap modulo 2^COLUMNS.
        for (genvar n = 0; n < FULL; n++) begin : full
          if (c + 1 < COLUMNS) begin : counted
            dml_full_adder u_adder (
              .a     (level[t - 1].heap[SOURCE + 3 * n]),
              .b     (level[t - 1].heap[SOURCE + 3 * n + 1]),
              .c     (level[t - 1].heap[SOURCE + 3 * n + 2]),
              .sum   (next[DESTINATION + KEPT + n]),
              .carry (next[CARRY + n])
            );
          end else begin : top
            assign next[DESTINATION + KEPT + n] = ^level[t - 1].heap[SOURCE + 3 * n +: 3];
          end
        end

        for (genvar n = 0; n < HALF; n++) begin : half
          if (c + 1 < COLUMNS) begin : counted
            dml_half_adder u_adder (
              .a     (level[t - 1].heap[SOURCE + 3 * FULL + 2 * n]),
              .b     (level[t - 1].heap[SOURCE + 3 * FULL + 2 * n + 1]),
              .sum   (next[DESTINATION + KEPT + FULL + n]),
              .carry (next[CARRY + FULL + n])
            );
          end else begin : top
            assign next[DESTINATION + KEPT + FULL + n] = ^level[t - 1].heap[SOURCE + 3 * FULL + 2 * n +: 2];
          end
        end
      end

      if (REGISTERED[t]) begin : stage_register
        always_ff @(posedge clk) begin
          heap <= next;
        end
      end else begin : wired
        assign heap = next;
      end
    end
  end

  // Two rows
  for (genvar c = 0; c < COLUMNS; c++) begin : row
    localparam int HEIGHT = lookup(HEIGHT_PLAN, STAGES, c);
    localparam int OFFSET = lookup(OFFSET_PLAN, STAGES, c);

    if (HEIGHT > 0) begin : first
      assign first_row[c] = level[STAGES].heap[OFFSET];
    end else begin : first_empty
      assign first_row[c] = 1'b0;
    end

    if (HEIGHT > 1) begin : second
      assign second_row[c] = level[STAGES].heap[OFFSET + 1];
    end else begin : second_empty
      assign second_row[c] = 1'b0;
    end
  end

endmodule

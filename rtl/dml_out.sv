// Output FIFO of OUT_DEPTH words: storage behind a prefetch register and the
// output register, so that out_valid and out_data come straight from flops at
// the pins and out_ready only enables flops. The prefetch register always
// holds the next word when there is one, from the storage or straight from
// the input. The readout sends a word only against a credit, so no word
// arrives while the FIFO is full; pop returns each credit from a flop.
// The data registers are clocked only when they take a valid word, and each
// storage row only when it is written.
module dml_out import dml_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        pop
);

  localparam int STORE_DEPTH = OUT_DEPTH - 2;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);

  logic [STORE_DEPTH-1:0][31:0] mem;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic                    store_empty;
  logic                    next_valid;
  logic [31:0]             next_data;
  logic                    advance;
  logic                    refill;
  logic                    take_stored;
  logic                    take_input;
  logic                    store_input;

  assign store_empty = stored == '0;
  assign advance = !out_valid || out_ready;
  assign refill = !next_valid || advance;
  assign take_stored = refill && !store_empty;
  assign take_input = refill && store_empty && in_valid;
  assign store_input = in_valid && !take_input;

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= next_valid;
    end
  end

  // out_data takes only valid words and holds the last one while out_valid is
  // low, where the ungated register took whatever the prefetch register held.
  // The sink reads out_data only with out_valid high.
  logic clk_output;

  dml_clock_gate_scan u_gate_output (
    .clk     (clk),
    .enable  (advance && next_valid),
    .scan_en (scan_en),
    .clk_out (clk_output)
  );

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= next_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop <= 1'b0;
    end else begin
      pop <= out_valid && out_ready;
    end
  end

  // Prefetch register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (refill) begin
      next_valid <= !store_empty || in_valid;
    end
  end

  // next_data is loaded only with the word that next_valid marks, which is
  // the only word that the output register takes from it.
  logic clk_prefetch;

  dml_clock_gate_scan u_gate_prefetch (
    .clk     (clk),
    .enable  (refill && (!store_empty || in_valid)),
    .scan_en (scan_en),
    .clk_out (clk_prefetch)
  );

  always_ff @(posedge clk_prefetch) begin
    next_data <= store_empty ? in_data : mem[read_pointer];
  end

  // Storage
  // Every arriving word is written at the write pointer, which only moves when
  // the word stays. The slot is free because of the credit, and the write does
  // not wait for out_ready, which arrives late. Each row has a gate of its
  // own, open only in the cycle in which that row is written.
  for (genvar r = 0; r < STORE_DEPTH; r++) begin : g_row
    logic clk_row;

    dml_clock_gate_scan u_gate_row (
      .clk     (clk),
      .enable  (in_valid && write_pointer == POINTER_BITS'(r)),
      .scan_en (scan_en),
      .clk_out (clk_row)
    );

    always_ff @(posedge clk_row) begin
      mem[r] <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (store_input) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take_stored) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (store_input && !take_stored) begin
        stored <= stored + 1'b1;
      end else if (take_stored && !store_input) begin
        stored <= stored - 1'b1;
      end
    end
  end

endmodule

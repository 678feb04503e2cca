// Output FIFO of OUT_DEPTH words: OUT_DEPTH - 1 words of storage behind the
// output register, so that out_valid and out_data come straight from flops at
// the pins. A word that finds the FIFO empty goes straight into the output
// register. The readout sends a word only against a credit, so no word
// arrives while the FIFO is full.
module dml_out import dml_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        pop
);

  localparam int STORE_DEPTH = OUT_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);

  logic [31:0]             mem [STORE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic                    store_empty;
  logic                    head_free;
  logic                    take_stored;
  logic                    take_input;
  logic                    store_input;

  assign pop = out_valid && out_ready;
  assign store_empty = stored == '0;
  assign head_free = !out_valid || out_ready;
  assign take_stored = head_free && !store_empty;
  assign take_input = head_free && store_empty && in_valid;
  assign store_input = in_valid && !take_input;

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (head_free) begin
      out_valid <= !store_empty || in_valid;
      if (take_stored) begin
        out_data <= mem[read_pointer];
      end else if (take_input) begin
        out_data <= in_data;
      end
    end
  end

  // Storage
  // Every arriving word is written at the write pointer, which only moves when
  // the word stays. The slot is free because of the credit, and the write does
  // not wait for out_ready, which arrives late.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      mem[write_pointer] <= in_data;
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

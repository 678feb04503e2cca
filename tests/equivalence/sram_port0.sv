// Bank macro at the clock edge, for proofs: the kit model's port 0 as the flops after it see it
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] mem [512];

  // The kit model drives dout0 to x shortly after every edge and gives the
  // word only after the falling edge of a read, so the next edge sees x
  // unless this one read.
  always_ff @(posedge clk0) begin
    if (!csb0 && !web0) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0[b]) begin
          mem[addr0][8*b +: 8] <= din0[8*b +: 8];
        end
      end
    end
    dout0 <= (!csb0 && web0) ? mem[addr0] : 'x;
  end

  assign dout1 = 'x;

endmodule

// Bank macro with port 0 in use and its read data captured at the macro pins
module dml_sram (
  input  logic        clk,
  input  logic        csb,
  input  logic        web,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] rdata
);

  logic [31:0] dout;

  // Port 1 pins face the die edge and stay tied
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // Read data is valid only after the falling edge, so these flops take it
  // straight from the pins with no logic in front of them.
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule

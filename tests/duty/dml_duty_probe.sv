// Share of clock edges at which a condition holds, counted while running is high
module dml_duty_probe (
  input logic clk,
  input logic condition,
  input logic running
);

  longint unsigned clocks = 0;
  longint unsigned held = 0;

  always @(posedge clk) begin
    if (running === 1'b1) begin
      clocks <= clocks + 1;
      if (condition === 1'b1) held <= held + 1;
    end
  end

  final $display("PROBE %m clocks %0d held %0d share %0.4f", clocks, held, clocks ? real'(held) / real'(clocks) : 0.0);

endmodule

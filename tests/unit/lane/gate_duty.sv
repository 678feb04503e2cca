// Enable duty of every functional clock gate, bound into a whole-lane run:
// each gate prints the core cycles in which its enable was high.
module gate_duty (
  input logic clk,
  input logic enable
);

  longint open_cycles = 0;
  longint cycles = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable) open_cycles++;
  end

  final $display("DUTY %m %0d of %0d", open_cycles, cycles);

endmodule

bind dml_clock_gate_scan gate_duty u_duty (
  .clk    (clk),
  .enable (enable)
);

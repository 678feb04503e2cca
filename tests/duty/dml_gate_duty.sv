// Enable duty of one functional clock gate, counted while running is high
module dml_gate_duty (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic clk_out,
  input logic running
);

  longint unsigned clocks = 0;
  longint unsigned enabled = 0;
  longint unsigned pulses = 0;

  // The cell latches the enable while clk is low, so the value just before
  // the rising edge decides whether that edge passes.
  always @(posedge clk) begin
    if (running === 1'b1) begin
      clocks <= clocks + 1;
      if (enable === 1'b1 || scan_en === 1'b1) enabled <= enabled + 1;
    end
  end

  always @(posedge clk_out) begin
    if (running === 1'b1) pulses <= pulses + 1;
  end

  final $display("DUTY %m clocks %0d enabled %0d pulses %0d", clocks, enabled, pulses);

endmodule

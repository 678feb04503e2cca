// Bank macro with port 0 in use and its read data captured at the macro pins
module dml_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        csb,
  input  logic        web,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] rdata
);

  logic        clk_macro;
  logic        read_sampled;
  logic        clk_rdata_0;
  logic        clk_rdata_1;
  logic        clk_rdata_2;
  logic        clk_rdata_3;
  logic [31:0] dout;

  // Macro clock
  // Only an edge that samples csb0 low reaches the macro. A deselected edge
  // does nothing in the macro except drive dout0 to x in the kit model, and
  // dout0 is not captured after such an edge.
  dml_clock_gate_scan u_gate_macro (
    .clk     (clk),
    .enable  (!csb),
    .scan_en (scan_en),
    .clk_out (clk_macro)
  );

  // Port 1 pins face the die edge and stay tied
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk_macro),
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

  // Read sampled at the last edge
  always_ff @(posedge clk) begin
    read_sampled <= !csb && web;
  end

  // Read data capture, a gate for each byte along the dout0 pins. rdata now
  // reloads only after a read, where it used to take dout0 at every edge. The
  // two differ only after an edge without a read, where the kit model drives
  // dout0 to x; neither the loop nor the readout uses rdata then.
  dml_clock_gate_scan u_gate_rdata_0 (
    .clk     (clk),
    .enable  (read_sampled),
    .scan_en (scan_en),
    .clk_out (clk_rdata_0)
  );

  dml_clock_gate_scan u_gate_rdata_1 (
    .clk     (clk),
    .enable  (read_sampled),
    .scan_en (scan_en),
    .clk_out (clk_rdata_1)
  );

  dml_clock_gate_scan u_gate_rdata_2 (
    .clk     (clk),
    .enable  (read_sampled),
    .scan_en (scan_en),
    .clk_out (clk_rdata_2)
  );

  dml_clock_gate_scan u_gate_rdata_3 (
    .clk     (clk),
    .enable  (read_sampled),
    .scan_en (scan_en),
    .clk_out (clk_rdata_3)
  );

  // Read data is valid only after the falling edge, so these flops take it
  // straight from the pins with no logic in front of them.
  always_ff @(posedge clk_rdata_0) begin
    rdata[7:0] <= dout[7:0];
  end

  always_ff @(posedge clk_rdata_1) begin
    rdata[15:8] <= dout[15:8];
  end

  always_ff @(posedge clk_rdata_2) begin
    rdata[23:16] <= dout[23:16];
  end

  always_ff @(posedge clk_rdata_3) begin
    rdata[31:24] <= dout[31:24];
  end

endmodule

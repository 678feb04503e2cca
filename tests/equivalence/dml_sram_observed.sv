// Bank macro wrapper for proofs, with its read data seen only where the slice or the readout uses it:
// two cycles after a read on the macro pins
module dml_sram_observed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        csb,
  input  logic        web,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] rdata
);

  logic [31:0] captured;
  logic [1:0]  read_seen;

  dml_sram u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .csb     (csb),
    .web     (web),
    .wmask   (wmask),
    .addr    (addr),
    .din     (din),
    .rdata   (captured)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen <= '0;
    end else begin
      read_seen <= {read_seen[0], !csb && web};
    end
  end

  assign rdata = read_seen[1] ? captured : '0;

endmodule

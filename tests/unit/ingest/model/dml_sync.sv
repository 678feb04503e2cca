// Synchronizer model whose first stage takes a late change of d at random
`timescale 1ns / 1ps

module dml_sync #(parameter logic RESET_VALUE = 1'b0) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // A change less than WINDOW ns before a rising edge is taken or missed at
  // random, each instance on its own, as a metastable first stage settles
  // either way.
  localparam realtime WINDOW = 1.0;

  logic    stage_first;
  logic    stage_last;
  logic    d_before = RESET_VALUE;
  logic    d_now = RESET_VALUE;
  realtime changed_at = -1000.0;

  always @(d) begin
    d_before = d_now;
    d_now = d;
    changed_at = $realtime;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= RESET_VALUE;
      stage_last <= RESET_VALUE;
    end else begin
      if ($realtime - changed_at < WINDOW && $urandom_range(1) == 1) begin
        stage_first <= d_before;
      end else begin
        stage_first <= d;
      end
      stage_last <= stage_first;
    end
  end

  assign q = stage_last;

endmodule

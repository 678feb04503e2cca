// The layout's netlist as the pulse bench sees it: the three clock muxes' outputs
module pulse_dut (
  input  logic core_clk,
  input  logic fs_clk,
  input  logic hclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  output logic core_out,
  output logic fs_out,
  output logic hclk_out,
  output logic core_select,
  output logic fs_select,
  output logic hclk_select,
  output logic core_scan_arrival,
  output logic fs_scan_arrival,
  output logic core_test_arrival,
  output logic fs_test_arrival,
  output logic core_sync_clk,
  output logic fs_sync_clk,
  output logic core_mux_func,
  output logic core_mux_test,
  output logic fs_mux_func,
  output logic fs_mux_test,
  output logic hclk_mux_func,
  output logic hclk_mux_test
);

  bagley_dml u_lane (
    .fs_clk    (fs_clk),
    .fs_rst_n  (rst_n),
    .fs_valid  (1'b0),
    .fs_ready  (),
    .fs_data   (48'd0),
    .fs_tag    (5'd0),
    .out_valid (),
    .out_ready (1'b0),
    .out_data  (),
    .core_clk  (core_clk),
    .core_rst_n(rst_n),
    .hclk      (hclk),
    .hresetn   (rst_n),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'b010),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (),
    .hresp     (),
    .hrdata    (),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (16'd0),
    .scan_out  ()
  );

  // Mux output pins, where the clock trees begin
  assign core_out = u_lane.\u_occ_core.u_mux.u_cell .X;
  assign fs_out = u_lane.\u_occ_fs.u_mux.u_cell .X;
  assign hclk_out = u_lane.\u_tmux_h.u_cell .X;

  // Where the pins act: mux selects and the synchronizers' first stages
  assign core_select = u_lane.\u_occ_core.u_mux.u_cell .S;
  assign fs_select = u_lane.\u_occ_fs.u_mux.u_cell .S;
  assign hclk_select = u_lane.\u_tmux_h.u_cell .S;
  assign core_scan_arrival = u_lane.\u_occ_core.u_scan_sync.stage_first$_DFF_PP0_ .D;
  assign fs_scan_arrival = u_lane.\u_occ_fs.u_scan_sync.stage_first$_DFF_PP0_ .D;
  assign core_test_arrival = u_lane.\u_occ_core.u_test_sync.stage_first$_DFF_PP0_ .D;
  assign fs_test_arrival = u_lane.\u_occ_fs.u_test_sync.stage_first$_DFF_PP0_ .D;
  assign core_sync_clk = u_lane.\u_occ_core.u_scan_sync.stage_first$_DFF_PP0_ .CLK;
  assign fs_sync_clk = u_lane.\u_occ_fs.u_scan_sync.stage_first$_DFF_PP0_ .CLK;
  assign core_mux_func = u_lane.\u_occ_core.u_mux.u_cell .A0;
  assign core_mux_test = u_lane.\u_occ_core.u_mux.u_cell .A1;
  assign fs_mux_func = u_lane.\u_occ_fs.u_mux.u_cell .A0;
  assign fs_mux_test = u_lane.\u_occ_fs.u_mux.u_cell .A1;
  assign hclk_mux_func = u_lane.\u_tmux_h.u_cell .A0;
  assign hclk_mux_test = u_lane.\u_tmux_h.u_cell .A1;

endmodule

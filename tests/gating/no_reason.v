/* small netlist, an ungated flop without a reason: a controller mux, a functional gate behind a buffer, gated and ungated flops */
module small(core_clk, scan_clk, scan_en, test_mode, d, q);
  input core_clk;
  input scan_clk;
  input scan_en;
  input test_mode;
  input [1:0] d;
  output [3:0] q;
  wire core_gclk;
  wire select;
  wire trunk;
  wire trunk_alias;
  wire gated;
  wire gated_leaf;
  wire inverted;
  wire enable;
  wire tie_low;
  wire tie_high;
  sky130_fd_sc_hd__and2_1 \u_occ_core.select_and  (
    .A(test_mode),
    .B(scan_en),
    .X(select)
  );
  sky130_fd_sc_hd__mux2_4 \u_occ_core.u_mux.u_cell  (
    .A0(core_clk),
    .A1(scan_clk),
    .S(select),
    .X(core_gclk)
  );
  sky130_fd_sc_hd__clkbuf_4 clkbuf_0_core (
    .A(core_gclk),
    .X(trunk)
  );
  assign trunk_alias = trunk;
  sky130_fd_sc_hd__sdlclkp_4 \u_unit.u_gate_data.u_cell  (
    .CLK(trunk_alias),
    .GATE(enable),
    .SCE(scan_en),
    .GCLK(gated)
  );
  sky130_fd_sc_hd__clkbuf_2 clkbuf_leaf_data (
    .A(gated),
    .X(gated_leaf)
  );
  sky130_fd_sc_hd__clkinv_1 clkinv_count (
    .A(trunk),
    .Y(inverted)
  );
  sky130_fd_sc_hd__dfxtp_1 \u_unit.data[0]$_DFF_P_  (
    .CLK(gated_leaf),
    .D(d[0]),
    .Q(q[0])
  );
  sky130_fd_sc_hd__edfxtp_1 \u_unit.data[1]$_DFFE_PP_  (
    .CLK(gated),
    .D(d[1]),
    .DE(enable),
    .Q(q[1])
  );
  sky130_fd_sc_hd__dfrtp_1 \u_unit.valid$_DFF_PN0_  (
    .CLK(trunk),
    .D(d[0]),
    .Q(enable),
    .RESET_B(tie_high)
  );
  sky130_fd_sc_hd__dfxtp_1 \u_unit.level[0]$_DFF_P_  (
    .CLK(inverted),
    .D(d[1]),
    .Q(q[2])
  );
  sky130_fd_sc_hd__conb_1 tie (
    .HI(tie_high),
    .LO(tie_low)
  );
  assign q[3] = tie_low;
endmodule

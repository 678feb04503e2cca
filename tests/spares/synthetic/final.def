# Written by tests/spares/synthetic.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_synthetic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 240000 ) ;
COMPONENTS 68 ;
    - u_core.state\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 19780 100640 ) N ;
    - u_core.state\[1\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 90160 149600 ) N ;
    - u_core.state\[2\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 179860 89760 ) N ;
    - u_core.state\[3\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 230000 138720 ) N ;
    - u_core.state\[4\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 329820 78880 ) N ;
    - u_core.state\[5\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 400200 160480 ) N ;
    - u_core.state\[6\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 460000 100640 ) N ;
    - u_core.state\[7\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 559820 149600 ) N ;
    - u_core.state\[8\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 620080 89760 ) N ;
    - u_core.state\[9\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 700120 160480 ) N ;
    - u_core.state\[10\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 759920 119680 ) FS ;
    - u_core.state\[11\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 780160 100640 ) N ;
    - u_core.sync\[0\]$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 + PLACED ( 299920 130560 ) FS ;
    - u_core.clock_gate sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 559820 108800 ) FS ;
    - hold_buffer1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 789820 231200 ) N ;
    - _1001_ sky130_fd_sc_hd__nand2_2 + PLACED ( 40020 108800 ) FS ;
    - tie_low1 sky130_fd_sc_hd__conb_1 + PLACED ( 45080 108800 ) FS ;
    - spare_i000_tie sky130_fd_sc_hd__conb_1 + PLACED ( 109940 116960 ) N ;
    - spare_i000_nand2_0 sky130_fd_sc_hd__nand2_2 + PLACED ( 111320 116960 ) N ;
    - spare_i000_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 113620 116960 ) N ;
    - spare_i000_nor2_0 sky130_fd_sc_hd__nor2_2 + PLACED ( 115920 116960 ) N ;
    - spare_i000_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 118220 116960 ) N ;
    - spare_i000_aoi21_0 sky130_fd_sc_hd__a21oi_2 + PLACED ( 120520 116960 ) N ;
    - spare_i000_oai21_0 sky130_fd_sc_hd__o21ai_2 + PLACED ( 123740 116960 ) N ;
    - spare_i000_inv_0 sky130_fd_sc_hd__inv_2 + PLACED ( 126960 116960 ) N ;
    - spare_i000_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 128340 116960 ) N ;
    - spare_i000_mux2_0 sky130_fd_sc_hd__mux2_2 + PLACED ( 129720 116960 ) N ;
    - spare_i000_xor2_0 sky130_fd_sc_hd__xor2_2 + PLACED ( 133860 116960 ) N ;
    - spare_i000_buf_0 sky130_fd_sc_hd__buf_8 + PLACED ( 139840 116960 ) N ;
    - spare_i000_flop_0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 109940 119680 ) FS ;
    - spare_i000_flop_enable_0 sky130_fd_sc_hd__sedfxtp_1 + PLACED ( 119600 119680 ) FS ;
    - spare_i000_flop_reset_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 132940 119680 ) FS ;
    - spare_i000_flop_set_0 sky130_fd_sc_hd__sdfstp_1 + PLACED ( 109940 122400 ) N ;
    - spare_i000_clock_gate_0 sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 122360 122400 ) N ;
    - spare_i001_tie sky130_fd_sc_hd__conb_1 + PLACED ( 379960 116960 ) N ;
    - spare_i001_nand2_0 sky130_fd_sc_hd__nand2_2 + PLACED ( 381340 116960 ) N ;
    - spare_i001_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 383640 116960 ) N ;
    - spare_i001_nor2_0 sky130_fd_sc_hd__nor2_2 + PLACED ( 385940 116960 ) N ;
    - spare_i001_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 388240 116960 ) N ;
    - spare_i001_aoi21_0 sky130_fd_sc_hd__a21oi_2 + PLACED ( 390540 116960 ) N ;
    - spare_i001_oai21_0 sky130_fd_sc_hd__o21ai_2 + PLACED ( 393760 116960 ) N ;
    - spare_i001_inv_0 sky130_fd_sc_hd__inv_2 + PLACED ( 396980 116960 ) N ;
    - spare_i001_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 398360 116960 ) N ;
    - spare_i001_mux2_0 sky130_fd_sc_hd__mux2_2 + PLACED ( 399740 116960 ) N ;
    - spare_i001_xor2_0 sky130_fd_sc_hd__xor2_2 + PLACED ( 403880 116960 ) N ;
    - spare_i001_buf_0 sky130_fd_sc_hd__buf_8 + PLACED ( 409860 116960 ) N ;
    - spare_i001_flop_0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 379960 119680 ) FS ;
    - spare_i001_flop_enable_0 sky130_fd_sc_hd__sedfxtp_1 + PLACED ( 389620 119680 ) FS ;
    - spare_i001_flop_reset_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 402960 119680 ) FS ;
    - spare_i001_flop_set_0 sky130_fd_sc_hd__sdfstp_1 + PLACED ( 379960 122400 ) N ;
    - spare_i001_clock_gate_0 sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 392380 122400 ) N ;
    - spare_i002_tie sky130_fd_sc_hd__conb_1 + PLACED ( 649980 116960 ) N ;
    - spare_i002_nand2_0 sky130_fd_sc_hd__nand2_2 + PLACED ( 651360 116960 ) N ;
    - spare_i002_nand2_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 653660 116960 ) N ;
    - spare_i002_nor2_0 sky130_fd_sc_hd__nor2_2 + PLACED ( 655960 116960 ) N ;
    - spare_i002_nor2_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 658260 116960 ) N ;
    - spare_i002_aoi21_0 sky130_fd_sc_hd__a21oi_2 + PLACED ( 660560 116960 ) N ;
    - spare_i002_oai21_0 sky130_fd_sc_hd__o21ai_2 + PLACED ( 663780 116960 ) N ;
    - spare_i002_inv_0 sky130_fd_sc_hd__inv_2 + PLACED ( 667000 116960 ) N ;
    - spare_i002_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 668380 116960 ) N ;
    - spare_i002_mux2_0 sky130_fd_sc_hd__mux2_2 + PLACED ( 669760 116960 ) N ;
    - spare_i002_xor2_0 sky130_fd_sc_hd__xor2_2 + PLACED ( 673900 116960 ) N ;
    - spare_i002_buf_0 sky130_fd_sc_hd__buf_8 + PLACED ( 679880 116960 ) N ;
    - spare_i002_flop_0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 649980 119680 ) FS ;
    - spare_i002_flop_enable_0 sky130_fd_sc_hd__sedfxtp_1 + PLACED ( 659640 119680 ) FS ;
    - spare_i002_flop_reset_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 672980 119680 ) FS ;
    - spare_i002_flop_set_0 sky130_fd_sc_hd__sdfstp_1 + PLACED ( 649980 122400 ) N ;
    - spare_i002_clock_gate_0 sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 662400 122400 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VPWR ( * VPWR ) ( * VPB ) + USE POWER ;
END SPECIALNETS
NETS 21 ;
    - scan_net_u_core.state\[0\]$_DFF_P_ ( PIN scan_in[0] ) ( u_core.state\[0\]$_DFF_P_ SCD ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - scan_net_u_core.state\[1\]$_DFF_P_ ( u_core.state\[0\]$_DFF_P_ Q ) ( u_core.state\[1\]$_DFF_P_ SCD ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - scan_net_u_core.state\[2\]$_DFF_P_ ( u_core.state\[1\]$_DFF_P_ Q ) ( u_core.state\[2\]$_DFF_P_ SCD ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - scan_net_u_core.state\[3\]$_DFF_P_ ( u_core.state\[2\]$_DFF_P_ Q ) ( u_core.state\[3\]$_DFF_P_ SCD ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - scan_net_u_core.state\[4\]$_DFF_P_ ( u_core.state\[3\]$_DFF_P_ Q ) ( u_core.state\[4\]$_DFF_P_ SCD ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - scan_net_u_core.state\[5\]$_DFF_P_ ( u_core.state\[4\]$_DFF_P_ Q ) ( u_core.state\[5\]$_DFF_P_ SCD ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - scan_net_u_core.state\[6\]$_DFF_P_ ( u_core.state\[5\]$_DFF_P_ Q ) ( u_core.state\[6\]$_DFF_P_ SCD ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - scan_net_u_core.state\[7\]$_DFF_P_ ( u_core.state\[6\]$_DFF_P_ Q ) ( u_core.state\[7\]$_DFF_P_ SCD ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - scan_out_0 ( u_core.state\[7\]$_DFF_P_ Q ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - scan_net_u_core.state\[8\]$_DFF_P_ ( PIN scan_in[1] ) ( u_core.state\[8\]$_DFF_P_ SCD ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - scan_net_u_core.state\[9\]$_DFF_P_ ( u_core.state\[8\]$_DFF_P_ Q ) ( u_core.state\[9\]$_DFF_P_ SCD ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - scan_net_u_core.state\[10\]$_DFF_P_ ( u_core.state\[9\]$_DFF_P_ Q ) ( u_core.state\[10\]$_DFF_P_ SCD ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - scan_net_u_core.state\[11\]$_DFF_P_ ( u_core.state\[10\]$_DFF_P_ Q ) ( u_core.state\[11\]$_DFF_P_ SCD ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - scan_out_1 ( u_core.state\[11\]$_DFF_P_ Q ) ( PIN scan_out[1] ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - clk ( PIN clk ) ( u_core.state\[0\]$_DFF_P_ CLK ) ( u_core.state\[1\]$_DFF_P_ CLK ) ( u_core.state\[2\]$_DFF_P_ CLK ) ( u_core.state\[3\]$_DFF_P_ CLK ) ( u_core.state\[4\]$_DFF_P_ CLK )
      ( u_core.state\[5\]$_DFF_P_ CLK ) ( u_core.state\[6\]$_DFF_P_ CLK ) ( u_core.state\[7\]$_DFF_P_ CLK ) ( u_core.state\[8\]$_DFF_P_ CLK ) ( u_core.state\[9\]$_DFF_P_ CLK ) ( u_core.state\[10\]$_DFF_P_ CLK )
      ( u_core.state\[11\]$_DFF_P_ CLK ) ( u_core.clock_gate CLK ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - scan_enable ( PIN scan_enable ) ( u_core.state\[0\]$_DFF_P_ SCE ) ( u_core.state\[1\]$_DFF_P_ SCE ) ( u_core.state\[2\]$_DFF_P_ SCE ) ( u_core.state\[3\]$_DFF_P_ SCE ) ( u_core.state\[4\]$_DFF_P_ SCE )
      ( u_core.state\[5\]$_DFF_P_ SCE ) ( u_core.state\[6\]$_DFF_P_ SCE ) ( u_core.state\[7\]$_DFF_P_ SCE ) ( u_core.state\[8\]$_DFF_P_ SCE ) ( u_core.state\[9\]$_DFF_P_ SCE ) ( u_core.state\[10\]$_DFF_P_ SCE )
      ( u_core.state\[11\]$_DFF_P_ SCE ) ( u_core.clock_gate SCE ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - _0001_ ( _1001_ Y ) ( u_core.state\[0\]$_DFF_P_ D ) ( u_core.state\[1\]$_DFF_P_ D ) ( u_core.state\[2\]$_DFF_P_ D ) ( u_core.state\[3\]$_DFF_P_ D ) ( u_core.state\[4\]$_DFF_P_ D )
      ( u_core.state\[5\]$_DFF_P_ D ) ( u_core.state\[6\]$_DFF_P_ D ) ( u_core.state\[7\]$_DFF_P_ D ) ( u_core.state\[8\]$_DFF_P_ D ) ( u_core.state\[9\]$_DFF_P_ D ) ( u_core.state\[10\]$_DFF_P_ D )
      ( u_core.state\[11\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - _0002_ ( tie_low1 LO ) ( _1001_ A ) ( _1001_ B ) ( u_core.sync\[0\]$_DFF_PN0_ D ) ( u_core.clock_gate GATE ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - spare_i000_tie_lo ( spare_i000_tie LO ) ( spare_i000_nand2_0 A ) ( spare_i000_nand2_0 B ) ( spare_i000_nand2_1 A ) ( spare_i000_nand2_1 B ) ( spare_i000_nor2_0 A )
      ( spare_i000_nor2_0 B ) ( spare_i000_nor2_1 A ) ( spare_i000_nor2_1 B ) ( spare_i000_aoi21_0 A1 ) ( spare_i000_aoi21_0 A2 ) ( spare_i000_aoi21_0 B1 )
      ( spare_i000_oai21_0 A1 ) ( spare_i000_oai21_0 A2 ) ( spare_i000_oai21_0 B1 ) ( spare_i000_inv_0 A ) ( spare_i000_inv_1 A ) ( spare_i000_mux2_0 A0 )
      ( spare_i000_mux2_0 A1 ) ( spare_i000_mux2_0 S ) ( spare_i000_xor2_0 A ) ( spare_i000_xor2_0 B ) ( spare_i000_buf_0 A ) ( spare_i000_flop_0 D )
      ( spare_i000_flop_0 SCD ) ( spare_i000_flop_0 SCE ) ( spare_i000_flop_0 CLK ) ( spare_i000_flop_enable_0 D ) ( spare_i000_flop_enable_0 DE ) ( spare_i000_flop_enable_0 SCD )
      ( spare_i000_flop_enable_0 SCE ) ( spare_i000_flop_enable_0 CLK ) ( spare_i000_flop_reset_0 D ) ( spare_i000_flop_reset_0 RESET_B ) ( spare_i000_flop_reset_0 SCD ) ( spare_i000_flop_reset_0 SCE )
      ( spare_i000_flop_reset_0 CLK ) ( spare_i000_flop_set_0 D ) ( spare_i000_flop_set_0 SCD ) ( spare_i000_flop_set_0 SCE ) ( spare_i000_flop_set_0 SET_B ) ( spare_i000_flop_set_0 CLK )
      ( spare_i000_clock_gate_0 GATE ) ( spare_i000_clock_gate_0 SCE ) ( spare_i000_clock_gate_0 CLK ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - spare_i001_tie_lo ( spare_i001_tie LO ) ( spare_i001_nand2_0 A ) ( spare_i001_nand2_0 B ) ( spare_i001_nand2_1 A ) ( spare_i001_nand2_1 B ) ( spare_i001_nor2_0 A )
      ( spare_i001_nor2_0 B ) ( spare_i001_nor2_1 A ) ( spare_i001_nor2_1 B ) ( spare_i001_aoi21_0 A1 ) ( spare_i001_aoi21_0 A2 ) ( spare_i001_aoi21_0 B1 )
      ( spare_i001_oai21_0 A1 ) ( spare_i001_oai21_0 A2 ) ( spare_i001_oai21_0 B1 ) ( spare_i001_inv_0 A ) ( spare_i001_inv_1 A ) ( spare_i001_mux2_0 A0 )
      ( spare_i001_mux2_0 A1 ) ( spare_i001_mux2_0 S ) ( spare_i001_xor2_0 A ) ( spare_i001_xor2_0 B ) ( spare_i001_buf_0 A ) ( spare_i001_flop_0 D )
      ( spare_i001_flop_0 SCD ) ( spare_i001_flop_0 SCE ) ( spare_i001_flop_0 CLK ) ( spare_i001_flop_enable_0 D ) ( spare_i001_flop_enable_0 DE ) ( spare_i001_flop_enable_0 SCD )
      ( spare_i001_flop_enable_0 SCE ) ( spare_i001_flop_enable_0 CLK ) ( spare_i001_flop_reset_0 D ) ( spare_i001_flop_reset_0 RESET_B ) ( spare_i001_flop_reset_0 SCD ) ( spare_i001_flop_reset_0 SCE )
      ( spare_i001_flop_reset_0 CLK ) ( spare_i001_flop_set_0 D ) ( spare_i001_flop_set_0 SCD ) ( spare_i001_flop_set_0 SCE ) ( spare_i001_flop_set_0 SET_B ) ( spare_i001_flop_set_0 CLK )
      ( spare_i001_clock_gate_0 GATE ) ( spare_i001_clock_gate_0 SCE ) ( spare_i001_clock_gate_0 CLK ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
    - spare_i002_tie_lo ( spare_i002_tie LO ) ( spare_i002_nand2_0 A ) ( spare_i002_nand2_0 B ) ( spare_i002_nand2_1 A ) ( spare_i002_nand2_1 B ) ( spare_i002_nor2_0 A )
      ( spare_i002_nor2_0 B ) ( spare_i002_nor2_1 A ) ( spare_i002_nor2_1 B ) ( spare_i002_aoi21_0 A1 ) ( spare_i002_aoi21_0 A2 ) ( spare_i002_aoi21_0 B1 )
      ( spare_i002_oai21_0 A1 ) ( spare_i002_oai21_0 A2 ) ( spare_i002_oai21_0 B1 ) ( spare_i002_inv_0 A ) ( spare_i002_inv_1 A ) ( spare_i002_mux2_0 A0 )
      ( spare_i002_mux2_0 A1 ) ( spare_i002_mux2_0 S ) ( spare_i002_xor2_0 A ) ( spare_i002_xor2_0 B ) ( spare_i002_buf_0 A ) ( spare_i002_flop_0 D )
      ( spare_i002_flop_0 SCD ) ( spare_i002_flop_0 SCE ) ( spare_i002_flop_0 CLK ) ( spare_i002_flop_enable_0 D ) ( spare_i002_flop_enable_0 DE ) ( spare_i002_flop_enable_0 SCD )
      ( spare_i002_flop_enable_0 SCE ) ( spare_i002_flop_enable_0 CLK ) ( spare_i002_flop_reset_0 D ) ( spare_i002_flop_reset_0 RESET_B ) ( spare_i002_flop_reset_0 SCD ) ( spare_i002_flop_reset_0 SCE )
      ( spare_i002_flop_reset_0 CLK ) ( spare_i002_flop_set_0 D ) ( spare_i002_flop_set_0 SCD ) ( spare_i002_flop_set_0 SCE ) ( spare_i002_flop_set_0 SET_B ) ( spare_i002_flop_set_0 CLK )
      ( spare_i002_clock_gate_0 GATE ) ( spare_i002_clock_gate_0 SCE ) ( spare_i002_clock_gate_0 CLK ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( * 4000 )
      NEW met2 ( 1000 4000 ) M1M2_PR ;
END NETS
END DESIGN

# The spare plan (specification, "Floorplan", "Spare cells"): what each island holds, the reach
# that places the islands, and the one prefix of every spare instance and tie net. The placement
# stage (flow/spares.tcl) and the plan check (flow/spare_check.py) read this file; the check parses
# only the "set spare_... value" lines and the mix table below.

set spare_prefix spare_

# Reach: every register has each spare kind within this Manhattan distance (um)
set spare_reach 175.0

# Legalized cells stand around their island's point, so the grid is laid out for the reach less
# this spread (um)
set spare_spread 20.0

# Island grid. The channel has two rows of islands at a quarter and three quarters of its height,
# and each end two columns at a quarter and three quarters of its width; pitches follow from the
# reach (specification, "Spare cells").
set spare_channel_rows 2
set spare_end_columns 2

# Reach rounds on the legal placement. The reach is held there to the plan's less a margin for the
# moves of later stages (um), and each added island serves the missed registers within the reach
# less the gather margin of the first one.
set spare_stage_margin 3.0
set spare_gather_margin 60.0
set spare_reach_rounds 4

# Extra islands where late fixes are likeliest, one at the register centroid of each group of
# instance-name prefixes
set spare_dense_groups {
  {regs {u_regs.}}
  {ahb {u_ahb.}}
  {out {u_out.}}
  {unwrap_control {u_unwrap.valid_line}}
  {ingest {u_ingest.}}
  {occ_fs {u_occ_fs. u_rst_fifo_}}
  {occ_core {u_occ_core. u_rst_core}}
}

# Mix of each island: {kind master count tie-level}. Every input pin of a spare, clock pins
# included, goes to the island's tie cell output of that level; outputs stay open.
set spare_mix {
  {nand2 sky130_fd_sc_hd__nand2_2 2 LO}
  {nor2 sky130_fd_sc_hd__nor2_2 2 LO}
  {aoi21 sky130_fd_sc_hd__a21oi_2 1 LO}
  {oai21 sky130_fd_sc_hd__o21ai_2 1 LO}
  {inv sky130_fd_sc_hd__inv_2 2 LO}
  {mux2 sky130_fd_sc_hd__mux2_2 1 LO}
  {xor2 sky130_fd_sc_hd__xor2_2 1 LO}
  {buf sky130_fd_sc_hd__buf_8 1 LO}
  {flop sky130_fd_sc_hd__sdfxtp_1 1 LO}
  {flop_enable sky130_fd_sc_hd__sedfxtp_1 1 LO}
  {flop_reset sky130_fd_sc_hd__sdfrtp_1 1 LO}
  {flop_set sky130_fd_sc_hd__sdfstp_1 1 LO}
  {clock_gate sky130_fd_sc_hd__sdlclkp_4 1 LO}
}
set spare_tie_master sky130_fd_sc_hd__conb_1

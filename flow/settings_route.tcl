# Settings of the stages after placement, read after settings.tcl

# Corners
# Setup is repaired at the slow corner and hold at both. The bank macro has a typical view only, which
# serves both corners under the SDC's 10% derate on its instances.
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corner_libs [dict create slow [list $cell_lib $sram_lib] fast [list $fast_lib $sram_lib]]
set rcx_rules $platform_dir/rcx_patterns.rules
set corner_rc_rules [dict create \
  slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

# Clock trees
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_1
set core_mux u_occ_core.u_mux.u_cell
set fs_mux u_occ_fs.u_mux.u_cell
set hclk_mux u_tmux_h.u_cell
set fs_controller_pattern {^u_occ_fs\.}
# Last level of core_clk. Sign-off holds every register's clock pin to 150 ps of slew at tt. An
# sdlclkp_4 gate reaches that at about 48 fF: with 16 registers within 100 um, 3,391 pins were over
# (282 ps at worst) on the routed layout. With 10 within 60 um, 10 pins stayed over 135 ps at
# placement, the worst on a leaf buffer of 10 registers, so leaf buffers take 8.
set gate_leaf_limit [flow_env FLOW_GATE_LEAF_LIMIT 10]
set gate_leaf_span [flow_env FLOW_GATE_LEAF_SPAN 60]
# Functional clock gates of the RTL (the wrapper's cell); the controllers' own gates are not among them
# Leaf buffer of registers without a gate, at about a gate's delay into the same load
set leaf_buffer_master sky130_fd_sc_hd__clkbuf_4
set leaf_buffer_limit [flow_env FLOW_LEAF_BUFFER_LIMIT 8]
# Trees by place under the taps: the level above the leaves takes up to 8 inputs, the others up to 8,
# and the trunk drives up to 4 roots of each tap's tree. At 12 inputs above the gates' copies, 1,989
# of 3,459 gate clock pins had over 150 ps at placement and the gates' delays put core_clk's latest
# register at 4.105 ns; at 8, 33 pins and 3.921 ns.
set tap_tree_roots [flow_env FLOW_TAP_TREE_ROOTS 4]
set tap_tree_leaf_master [flow_env FLOW_TAP_TREE_LEAF_MASTER sky130_fd_sc_hd__clkbuf_8]
set tap_tree_master sky130_fd_sc_hd__clkbuf_16
set tap_tree_leaf_limit [flow_env FLOW_TAP_TREE_LEAF_LIMIT 8]
set tap_tree_limit 8
set functional_gate_pattern [flow_env FLOW_GATE_PATTERN {(^|\.)u_gate_[^.]*\.u_cell$}]

# core_clk trunk: from the mux in the middle of the channel, one driver each way, then the fanout of
# each level below them, 16 taps in all, each serving the registers and macros nearest to it in x.
# Once the tap drivers are taken out, two levels remain, each with about 1,250 um of wire, and the last
# drives the roots of the taps' trees. The SDCs hold clock nets to 0.5 ns of slew (constraints, "Slew
# limit"). At ss, 0.35 ns of input slew and 0.3 pF, a clkbuf_16 gives 0.47 ns and a clkinv_16 0.34 ns
# (Liberty, the worse edge), and a routed last-level net of 26 roots carries about 0.48 pF. The
# trunk's drivers are clkinv_16, an even count of them on every way from the mux to a root, which the
# tree step checks.
set trunk_fanouts [flow_env FLOW_TRUNK_FANOUTS {2 4}]
set trunk_master [flow_env FLOW_TRUNK_MASTER sky130_fd_sc_hd__clkinv_16]
set trunk_prefix core_trunk
# A last-level driver takes at most this many roots: above it, the farther roots go to a second driver
# of the same level beside it, on the same input. The east end's 26 roots read 0.475 ns at ss on one
# clkinv_16 on placement estimates, and 0.33 and 0.38 ns split in two.
set trunk_root_limit [flow_env FLOW_TRUNK_ROOT_LIMIT 16]

# Limits of the clock tree check, and the domains that each clock reaches in each mode; the
# controllers' own registers run on the clock ports ahead of the gates
set clock_groups {
  func {core_clk {core controllers} fs_clk {fs controllers} hclk {hclk}}
  shift {scan_clk {core fs hclk} core_clk {controllers} fs_clk {controllers}}
  capture {core_clk {core controllers} fs_clk {fs controllers} hclk {hclk} scan_clk {}}
  test_pins {core_clk {core controllers} fs_clk {fs controllers} hclk {hclk}}
}
set insertion_limit 4.0
# Ports of each clock whose registers are held near the clock's mean arrival
set port_clocks {
  core_clk {out_*}
  fs_clk {fs_valid fs_ready fs_data* fs_tag*}
  hclk {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}
}
set skew_limit 0.6
# The scan_en network is held to the SDC's data limit. Its own mode sets that limit on every net, so
# its repair finds only the scan_en nets, which case analysis hides in the other modes.
set scan_enable_slew_limit 1.5

# Port buffers
set clock_port_names {core_clk fs_clk hclk scan_clk}
set clock_port_buffer sky130_fd_sc_hd__clkbuf_16
set data_port_buffer sky130_fd_sc_hd__buf_4
set port_buffer_pattern {__(clk)?buf_[0-9]+$|__(clkdlybuf|dlygate)[0-9a-z]+_[0-9]+$|__diode_}

# Macro gaps: cell density left in them before the trees, as a share of the cell rows
set gap_density_trees 0.02

# Repair
set hold_margin_cts 0.1
set hold_margin_route 0.05
# Setup is repaired at global route on every failing endpoint with this margin in hand: detailed
# routing and extraction took about 0.2 ns off the worst core_clk paths, which a single ECO round
# could not win back.
set setup_margin_route 0.15
# The ECO repairs setup with this margin in hand. With none, its slew buffers on the u_unwrap.base
# broadcast and the new routes of the nets it touched took the worst path from +0.194 ns after
# detailed routing to -0.019 ns.
set setup_margin_eco 0.1
# Share of the slew limit kept in hand by the ECO's repair, against the small differences between
# the flow's extraction and sign-off's
set eco_slew_margin 5
set eco_rounds [flow_env FLOW_ECO_ROUNDS 2]
# Closing rounds of slew and load repair by sizing after the ECO's rounds, and the slew at ss of a
# register's clock pin above which its gate copy is split (150 ps at tt is about 0.255 ns at ss)
set eco_closing_rounds [flow_env FLOW_ECO_CLOSING_ROUNDS 4]
set gate_copy_slew_limit 0.235
# Data slew limit of the SDCs (common.sdc), and the share of it that the closing rounds keep in hand
set max_slew_limit 1.5
set eco_slew_check_margin 15
# The SDCs' slew limit on clock nets (constraints, "Slew limit"), for the ECO's clock-port buffers
set clock_slew_limit 0.5
# Setup margin of the closing rounds' repair
set setup_margin_closing 0.03
# Late branches of core_clk's tree in the ECO's first round (eco.tcl, speed_late_clock_branches): the
# last-level tap buffers whose latest leaf driver is within the window of the latest of all are sized
# up, where their earliest stays more than the floor above the earliest of all. The window takes in
# every branch over the insertion limit on the layout that it was written for (0.070 ns over at most);
# the floor is about twice the most that a clkbuf_8 sized to clkbuf_16 gains.
set late_branch_window [flow_env FLOW_LATE_BRANCH_WINDOW 0.10]
set late_branch_floor 0.2
# Leaf buffers for a clock port's own registers in the ECO (eco.tcl, buffer_slow_port_registers)
set eco_port_leaves [flow_env FLOW_ECO_PORT_LEAVES 1]

# Global routing
# No layer is derated: the router already counts the straps, the macros' blockages and the cells'
# pins, and every derating tried (0.05 to 0.3) left overflow at global route, while the routes at 0
# closed in detailed routing without a violation.
set route_adjustments [flow_env FLOW_ROUTE_ADJUSTMENTS {met1 0 met2 0 met3 0 met4 0}]
# Rounds against overflow: without a count the router stops once two rounds gain little, which left
# a few dozen tracks over at the west end of the channel
set groute_iterations 100
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_iterations 5

# Detailed routing
set droute_end_iteration 64

# Fill
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set decap_cells {sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12}

# GDS
set klayout_tech $platform_dir/sky130hd.lyt
set cell_gds $platform_dir/gds/sky130_fd_sc_hd.gds
set sram_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram_master.gds

# Hand-off views: parasitics of each Liberty model's corner, by its process letters
set view_rc_rules [dict create \
  ss $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  tt $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
  ff $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

# Early leaf drivers of core_clk are held back by a clock delay buffer where they are short of the
# latest less the window by at least the buffer's figure (ns, derated, at ss)
set hold_back_window [flow_env FLOW_HOLD_BACK_WINDOW 0.38]
set hold_back_buffers {sky130_fd_sc_hd__clkdlybuf4s15_1 0.2 sky130_fd_sc_hd__clkdlybuf4s25_1 0.35}

# Clock gates on port paths, which the check lists apart from the port registers: a gate's latch takes
# its enable at the gate's own clock pin, a level ahead of the registers that it clocks, and the
# output's two gates read out_ready. Sign-off counts flops alone as port registers.
set port_register_offsets {u_out.u_gate_output.u_cell*/CLK u_out.u_gate_prefetch.u_cell*/CLK}

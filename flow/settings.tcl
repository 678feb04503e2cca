# Layout settings shared by the flow stages and the floorplan check

set flow_root [file normalize [file join [file dirname [info script]] ..]]

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Design and inputs
set design bagley_dml
set netlist [flow_env FLOW_NETLIST $flow_root/build/synth/bagley_dml.v]
set sdc_file [flow_env FLOW_SDC $flow_root/constraints/func.sdc]
set results_dir [flow_env FLOW_RESULTS $flow_root/build/flow]
set views_dir $results_dir/views
set thread_count [flow_env FLOW_THREADS 8]

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
# A run-time copy of the cell LEF with the contacts that the cells' GDS holds and their LEF leaves
# out, as obstructions on mcon (flow/cell_views.py)
set cell_lef $views_dir/sky130_fd_sc_hd_merged.lef
set tracks_tcl $platform_dir/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set site_name unithd
set site_width 0.46
set row_height 2.72
set manufacturing_grid 0.005

# Bank macro
# The flow reads run-time copies of the macro's views: the LEF with antenna gate area on its inputs
# and the Liberty without the 0.04 ns slew limit on address and mask, which no cell meets, and with the
# read data outputs held to three quarters of their capacitance limit (flow/sram_views.py).
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $views_dir/$sram_master.lef
set sram_lib $views_dir/${sram_master}_TT_1p8V_25C.lib
set sram_width 683.1
set sram_height 416.54
set sram_instance_pattern {u_bank_([0-9]+)_([0-9]+)}

# Cells
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set scan_buffer_master sky130_fd_sc_hd__buf_4
set scan_tree_master sky130_fd_sc_hd__buf_8
# The floorplan check traces the scan chains through cells named buf and inv only, so the repairs
# keep to those and leave the inverting and double buffers out.
# The spare clock gates carry no dont_touch, which would stop the tree builder, and placement repair
# sized them down to sdlclkp_1 (specification, "Spare cells"). The design's two gates are sdlclkp_4 as
# well, so the smaller ones are left out.
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__bufinv_* sky130_fd_sc_hd__bufbuf_*
  sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2
}

# Layers
set min_signal_layer met1
set max_signal_layer met4
set min_clock_layer met3
set pin_layer_horizontal met3
set pin_layer_vertical met2
# Release 2.0 keeps release 1.3's outline and pins (FLOW_FROZEN_PINS= places them anew)
set frozen_pins [flow_env FLOW_FROZEN_PINS $flow_root/signoff/start/release-1.3-outline.def]

# Outline
# Frozen at RTL freeze (doc/specification.rst, "Floorplan"): 4.5:1, with 402 rows, so that the frozen
# design's placed cells and taps fill 55% of the core less the macros
set die_box_frozen {0 0 4969.38 1104.32}
set core_box_frozen {4.6 5.44 4964.78 1098.88}
# The north macros stand this far below the core's top, which puts their top edge 0.8 um above a
# multiple of 6.9 um, an offset that routed on this kit. Their halo covers the strip above them.
set sram_north_drop 0.98
# The density plan counts each flop at the area of its scan twin, and the cells that layout adds: the
# scan_en tree, the taps, and the buffers and larger drivers of the repair at placement, at their
# measured share of the cell area with scan flops (2.9% at NCAND 13, both repair passes, the timing
# repair and the tie cells).
set repair_growth 0.029
# The spare islands that placement adds after global placement, at about their share of the placed
# cells' area (2.5% on the layout of release 1.3's function with the reach of 175 um, 3% planned)
set spare_growth 0.03

# Macro columns
set sram_columns 6
set column_gap 30.0
set middle_gap 90.0
set sram_halo_x 2.76
set sram_halo_y 2.72

# Density, from the region budget
# The channel and the ends are planned at 59% after repair: repair and legalizing leave the worst
# window up to 5 points over its region's mean, where the bank slices crowd the macro pins, and the
# check holds every window to 65%. The gaps take the rest, up to their cap. The spare islands stand
# fixed before the spreading, and two of them in one window of the east end took it to 65.9% at 60%.
set density_plan 0.59
set density_limit 0.65
set density_window 100.0
set gap_density_floor 0.10
# The routing probe set the gaps' cap: at 30% and over their mouths overflowed on met2 and met4,
# where four straps a rail take about half of met4 and the macros' side pins come in; at 20% few did.
set gap_density_cap 0.20
# Global placement ends at 5% overflow, which keeps the windows within the limit; the spreading after
# repair ends at 3%, which takes a point off the worst windows
set placement_overflow 0.05
set spreading_overflow 0.03
# The last spreading, after timing repair, holds the channel under the ends: left to the plan's one
# density for both, the channel came out four points over the ends. The offsets are from the planned
# density of the channel and the ends.
set final_channel_offset -0.005
set final_end_offset 0.015
# The scan port buffers come on top of the planned cells
set utilization_tolerance 0.02

# Buffer trees by location, before repair, for nets with this many loads over this span (the core
# reset), which slew repair would string through buffers in series. Above the leaves each buffer
# drives four, so that no level's wire runs much beyond a millimetre and repair can leave it alone.
# The leaves are buf_16 as well: where the loads are sparse a leaf's sixteen span up to 2.5 mm, and a
# buf_4 leaf there had 2.1 ns of slew on 0.51 pF.
set net_tree_min_loads 128
set net_tree_min_span 1000.0
set net_tree_leaf_master sky130_fd_sc_hd__buf_16
set net_tree_master sky130_fd_sc_hd__buf_16
set net_tree_leaf_fanout 16
set net_tree_fanout 4
set net_tree_root_fanout 4

# Taps: the kit allows 15 um from a tap along each well
set tap_distance 14.0
set tap_rule 15.0

# Power grid
set power_net VDD
set ground_net VSS
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.0
# The straps stand 5.5 um below the stock half-pitch offset. With that offset a VDD strap ran 0.12 um
# under the north macros' bottom edge, and the met4 straps that climbed to it ended 0.6 um from the
# macros' met4 pins, where the router left 29 spacing violations. Now the nearest strap below each
# north macro ends 5.6 um under it, in the halo, and the south macros keep 9 um.
set met5_offset 8.0
set met5_width 1.6
set gap_straps_per_rail 4

# Scan
set scan_chains_core 14
set scan_chain_fs 14
set scan_chain_hclk 15
set scan_clock_roots {core u_occ_core.u_mux.u_cell fs u_occ_fs.u_mux.u_cell hclk u_tmux_h.u_cell}
set scan_excluded_patterns {
  {^u_occ_core\.}
  {^u_occ_fs\.}
  {(^|[./])u_rst_[^./]*[./]}
  {(^|[./])stage_first}
  {(^|[./])stage_last}
}
set scan_column_width 16.0
set scan_tree_leaf_fanout 16
set scan_tree_fanout 8
set scan_tree_root_fanout 4
set chains_file $results_dir/chains.txt

# Global routing probe
set groute_adjustments {met1 0.2 met2 0.2 met3 0.2 met4 0.2}

# Timing at placement
# Only test_pins times test_mode and scan_en, which the other modes hold by case analysis
set timing_modes {func shift capture test_pins}
# Inputs without an input delay, timed against their set_max_delay bounds alone
set bounded_ports {core_rst_n fs_rst_n test_mode scan_en}
set expected_insertion 3.8
set derate_early 0.95
set derate_late 1.05

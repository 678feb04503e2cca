# Synthesis of bagley_dml at the slow corner: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top bagley_dml
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}

set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

# Libraries
# The first Liberty file sets the units; the macro has a typical view only and comes last.
read_liberty $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_dir/lib/${sram}_TT_1p8V_25C.lib

# Layout views
# The platform's technology LEF is the one that layout reads; it gives the wire figures.
read_lef -tech $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_dir/lef/$sram.lef

# Barred cells
# Probe cells carry metal on every layer, and lpflow cells serve switched or second supplies.
# The spare-cell macro, decap and diode cells are placed by layout only.
# Clock buffers, clock inverters and delay cells stay for the clock tree and hold repair.
# Scan flops come in when layout swaps the flops, and a gate without a test enable cannot join
# a scan chain. The lane has no three-state net.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__macro_sparecell sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__diode_*
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_*
}

set_thread_count $threads

# Design
read_rtl -top $top {*}$rtl_files
set_reset_inputs {core_rst_n fs_rst_n hresetn}

# Registers
# Every register of the RTL keeps its name and polarity, also where it is constant or equal to
# another, so that the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# Only those that the RTL instantiates: the controllers' own and the functional gates, whose test
# enables the RTL ties to scan_en. None is inferred.
set_clock_gating -off

read_sdc -read_dir /opt/signoff $sdc_file

# Build
file mkdir $out_dir
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_hints $out_dir/stages
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt

# Slack by clock
file delete $out_dir/slack.txt
foreach clock [all_clocks] {
  set name [get_name $clock]
  set slack_file [open $out_dir/slack.txt a]
  puts $slack_file "== $name"
  close $slack_file
  report_checks -to [get_clocks $name] -format end -digits 3 >> $out_dir/slack.txt
}

# Cell counts
set counts [dict create cells 0 buffers 0 ties 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match sky130_fd_sc_hd__conb_* [get_property $cell ref_name]]} {
    dict incr counts ties
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
}
set area_file [open $out_dir/area.txt w]
puts $area_file [format "%-30s %d" "cells" [dict get $counts cells]]
puts $area_file [format "%-30s %d" "macros" [dict get $counts macros]]
puts $area_file [format "%-30s %d" "buffers" [dict get $counts buffers]]
puts $area_file [format "%-30s %d" "ties" [dict get $counts ties]]
puts $area_file [format "%-30s %d" "cells without buffers or ties" \
  [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]]
puts $area_file [format "%-30s %.1f" "standard cell area um2" $cell_area]
puts $area_file [format "%-30s %.1f" "macro area um2" $macro_area]
close $area_file

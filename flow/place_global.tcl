# Global placement

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/procs.tcl
set_thread_count $thread_count
set start [clock seconds]

read_liberty $cell_lib
read_liberty $sram_lib
read_db $results_dir/1_floorplan.odb
source $results_dir/floorplan_plan.tcl
read_timing_setup
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use_cells

# Timing weights the nets, but the placer's own buffering and sizing stay off: the repair after
# stitching builds the trees by location, and the density plan keeps its room.
# The gaps' density cap holds for global placement only, since the checker refuses the taps under it.
set blockages [gap_blockages $plan_placement_gap_density $plan_placement_main_density]
global_placement -keep_resize_below_overflow 0 -density $plan_placement_main_density \
  -overflow $placement_overflow

# Plan order along the strip
# Left to itself the placer laid the candidate array from east to west and spread the register
# file and the accumulator over the middle of the strip. The registers of the planned units are
# moved into their boxes in the order that the first pass gave them and held there while the second
# pass places everything else, their logic included.
lassign [plan_anchors] anchored anchor_report
report_plan_anchors $anchor_report
global_placement -timing_driven -keep_resize_below_overflow 0 -density $plan_placement_main_density \
  -overflow $placement_overflow
release_anchors $anchored
remove_blockages $blockages

write_db $results_dir/2_1_place_global.odb
write_def $results_dir/2_1_place_global.def
puts "Place global: [expr {[clock seconds] - $start}] s"

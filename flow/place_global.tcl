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

# Timing-driven pass
# Anchoring the planned units' registers in boxes along the strip (the candidates west to east, the
# accumulator head and the unwrapper's head in the west end) met timing at placement, but crowded the
# channel's mouth at the west end: global routing then overflowed by 4,000 tracks, with 968 nets to
# cross 864 tracks there. Unguided, with timing repair after slew repair, the placer meets timing at
# placement as well and routes.
global_placement -timing_driven -skip_initial_place -keep_resize_below_overflow 0 \
  -density $plan_placement_main_density -overflow $placement_overflow
remove_blockages $blockages

write_db $results_dir/2_1_place_global.odb
write_def $results_dir/2_1_place_global.def
puts "Place global: [expr {[clock seconds] - $start}] s"

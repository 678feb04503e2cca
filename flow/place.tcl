# Placement: global, scan stitching by location, detailed

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/helpers.tcl
set_thread_count $thread_count

read_liberty $cell_lib
read_liberty $sram_lib
read_db $results_dir/1_floorplan.odb
source $results_dir/floorplan_plan.tcl
read_timing_setup
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use_cells

# Global placement
# Timing weights the nets, but the placer's own buffering and sizing stay off: they would fill the room
# that the density budget keeps for the repair after placement, and take scan_en, which the stitching
# buffers by location.
# The gaps' density cap holds for global placement only, since the checker refuses the taps under it.
# The placer fills a capped area only to its target density, so the cap is raised by that share.
set start [clock seconds]
set gap_blockages {}
foreach region [core_regions] {
  lassign $region name lx ly ux uy
  if {[string match gap_* $name]} {
    lappend gap_blockages [create_blockage -region [list $lx $ly $ux $uy] \
      -max_density [expr {min(100, round(100 * $plan_gap_density / $density_plan))}]]
  }
}
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density_plan \
  -overflow $placement_overflow
foreach blockage $gap_blockages {
  odb::dbBlockage_destroy $blockage
}
puts "Place: global placement [expr {[clock seconds] - $start}] s"
write_db $results_dir/2_1_place_global.odb
write_def $results_dir/2_1_place_global.def

# Scan chains
source $flow_root/flow/scan_stitch.tcl

# Detailed placement
set start [clock seconds]
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement
puts "Place: detailed placement [expr {[clock seconds] - $start}] s"
write_db $results_dir/2_2_place.odb
write_def $results_dir/2_2_place.def

source $flow_root/flow/report_timing.tcl

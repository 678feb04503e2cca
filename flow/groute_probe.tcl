# Global routing of the placed design as a probe of congestion: overflow by layer and the gcell figures

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/procs.tcl
set_thread_count $thread_count
set start [clock seconds]

read_liberty $cell_lib
read_liberty $sram_lib
read_db [flow_env FLOW_PROBE_DB $results_dir/2_2_place.odb]
read_timing_setup
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set prefix $results_dir/2_3_groute_probe

# The clock nets have no tree yet and are routed as they stand, which is about the wire their trees
# will take.
global_route -allow_congestion -verbose -congestion_report_file $prefix.congestion.rpt
write_db $prefix.odb
write_def $prefix.def

# Overflow by layer, and by region of the core, from the gcells; blockages count as usage here
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lassign [die_box] die_lx die_ly die_ux die_uy
set tech [[ord::get_db] getTech]
set figures [open $prefix.gcells w]
puts $figures "# layer x_index y_index capacity usage; grid x [llength $grid_x] y [llength $grid_y]"
set report [open $prefix.txt w]
puts $report [format "%-6s %10s %10s %8s %10s %10s" layer capacity usage "usage %" overflow "gcells over"]
set layers [lrange {met1 met2 met3 met4 met5} 0 [lsearch {met1 met2 met3 met4 met5} $max_signal_layer]]
set over_any {}
set total_overflow 0
foreach name $layers {
  set layer [$tech findLayer $name]
  set capacity 0
  set usage 0
  set overflow 0
  set over 0
  for {set x 0} {$x < [llength $grid_x]} {incr x} {
    for {set y 0} {$y < [llength $grid_y]} {incr y} {
      set cell_capacity [expr {int([$grid getCapacity $layer $x $y])}]
      set cell_usage [expr {int([$grid getUsage $layer $x $y])}]
      puts $figures "$name $x $y $cell_capacity $cell_usage"
      incr capacity $cell_capacity
      incr usage $cell_usage
      if {$cell_usage > $cell_capacity} {
        incr overflow [expr {$cell_usage - $cell_capacity}]
        incr over
        dict set over_any $x,$y 1
      }
    }
  }
  incr total_overflow $overflow
  puts $report [format "%-6s %10d %10d %8.1f %10d %10d" $name $capacity $usage \
    [expr {100.0 * $usage / max(1, $capacity)}] $overflow $over]
}
close $figures

# Share of each region's gcells over capacity on some layer
proc gcell_centre {grid_list index high} {
  set low [lindex $grid_list $index]
  set next [expr {$index + 1 < [llength $grid_list] ? [lindex $grid_list $index+1] : $high}]
  return [microns [expr {($low + $next) / 2}]]
}
puts $report ""
puts $report [format "%-14s %8s %10s" region gcells "over (%)"]
set die_x [dbu $die_ux]
set die_y [dbu $die_uy]
set region_list [concat [core_regions] [list [list die $die_lx $die_ly $die_ux $die_uy]]]
foreach region $region_list {
  lassign $region name lx ly ux uy
  set key [regsub {_[0-9]+$} $name ""]
  dict incr region_cells $key 0
  dict incr region_over $key 0
}
for {set x 0} {$x < [llength $grid_x]} {incr x} {
  set centre_x [gcell_centre $grid_x $x $die_x]
  for {set y 0} {$y < [llength $grid_y]} {incr y} {
    set centre_y [gcell_centre $grid_y $y $die_y]
    foreach region $region_list {
      lassign $region name lx ly ux uy
      if {$centre_x < $lx || $centre_x >= $ux || $centre_y < $ly || $centre_y >= $uy} continue
      set key [regsub {_[0-9]+$} $name ""]
      dict incr region_cells $key
      if {[dict exists $over_any $x,$y]} {
        dict incr region_over $key
      }
    }
  }
}
dict for {key cells} $region_cells {
  puts $report [format "%-14s %8d %10.1f" $key $cells \
    [expr {100.0 * [dict get $region_over $key] / max(1, $cells)}]]
}
close $report
puts "Probe: overflow $total_overflow tracks, [dict size $over_any] gcells over capacity on some layer"
puts "Probe: [expr {[clock seconds] - $start}] s"

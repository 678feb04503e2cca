# Global routing, repair on the global routes' parasitics, and antenna repair

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/settings_route.tcl
source $flow_root/flow/procs.tcl
source $flow_root/flow/scenes.tcl
set_thread_count $thread_count
set start [clock seconds]

read_liberty $cell_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $results_dir/3_cts.odb
read_scenes
read_scenes_propagated
set_mode func
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set count_cts [cell_count]
set prefix $results_dir/4_groute

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The first route is kept with a few tracks of overflow, since repair routes its nets again
global_route -congestion_iterations $groute_iterations -congestion_report_file $prefix.congestion.rpt -allow_congestion -verbose

# Overflow by layer from the gcells, blockages counted as usage
proc write_overflow {file_name} {
  set grid [[ord::get_db_block] getGCellGrid]
  set tech [[ord::get_db] getTech]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set file [open $file_name w]
  puts $file [format "%-6s %10s %10s %8s %10s %8s" layer capacity usage "usage %" overflow gcells]
  set total 0
  set places {}
  foreach name [lrange {met1 met2 met3 met4} 0 [lsearch {met1 met2 met3 met4} $::max_signal_layer]] {
    set layer [$tech findLayer $name]
    set capacity 0
    set usage 0
    set overflow 0
    set over 0
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        set cell_capacity [expr {int([$grid getCapacity $layer $x $y])}]
        set cell_usage [expr {int([$grid getUsage $layer $x $y])}]
        incr capacity $cell_capacity
        incr usage $cell_usage
        if {$cell_usage > $cell_capacity} {
          incr overflow [expr {$cell_usage - $cell_capacity}]
          incr over
          lappend places [format "%s %.0f %.0f %d" $name [microns [lindex [$grid getGridX] $x]] \
            [microns [lindex [$grid getGridY] $y]] [expr {$cell_usage - $cell_capacity}]]
        }
      }
    }
    incr total $overflow
    puts $file [format "%-6s %10d %10d %8.1f %10d %8d" $name $capacity $usage \
      [expr {100.0 * $usage / max(1, $capacity)}] $overflow $over]
  }
  # Where the overflow is: layer, gcell origin in um and tracks over
  foreach place [lrange $places 0 49] {
    puts $file "at $place"
  }
  close $file
  return $total
}
set overflow [write_overflow $prefix.overflow.txt]
puts "Global route: overflow $overflow tracks"

# Repair on the global routes
estimate_parasitics -global_routing
write_slack_table ${prefix}_routed_slack.txt "Global route"
global_route -start_incremental
hold_net_trees
repair_design
repair_timing -setup -setup_margin $setup_margin_route -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_route
release_net_trees
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement
global_route -end_incremental
set count_repaired [cell_count]

# Antennas, against the bank macros' gate area on their inputs too
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin

# Incremental routing of the repaired nets and the diodes can leave overflow that a whole new route
# clears. The antennas of the new routes are counted here and cured by the router.
set overflow [write_overflow $prefix.overflow.txt]
if {$overflow > 0} {
  puts "Global route: overflow $overflow tracks after repair, routing again"
  if {[catch {global_route -congestion_iterations $groute_iterations -congestion_report_file $prefix.congestion.rpt \
                -verbose} message]} {
    puts "Global route: $message"
  }
}
# Where the whole route still overflows by a few tracks, the nets are routed once more by room alone,
# and the route is kept with what overflow is left: the check below holds it to zero, or to the figure
# that signoff/pending lists, which detailed routing must then clear.
set overflow [write_overflow $prefix.overflow.txt]
if {$overflow > 0} {
  puts "Global route: overflow $overflow tracks, routing again without regard to slack"
  global_route -congestion_iterations $groute_iterations -congestion_report_file $prefix.congestion.rpt \
    -critical_nets_percentage 0 -allow_congestion -verbose
}
set antennas [check_antennas -report_file $prefix.antenna.txt]
check_placement
puts "Global route: $antennas antenna violations left on the global routes"

estimate_parasitics -global_routing
write_slack_table ${prefix}_slack.txt "Global route repaired"
set overflow [write_overflow $prefix.overflow.txt]
puts "Global route: overflow $overflow tracks after repair"
puts "Global route: cells $count_cts after the clock tree, $count_repaired after repair, [cell_count] with diodes"
source $flow_root/flow/spare_count.tcl
# A route with overflow is kept under another name, so that make does not take it for the stage
if {$overflow > 0 && [pending_listed route_overflow $overflow]} {
  puts "Global route: overflow of $overflow tracks listed in pending (route_overflow)"
} elseif {$overflow > 0} {
  write_db ${prefix}_overflow.odb
  error "global routing ends with $overflow tracks of overflow"
}
write_db $prefix.odb
puts "Global route: [expr {[clock seconds] - $start}] s"

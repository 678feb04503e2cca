# Timing ECO on the routed database: repair on extracted parasitics, then incremental routing of the
# nets that the repair touched

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/settings_route.tcl
source $flow_root/flow/procs.tcl
source $flow_root/flow/scenes.tcl
set_thread_count $thread_count
set start [clock seconds]

read_liberty $cell_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $results_dir/5_route.odb
read_scenes
read_scenes_propagated
set_mode func
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set prefix $results_dir/5_eco

# Pins of every net before the repair, to find the nets that it changes
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
# A round repairs on extracted parasitics and routes the nets that it changed again. Extraction reads
# those nets open until they are routed, so a buffer that the first round puts on a long net is only
# seen on its real wire in the second: one round left a buf_2 on 0.38 pF (2.9 ns of slew).
set count_before [cell_count]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set before [net_pins]

  # Slew and load on the slow corner's parasitics, the scan_en network in its own mode included, then
  # setup at the slow corner and hold at the fast corner on its own
  global_route -start_incremental
  hold_net_trees
  lassign [scan_enable_network] enable_nets enable_insts
  unset_dont_touch $enable_nets
  unset_dont_touch $enable_insts
  define_scan_enable_mode
  extract_parasitics -ext_model_file [dict get $corner_rc_rules slow] -for_timing
  repair_design -slew_margin $eco_slew_margin
  lassign [scan_enable_network] enable_nets enable_insts
  set_dont_touch $enable_nets
  set_dont_touch $enable_insts
  set_mode func
  repair_timing -setup -setup_margin $setup_margin_eco -repair_tns 100
  extract_parasitics -ext_model_file [dict get $corner_rc_rules fast] -for_timing
  repair_timing -hold -hold_margin $hold_margin_route
  release_net_trees
  set_placement_padding -masters $tie_master -left 1 -right 1
  detailed_placement
  check_placement

  # Nets whose pins changed or moved lose their wires and are routed again
  set changed 0
  set after [net_pins]
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  global_route -end_incremental
  puts "ECO: round $round, [expr {[cell_count] - $count_before}] cells added in all, $changed nets routed again"

  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter $droute_end_iteration -output_drc $prefix.drc.rpt -verbose 1
  # Diodes that the antenna repair adds are wired by one more pass of the router
  if {[repair_antennas $antenna_diode -ratio_margin $antenna_margin]} {
    detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
      -droute_end_iter $droute_end_iteration -output_drc $prefix.drc.rpt -verbose 1
  }
}
check_antennas -report_file $prefix.antenna.txt

write_extracted_slack_table ${prefix}_slack.txt "ECO"
source $flow_root/flow/spare_count.tcl
write_db $prefix.odb
write_stage_report ${prefix}_checks.txt $prefix.drc.rpt
puts "ECO: [expr {[clock seconds] - $start}] s"

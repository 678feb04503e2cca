# Functional ECO on the released routed database: the new netlist's logic goes in, every start cell
# stays where it is and keeps its size, and only the nets that changed are repaired and routed again

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/settings_route.tcl
source $flow_root/flow/procs.tcl
source $flow_root/flow/scenes.tcl
source $flow_root/tools/eco_netlist.tcl
set_thread_count $thread_count
set start [clock seconds]

read_liberty $cell_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db [flow_env FLOW_RELEASED_DB $flow_root/build/flow/6_final.odb]
read_scenes
read_scenes_propagated
set_mode func
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set prefix $results_dir/5_eco

proc instance_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $table
}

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

# Start cells are locked while the new ones are legalized, then take back their status
proc legalize_new_cells {} {
  set status [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::before [$inst getName]]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -masters $::tie_master -left 1 -right 1
  detailed_placement
  check_placement
  dict for {name placement} $status {
    [[ord::get_db_block] findInst $name] setPlacementStatus $placement
  }
}

# Nets whose pins changed or moved since the last call lose their wires and are routed again
proc reroute_changed {} {
  set changed {}
  set pins [net_pins]
  dict for {name net_pins} $pins {
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne $net_pins} {
      set net [[ord::get_db_block] findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  set ::pins_before $pins
  return $changed
}

# Repair of slew, load, setup and hold on the nets that the ECO touched: every start cell and every
# other net is dont_touch for it, so the repair can only buffer those nets and size new cells
proc repair_touched {touched} {
  set block [ord::get_db_block]
  set held_insts {}
  set held_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $::before [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -exact -sorted $touched [$net getName]] < 0 && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set_mode func
  repair_design -slew_margin $::eco_slew_margin
  repair_timing -setup -setup_margin $::setup_margin_eco -repair_tns 100
  repair_timing -hold -hold_margin $::hold_margin_route
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

# Decap and fill leave, and the final stage puts them back in the sites that are still free
set spacers 0
foreach inst [$block getInsts] {
  if {[lsearch -exact [concat $decap_cells $fill_cells] [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr spacers
  }
}
puts "ECO: $spacers decap and fill cells removed"
set before [instance_table]
set pins_before [net_pins]

# Input nets of the start cells
proc input_nets {} {
  set inputs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set inputs [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
  }
  return $inputs
}
set inputs_before [input_nets]

# The new netlist, its cells legalized near their places, and global routes for the changed nets
global_route -start_incremental
set changed_nets [eco_take_netlist $::env(FLOW_ECO_NETLIST)]
puts "ECO: $changed_nets nets take other pins"

# The netlist step may move an input of a start gate onto a net that equals the old one only over
# the clocks (a register and its twin), or swap its like pins. Outside the fan-in of the patched
# unit's registers the patch changes no gate, so such a gate takes back its inputs, and the
# equivalence checks of the final netlist prove the result.
proc register_master {master} {
  return [regexp {__(s?e?df|s?dlclkp)|sram} [$master getName]]
}

proc data_cone {scope} {
  set cone [dict create]
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "$scope.*" [$inst getName]] || ![register_master [$inst getMaster]]} continue
    foreach pin {D DE} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $cone [$inst getName]] || [register_master [$inst getMaster]]} continue
      dict set cone [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cone
}

set cone [data_cone $::env(FLOW_ECO_SCOPE)]
puts "ECO: [dict size $cone] gates in the fan-in of the registers of $::env(FLOW_ECO_SCOPE)"
set restored 0
dict for {name pins} $inputs_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $cone $name] || [register_master [$inst getMaster]]} continue
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL" || [$iterm getNet] eq $net} continue
    $iterm disconnect
    $iterm connect $net
    puts "ECO: $name/$pin back on $net_name"
    incr restored
  }
}
puts "ECO: $restored inputs of start gates restored"
legalize_new_cells
set touched [lsort [reroute_changed]]
global_route -end_incremental
puts "ECO: [llength $touched] nets changed"

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_touched $touched
legalize_new_cells
set repaired [reroute_changed]
global_route -end_incremental
puts "ECO: [llength $repaired] nets changed by the repair"

detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -droute_end_iter $droute_end_iteration -output_drc $prefix.drc.rpt -verbose 1
if {[repair_antennas $antenna_diode -ratio_margin $antenna_margin]} {
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter $droute_end_iteration -output_drc $prefix.drc.rpt -verbose 1
}
check_antennas -report_file $prefix.antenna.txt

write_extracted_slack_table ${prefix}_slack.txt "ECO"
write_db $prefix.odb
write_stage_report ${prefix}_checks.txt $prefix.drc.rpt

# Cells added, removed, resized and moved against the released database, fill and decap aside
set after [instance_table]
set file [open $results_dir/eco_cells.txt w]
dict for {name place} $after {
  if {![dict exists $before $name]} {
    puts $file "added $name [lindex $place 0] [microns_point [lindex $place 1]]"
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $place 0]} {
    puts $file "resized $name [lindex [dict get $before $name] 0] [lindex $place 0]"
  } elseif {[dict get $before $name] ne $place} {
    puts $file "moved $name"
  }
}
dict for {name place} $before {
  if {![dict exists $after $name]} {
    puts $file "removed $name [lindex $place 0]"
  }
}
close $file
puts "ECO: [expr {[clock seconds] - $start}] s"

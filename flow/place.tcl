# Placement repair: tie cells, buffer trees by location, slew and load repair, spreading, timing repair and legalizing

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/procs.tcl
set_thread_count $thread_count
set start [clock seconds]

read_liberty $cell_lib
read_liberty $sram_lib
read_db $results_dir/2_1_place_stitched.odb
source $results_dir/floorplan_plan.tcl

# Modes
# Repair sees every mode. With func alone it left the capture recovery from core_rst_n through the
# reset synchronizer's test bypass 0.9 ns short, and only test_pins times the paths from test_mode and
# scan_en.
foreach mode $timing_modes {
  set_mode $mode
  read_timing_setup $flow_root/constraints/$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty [list $cell_lib $sram_lib]
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Spare islands
source $flow_root/flow/spares.tcl
place_spare_islands

proc cell_figures {} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr count
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [list $count $area]
}
lassign [cell_figures] count_before area_before

# Tie cells: one beside each load, instead of buffers behind a shared one
repair_tie_fanout

# Buffer trees by location
# Clock nets are left to the tree builder, and scan_en has its tree from the stitching. The trees are
# built on the spread placement, so that the spreading does not stretch their wires and a single
# repair pass buffers them.
proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] <= $::net_tree_min_loads} continue
    if {[string match scan_en* [$net getName]] || [is_clock_net $net]} continue
    set box [$net getTermBBox]
    if {[microns [expr {max([$box dx], [$box dy])}]] < $::net_tree_min_span} continue
    lappend nets $net
  }
  return $nets
}

# A tree's driver moves to the centre of its loads, with the registers that feed only it (a reset
# synchronizer behind its test bypass), so that no arm of the tree is longer than half the spread.
proc driver_chain {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return {}
  }
  set chain {}
  set queue [list [$driver getInst]]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[$inst isFixed]} continue
    lappend chain $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set input [$iterm getNet]
      set source [driver_of $input]
      if {$source eq "" || [llength [$input getITerms]] != 2} continue
      set feeder [$source getInst]
      if {[$feeder findITerm CLK] ne "NULL" && ![[$feeder getMaster] isBlock]} {
        lappend queue $feeder
      }
    }
  }
  return $chain
}

# Nets into a driver chain, which its move lengthens
proc chain_inputs {chain} {
  set names {}
  foreach inst $chain {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![is_clock_net [$iterm getNet]]} {
        lappend names [[$iterm getNet] getName]
      }
    }
  }
  return [lsort -unique $names]
}

proc build_net_trees {nets} {
  set index 0
  set built {}
  foreach net $nets {
    set box [$net getTermBBox]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[inst_centre [$iterm getInst]]]
      }
    }
    set driver [driver_of $net]
    set source [expr {$driver eq "" ? "a port" : [[$driver getInst] getName]}]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / double([llength $loads]))}]
    foreach inst [driver_chain $net] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    set levels [build_location_tree $net $loads net_tree_$index \
      [[ord::get_db] findMaster $::net_tree_leaf_master] [[ord::get_db] findMaster $::net_tree_master] \
      $::net_tree_leaf_fanout $::net_tree_fanout $::net_tree_root_fanout]
    puts [format "Place: tree on %s from %s, %d loads over %.0f x %.0f um, buffers by level %s" \
      [$net getName] $source [llength $loads] [microns [$box dx]] [microns [$box dy]] $levels]
    lappend built net_tree_$index
    incr index
  }
  return $built
}

# Nets and buffers of the built trees, by prefix
proc tree_parts {prefixes} {
  set nets {}
  set insts {}
  foreach prefix $prefixes {
    foreach net [[ord::get_db_block] getNets] {
      if {[string match ${prefix}_* [$net getName]]} {
        lappend nets [$net getName]
        lappend insts [[[driver_of $net] getInst] getName]
      }
    }
  }
  return [list $nets $insts]
}

# The reset synchronizer of the FIFO's fs side gets a tree as well, though its net is short. Its input
# ANDs both resets, and the placer left it beside core_rst_n's pin in the middle of the north edge,
# 2.1 mm from the 21 registers that it resets at the west end, so that the recovery path ran along the
# channel and back. The tree's move takes it to the centroid of its registers.
set local_reset_syncs {u_rst_fifo_fs}
proc reset_sync_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach sync $::local_reset_syncs {
      if {![string match "${sync}.u_sync.stage_last*" [$inst getName]]} continue
      set loads [lmap iterm [[net_of [$inst findITerm Q]] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }]
      if {[llength $loads] != 1} {
        error "$sync drives [llength $loads] pins from its last stage, not its test bypass alone"
      }
      set bypass [[lindex $loads 0] getInst]
      foreach iterm [$bypass getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend nets [net_of $iterm]
        }
      }
    }
  }
  if {[llength $nets] != [llength $::local_reset_syncs]} {
    error "[llength $nets] reset nets found for the synchronizers $::local_reset_syncs"
  }
  return $nets
}

# Slew and load repair
# The scan_en tree stays as the stitching built it, and the nets that get trees wait for them. The
# port's own net is held as well. test_pins leaves scan_en free, and timing repair there put an
# inverter pair between the port and the tree, and the tree's later repair and checks, which follow
# buffers alone, then found none of it.
set kept_nets [list [[net_of [$block findBTerm scan_en]] getName]]
set kept_insts {}
foreach net [$block getNets] {
  if {[string match scan_en_tree_* [$net getName]]} {
    lappend kept_nets [$net getName]
    lappend kept_insts [[[driver_of $net] getInst] getName]
  }
}
set tree_names {}
set waiting_names {}
foreach net [concat [tree_nets] [reset_sync_nets]] {
  lappend tree_names [$net getName]
  lappend waiting_names [$net getName] {*}[chain_inputs [driver_chain $net]]
}
set_dont_touch $kept_nets
set_dont_touch $kept_insts
if {[llength $waiting_names]} {
  set_dont_touch $waiting_names
}
estimate_parasitics -placement
repair_design
lassign [cell_figures] count_repaired area_repaired

# Spreading
# Repair grows the cells most where long wires leave the bank slices and the candidates, by up to a
# sixth of a window there against under a twentieth in the ends. The cells are spread again to the
# planned densities, and the nets that this lengthens are repaired once more.
set blockages [gap_blockages $plan_gap_density $plan_main_density]
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -skip_routability \
  -density $plan_main_density -overflow $spreading_overflow
remove_blockages $blockages
# The trees are then held as built. Repair had restrung them, with slew buffers between levels and leaf
# buffers in series behind one another, and shrunk their leaves to buf_2.
set tree_nets {}
set tree_insts {}
if {[llength $waiting_names]} {
  unset_dont_touch $waiting_names
  lassign [tree_parts [build_net_trees [lmap name $tree_names { $block findNet $name }]]] tree_nets tree_insts
  set_dont_touch $tree_nets
  set_dont_touch $tree_insts
}
estimate_parasitics -placement
repair_design
lassign [cell_figures] count_design area_design
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end

# Timing repair
# Slew repair strings a long wire through small buffers at its slew limit, which costs about 2 ns a
# millimetre at ss, so a flop-to-flop path across the strip missed by 2.4 ns. The late paths are
# buffered again and sized against the expected clock insertion.
repair_timing -setup

# Spreading by region
# Repair left the channel about four points denser than the ends, with windows up to 71%. The cells
# are spread once more with the channel held under the ends, which take the rest, and the nets and
# paths that this lengthens are repaired again.
set final_channel_density [expr {$plan_main_density + $final_channel_offset}]
set final_end_density [expr {$plan_main_density + $final_end_offset}]
set blockages [concat [gap_blockages $plan_gap_density $final_end_density] \
  [channel_blockage $final_channel_density $final_end_density]]
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -skip_routability \
  -density $final_end_density -overflow $spreading_overflow
remove_blockages $blockages
estimate_parasitics -placement
repair_design
repair_timing -setup
# Last spreading
# The timing repair after the spreading sizes up cells where the paths are late, in the unwrapper's and
# the CORDICs' datapaths: 5,269 cells on the layout of the packed-array RTL, which took two windows to
# 66.0% and 65.9% against the limit of 65% with the channel and the ends at 59.9% and 60.8%. The cells
# are spread once more to the same densities, and only slew and load are repaired after it; the tree
# stage repairs setup again. That layout's worst windows came out at 63.0% and 62.6%.
set blockages [concat [gap_blockages $plan_gap_density $final_end_density] \
  [channel_blockage $final_channel_density $final_end_density]]
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -skip_routability \
  -density $final_end_density -overflow $spreading_overflow
remove_blockages $blockages
estimate_parasitics -placement
repair_design
unset_dont_touch $kept_nets
unset_dont_touch $kept_insts
if {[llength $tree_nets]} {
  unset_dont_touch $tree_nets
  unset_dont_touch $tree_insts
}

# Legalizing
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement
source $flow_root/flow/spare_count.tcl
repair_spare_reach

lassign [cell_figures] count_after area_after
puts [format "Place: cells %d, %.0f um2 before repair; %d, %.0f um2 after the first pass; %d, %.0f um2 after the second" \
  $count_before $area_before $count_repaired $area_repaired $count_design $area_design]
puts [format "Place: cells %d, %.0f um2 (%+.1f%%) after timing repair" $count_after $area_after \
  [expr {100 * ($area_after - $area_before) / $area_before}]]
write_db $results_dir/2_2_place.odb
write_def $results_dir/2_2_place.def
puts "Place repair: [expr {[clock seconds] - $start}] s"

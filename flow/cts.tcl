# Clock trees: a planned core_clk trunk along the channel with local trees under its taps, local trees
# at the ends for fs_clk and hclk, the scan clock's path to the three muxes, then repair of setup and
# hold with the clocks propagated.

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/settings_route.tcl
source $flow_root/flow/procs.tcl
source $flow_root/flow/scenes.tcl
source $flow_root/flow/spare_plan.tcl
set_thread_count $thread_count
set start [clock seconds]

read_liberty $cell_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $results_dir/2_2_place.odb
read_scenes
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set count_placed [cell_count]
hold_net_trees

proc cells_in_gaps {} {
  set gaps [lmap region [core_regions] { expr {[string match gap_* [lindex $region 0]] ? $region : [continue]} }]
  set count 0
  foreach inst [$::block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
    lassign [microns_point [inst_centre $inst]] x y
    foreach gap $gaps {
      lassign $gap name lx ly ux uy
      if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
        incr count
        break
      }
    }
  }
  return $count
}

# Macro gaps emptied
# The gaps between macros have few vertical tracks left beside the straps and the macros' side pins.
# The nets of cells placed in them filled those at the mouths, and global routing then led many nets
# round the macros, far slower than the placement's estimate. The cells are spread out of the gaps
# into the channel and the ends before the trees.
source $results_dir/floorplan_plan.tcl
set gap_cells_before [cells_in_gaps]
set blockages [gap_blockages $gap_density_trees $plan_main_density]
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -skip_routability \
  -density $plan_main_density -overflow $spreading_overflow
remove_blockages $blockages
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement
puts "CTS: cells in the macro gaps $gap_cells_before before the spreading, [cells_in_gaps] after"

# The scan_en tree stays as stitching built it until it is repaired in a mode of its own below, since
# repair in the timing modes would take its buffers, under case analysis in all but test_pins, for
# free to rebuild.
lassign [scan_enable_network] enable_nets enable_insts
set_dont_touch $enable_nets
set_dont_touch $enable_insts

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

proc load_centre {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [inst_centre [$iterm getInst]] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    incr count
  }
  if {$count == 0} {
    error "net [$net getName] has no loads"
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Functional gates as leaf drivers
# Each functional gate is a level of the core_clk tree and drives its registers itself. A gate whose
# registers are more than a leaf's load, or spread wider than a leaf's span, is copied, one copy for
# each cluster of its registers by place, at the cluster's centre; the copies share the gate's clock,
# enable and test enable. The trees above then take each gate's clock pin as a sink.
set gate_leaf_span [dbu $gate_leaf_span]

# Clusters of at most the count, each within the span in x and in y, halved across the longer side
proc split_by_span {loads limit span} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && $width <= $span && $height <= $span} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 $cut-1] $limit $span] \
    [split_by_span [lrange $sorted $cut end] $limit $span]]
}
set gates_copied 0
set gate_copies 0
set gate_cells [dict create]
unset_dont_touch $enable_nets
foreach inst [$block getInsts] {
  if {![regexp $functional_gate_pattern [$inst getName]] || [$inst findITerm GCLK] eq "NULL"} continue
  set gated [net_of [$inst findITerm GCLK]]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    # A macro's clock pin counts where it stands: at the macro's centre the gate was legalized
    # beside the macro far from the pin, and its net took 0.27 pF (0.35 ns of wire) once routed.
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      lappend loads [list $iterm $pin_x $pin_y]
    } else {
      lappend loads [list $iterm {*}[inst_centre [$iterm getInst]]]
    }
  }
  if {![llength $loads]} continue
  set clusters [split_by_span $loads $gate_leaf_limit $gate_leaf_span]
  set index 0
  foreach cluster $clusters {
    set x 0
    set y 0
    foreach load $cluster {
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    if {$index == 0} {
      set copy $inst
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy_$index]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [net_of [$inst findITerm $pin]]
      }
      set copy_net [odb::dbNet_create $block [$gated getName]_copy_$index]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach load $cluster {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr gate_copies
    }
    place_at $copy $x $y
    dict set gate_cells [$copy getName] 1
    incr index
  }
  if {[llength $clusters] > 1} {
    incr gates_copied
  }
}
set_dont_touch $enable_nets
puts "CTS: $gates_copied functional gates copied into $gate_copies more, each driving at most $gate_leaf_limit sinks\
  within [microns $gate_leaf_span] um"

proc mux_output {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "clock mux $name not found"
  }
  return [net_of [$inst findITerm X]]
}

# Port buffers
# Every input that switches gets a buffer at its pin, the clocks a clock buffer, so that the ports'
# loads are the buffers' own. Repair at placement takes some away; these are kept from it. The
# scan_en network is let go while its port buffer goes in, and then held again from the port.
unset_dont_touch $enable_nets
unset_dont_touch $enable_insts
set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set bare 0
  foreach iterm $loads {
    if {![regexp $port_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set buffer_master [master [expr {$name in $clock_port_names ? $clock_port_buffer : $data_port_buffer}]]
  regsub -all {[][]} $name _ base
  set buffer [odb::dbInst_create $block $buffer_master ${base}_port_buffer]
  set buffered [odb::dbNet_create $block ${base}_port_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set pin [$bterm getBBox]
  lassign [core_box] core_lx core_ly core_ux core_uy
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [dbu $core_lx] + [$buffer_master getWidth]), [dbu $core_ux] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [dbu $core_ly] + [$buffer_master getHeight]), [dbu $core_uy] - [$buffer_master getHeight])}]
  place_at $buffer $x $y
  lappend port_buffers [$buffer getName]
}

# Every output that switches gets a buffer at its pin as well, so that no port is driven straight by
# logic or a register. Outputs tied to a constant are left as they are.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set driver_master [[$driver getInst] getMaster]
  if {[regexp $port_buffer_pattern [$driver_master getName]] || [$driver_master getName] eq $tie_master} continue
  set buffer_master [master $data_port_buffer]
  regsub -all {[][]} $name _ base
  set buffer [odb::dbInst_create $block $buffer_master ${base}_port_buffer]
  # The port keeps a net of its own name, so that a netlist written from the DEF has no loop
  # through the buffer
  $net rename ${base}_port_logic
  set driven [odb::dbNet_create $block $name]
  $bterm connect $driven
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $driven
  set pin [$bterm getBBox]
  lassign [core_box] core_lx core_ly core_ux core_uy
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [dbu $core_lx] + [$buffer_master getWidth]), [dbu $core_ux] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [dbu $core_ly] + [$buffer_master getHeight]), [dbu $core_uy] - [$buffer_master getHeight])}]
  place_at $buffer $x $y
  lappend port_buffers [$buffer getName]
}
set_dont_touch $port_buffers
puts "CTS: [llength $port_buffers] port buffers added: [lmap name $port_buffers { regsub {_port_buffer$} $name {} }]"
lassign [scan_enable_network] enable_nets enable_insts
set missed [scan_enables_missed]
if {[llength $missed]} {
  error "the scan_en network from [lindex $enable_insts 0] misses [llength $missed] scan enables, which\
    hang behind other cells than buffers, such as [lrange $missed 0 2]"
}
set_dont_touch $enable_nets
set_dont_touch $enable_insts
puts "CTS: scan_en network from [lindex $enable_insts 0], [llength $enable_insts] buffers"

# Controllers at their registers
# The fs controller and the hclk mux go to the middle of the registers that they clock, so that their
# trees stay within the ends. The buffers that placement repair put on the scan clock's way to the fs
# mux go too; the scan clock gets its own path below.
set fs_net [mux_output $fs_mux]
set hclk_net [mux_output $hclk_mux]
lassign [load_centre $fs_net] fs_x fs_y
lassign [load_centre $hclk_net] hclk_x hclk_y
set fs_scan_input [[$block findInst $fs_mux] findITerm A1]
set scan_buffers {}
set net [net_of $fs_scan_input]
while {[$net getName] ne "scan_clk"} {
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {__(clk)?buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
    error "the scan clock reaches $fs_mux through [expr {$driver eq "" ? "no driver" : [[$driver getInst] getName]}]"
  }
  lappend scan_buffers [[$driver getInst] getName]
  set net [net_of [[$driver getInst] findITerm A]]
}
if {[llength $scan_buffers]} {
  remove_buffers $scan_buffers
}
set moved 0
foreach inst [$block getInsts] {
  if {[regexp $fs_controller_pattern [$inst getName]]} {
    place_at $inst $fs_x $fs_y
    incr moved
  }
}
place_at [$block findInst $hclk_mux] $hclk_x $hclk_y
puts [format "CTS: fs controller (%d cells) to %.0f %.0f, hclk mux to %.0f %.0f, %d scan clock buffers removed" \
  $moved [microns $fs_x] [microns $fs_y] [microns $hclk_x] [microns $hclk_y] [llength $scan_buffers]]

# A logic cell whose every load is in the fs controller goes with it. The controller's reset mux
# (test_mode selects fs_rst_n or the synchronized reset) has a name from synthesis; left in the middle
# of the strip, where placement puts it, it makes the reset run 2.3 mm from the synchronizer in the
# west and 2.3 mm back, a recovery path of about 10.9 ns at ss against fs_clk's 10 ns. The buffers
# that placement repair put on its inputs' single-load ways come out, and the repair after the tree
# buffers those nets again.
set followers {}
set follower_buffers {}
foreach inst [$block getInsts] {
  if {[regexp $fs_controller_pattern [$inst getName]] || [[$inst getMaster] isBlock]
      || [$inst isDoNotTouch] || [$inst findITerm GCLK] ne "NULL" || [$inst findITerm CLK] ne "NULL"} continue
  set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} continue
  set loads [lmap iterm [[[lindex $outputs 0] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  if {![llength $loads] || [llength [lmap load $loads {
        expr {[regexp $fs_controller_pattern [$load getName]] ? [continue] : $load} }]]} continue
  lappend followers $inst
}
foreach inst $followers {
  place_at $inst $fs_x $fs_y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {1} {
      set driver [driver_of $net]
      if {$driver eq "" || [llength [$net getITerms]] != 2 || [[$driver getInst] isDoNotTouch]
          || ![regexp {__buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} break
      lappend follower_buffers [[$driver getInst] getName]
      set net [net_of [[$driver getInst] findITerm A]]
    }
  }
}
if {[llength $follower_buffers]} {
  remove_buffers $follower_buffers
}
puts "CTS: [llength $followers] cells that only drive the fs controller moved with it\
  ([join [lmap inst $followers { $inst getName }] {, }]), [llength $follower_buffers] buffers on their inputs removed"

# core_clk trunk
# A tree from the channel's middle, so that every tap is the same wire and cell count from the mux.
# Where a level branches in two, both buffers below it stand at the middle of its span, so that each
# buffer drives one wire to one branch point. The last branching level drives a spine along its span
# with the taps at the middles of their own spans: the short wires of the lowest levels would
# otherwise each cost a buffer stage (about 0.37 ns at ss) for nothing. The macros' clock pins wait
# for the tree, since the tree builder would give them a tree of their own, clocked apart from the
# registers.
set core_net [mux_output $core_mux]
set core_sinks {}
set macro_pins {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  } else {
    lappend core_sinks $iterm
  }
}
# With the macros' own clock gates, no macro pin is on the mux's net, and each gate is a sink
if {[llength $macro_pins] != 2 * $sram_columns && [llength $macro_pins] != 0} {
  error "core_clk reaches [llength $macro_pins] macro clock pins, not [expr {2 * $sram_columns}] or none"
}
foreach iterm [concat $macro_pins $core_sinks] {
  $iterm disconnect
}

# Leaf level
# With functional gates, the registers that no gate clocks get leaf buffers of their own, in clusters
# of a gate's load and span, so that every register hangs from one cell of the last level, a gate or
# a leaf buffer, and the trees above balance the inputs of those cells.
set leaf_buffers {}
set leaf_level [flow_env FLOW_LEAF_LEVEL [expr {[dict size $gate_cells] > 0}]]
if {$leaf_level} {
  set gate_pins {}
  set free_pins {}
  foreach iterm $core_sinks {
    if {[dict exists $gate_cells [[$iterm getInst] getName]]} {
      lappend gate_pins $iterm
    } else {
      lappend free_pins [list $iterm {*}[inst_centre [$iterm getInst]]]
    }
  }
  set leaf_master [master [flow_env FLOW_LEAF_BUFFER $leaf_buffer_master]]
  set index 0
  foreach cluster [split_by_span $free_pins $leaf_buffer_limit $gate_leaf_span] {
    set x 0
    set y 0
    set name core_leaf_$index
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    foreach load $cluster {
      [lindex $load 0] connect $net
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set buffer [odb::dbInst_create $block $leaf_master $name]
    [$buffer findITerm X] connect $net
    place_at $buffer [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    lappend gate_pins [$buffer findITerm A]
    lappend leaf_buffers $name
    incr index
  }
  set core_sinks $gate_pins
  puts "CTS: $index leaf buffers for [llength $free_pins] registers without a gate"
}

lassign [core_box] core_lx core_ly core_ux core_uy
set channel_y [dbu [expr {($core_ly + $core_uy) / 2.0}]]
set trunk_buffer [master $trunk_master]
set trunk_insts {}
set trunk_nets {}
set taps {}

proc build_trunk {input_net x lx ux level path} {
  set name $::trunk_prefix$path
  set inst [odb::dbInst_create $::block $::trunk_buffer $name]
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $::block ${name}_clock]
  $output setSigType CLOCK
  [output_pin $inst] connect $output
  place_at $inst $x $::channel_y
  lappend ::trunk_insts $name
  lappend ::trunk_nets ${name}_clock
  set ::trunk_spans($name) [list $lx $ux]
  if {$level > [llength $::trunk_fanouts]} {
    lappend ::taps [list $output $lx $ux]
    return
  }
  set fanout [lindex $::trunk_fanouts $level-1]
  set width [expr {($ux - $lx) / double($fanout)}]
  for {set branch 0} {$branch < $fanout} {incr branch} {
    set branch_lx [expr {round($lx + $branch * $width)}]
    set branch_ux [expr {round($lx + ($branch + 1) * $width)}]
    set branch_x [expr {$fanout == 2 ? ($lx + $ux) / 2 : ($branch_lx + $branch_ux) / 2}]
    build_trunk $output $branch_x $branch_lx $branch_ux [expr {$level + 1}] $path$branch
  }
}

set core_middle [expr {([dbu $core_lx] + [dbu $core_ux]) / 2}]
build_trunk $core_net $core_middle [dbu $core_lx] $core_middle 1 _0
build_trunk $core_net $core_middle $core_middle [dbu $core_ux] 1 _1

# The core controller's gate and mux stand at the trunk's root, so that the mux drives the two
# trunk buffers beside it and the port buffer's wire carries the clock down to them instead.
if {[flow_env FLOW_CORE_GATE_AT_TRUNK 1]} {
  set core_gate [driver_of [net_of [[$block findInst $core_mux] findITerm A0]]]
  place_at [$core_gate getInst] $core_middle [expr {$channel_y + [dbu 8]}]
  place_at [$block findInst $core_mux] [expr {$core_middle + [dbu 8]}] [expr {$channel_y + [dbu 8]}]
}
# The core controller's registers take a leaf buffer of their own at their centre, as strong as the
# root's. On the port buffer's wire from the north edge down to the gate at the trunk's root they had
# up to 163 ps of clock slew at tt at placement, against sign-off's 150 ps, and a clkbuf_4 over their
# 260 um in a macro gap gave 185 ps.
set controller_gate [[driver_of [net_of [[$block findInst $core_mux] findITerm A0]]] getInst]
set controller_net [net_of [$controller_gate findITerm CLK]]
set controller_loads {}
foreach iterm [$controller_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
  lappend controller_loads $iterm
}
if {[llength $controller_loads]} {
  set controller_leaf [odb::dbInst_create $block [master $clock_root_buffer] core_controller_leaf]
  set controller_leaf_net [odb::dbNet_create $block core_controller_leaf_clock]
  $controller_leaf_net setSigType CLOCK
  [$controller_leaf findITerm A] connect $controller_net
  [$controller_leaf findITerm X] connect $controller_leaf_net
  set x 0
  set y 0
  foreach iterm $controller_loads {
    $iterm disconnect
    $iterm connect $controller_leaf_net
    lassign [inst_centre [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  place_at $controller_leaf [expr {$x / [llength $controller_loads]}] [expr {$y / [llength $controller_loads]}]
  set_dont_touch core_controller_leaf
}
puts "CTS: core controller's [llength $controller_loads] registers behind a leaf buffer"

# The registers go to the taps in order of x, an equal count each: the ends are densest and would
# otherwise give their taps a deeper tree than the channel's.
set ordered [lsort -integer -index 1 [lmap iterm $core_sinks { list $iterm [lindex [inst_centre [$iterm getInst]] 0] }]]
set tap_loads {}
set first 0
for {set index 0} {$index < [llength $taps]} {incr index} {
  set last [expr {($index + 1) * [llength $ordered] / [llength $taps] - 1}]
  foreach entry [lrange $ordered $first $last] {
    [lindex $entry 0] connect [lindex $taps $index 0]
  }
  lappend tap_loads [format %.0f-%.0f [microns [lindex $ordered $first 1]] [microns [lindex $ordered $last 1]]]
  set first [expr {$last + 1}]
}
set_dont_touch $leaf_buffers
puts "CTS: core_clk trunk of [llength $trunk_insts] drivers, [llength $taps] taps of\
  [expr {[llength $ordered] / [llength $taps]}] registers, spans in x: $tap_loads"

# The trunk's long nets keep twice the spacing from their neighbours
create_ndr -name clock_trunk -spacing *2
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set tap_nets [lmap tap $taps { [lindex $tap 0] getName }]
set_dont_touch $trunk_insts
set_dont_touch [lmap name $trunk_nets { expr {$name in $tap_nets ? [continue] : $name} }]

# Trees
# Built in func mode on the trunk's taps and behind the fs and hclk muxes. The clock ports drive the
# controllers' gates directly, which keeps a buffer off the way into the trees.
set_mode func
set tree_nets $tap_nets
lappend tree_nets [$fs_net getName] [$hclk_net getName]

# With the leaf level, each tap's tree above the leaves is built by place, the same levels under every
# tap: clusters of the last level's inputs on buffers at their centres, level by level, to one root
# that the tap drives. The tree builder then builds only the fs and hclk trees.
set tap_trees [flow_env FLOW_TAP_TREES [expr {$leaf_level ? "place" : "builder"}]]

# Whether a cell's output clocks a macro
proc drives_macro {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}
set tap_roots_on_trunk [flow_env FLOW_TAP_ROOTS_ON_TRUNK 1]
if {$tap_trees eq "place"} {
  unset_dont_touch $leaf_buffers
  set tap_tree_cells 0
  set index 0
  foreach tap $taps {
    set tap_net [lindex $tap 0]
    set loads {}
    set macro_gates {}
    foreach iterm [$tap_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [list $iterm {*}[inst_centre [$iterm getInst]]]
      if {[drives_macro [$iterm getInst]]} {
        lappend macro_gates $load
      } else {
        lappend loads $load
      }
      $iterm disconnect
    }
    set counts [build_location_tree $tap_net $loads core_tap_$index [master $tap_tree_leaf_master] \
      [master $tap_tree_master] $tap_tree_leaf_limit $tap_tree_limit $tap_tree_roots]
    # A macro's clock gate drives the macro's large clock pin, about 0.2 ns slower than a gate on
    # registers, so it hangs one level higher, from the nearest root of the tap's tree.
    set roots [lmap iterm [$tap_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    foreach load $macro_gates {
      lassign $load iterm gate_x gate_y
      set best $tap_net
      set best_distance 1e30
      foreach root [expr {[llength $counts] > 1 ? $roots : {}}] {
        lassign [inst_centre $root] root_x root_y
        set distance [expr {abs($root_x - $gate_x) + abs($root_y - $gate_y)}]
        if {$distance < $best_distance} {
          set best [net_of [$root findITerm X]]
          set best_distance $distance
        }
      }
      $iterm connect $best
    }
    incr tap_tree_cells [tcl::mathop::+ {*}$counts]
    # Roots above the leaf level stand on the trunk's line at their x. At their clusters' centres
    # the trunk's last level drove a stub of up to 300 um to each, about half its load in all.
    if {$tap_roots_on_trunk && [llength $counts] > 1} {
      foreach iterm [$tap_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set root [$iterm getInst]
        place_at $root [lindex [inst_centre $root] 0] $channel_y
      }
    }
    incr index
  }
  foreach net [$block getNets] {
    if {[string match core_tap_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  set tree_nets [lrange $tree_nets end-1 end]
  set_dont_touch $leaf_buffers
  puts "CTS: trees by place under [llength $taps] taps, $tap_tree_cells buffers"
}

# Behind a functional gate the tree builder builds only on nets that it is given. Each gate's copies
# already drive at most a leaf's load within a leaf's span, so by default their nets are left as they
# are: a buffer that the builder put behind each gate cost a level (0.11 ns of skew on the fp layout).
set gated_nets {}
foreach inst [$block getInsts] {
  if {![regexp $functional_gate_pattern [$inst getName]] || [$inst findITerm GCLK] eq "NULL"} continue
  set gated [net_of [$inst findITerm GCLK]]
  if {$gated ne "NULL"} {
    lappend gated_nets [$gated getName]
  }
}
set gated_trees [flow_env FLOW_GATED_TREES none]
puts "CTS: [llength $gated_nets] functional gates, their nets built $gated_trees"
switch $gated_trees {
  first {
    if {[llength $gated_nets]} {
      clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -apply_ndr none {*}[flow_env FLOW_CTS_OPTIONS ""]
    }
  }
  with {
    lappend tree_nets {*}$gated_nets
  }
  none {}
  default { error "unknown FLOW_GATED_TREES $gated_trees" }
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -apply_ndr none {*}[flow_env FLOW_CTS_OPTIONS ""]

# Each tap buffer only repeats the trunk into the root buffer of its tree, which stands at the centre
# of the tap's registers, a stage of about 0.37 ns at ss. The trunk drives the roots directly instead.
set handed 0
foreach tap $taps {
  set tap_net [lindex $tap 0]
  set loads [lmap iterm [$tap_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1 && $tap_trees ne "place"} {
    error "tap [$tap_net getName] drives [llength $loads] pins after the tree, not its root alone"
  }
  set tap_inst [[driver_of $tap_net] getInst]
  set trunk_net [net_of [$tap_inst findITerm A]]
  unset_dont_touch [$tap_inst getName]
  set trunk_insts [lsearch -all -inline -not -exact $trunk_insts [$tap_inst getName]]
  set trunk_nets [lsearch -all -inline -not -exact $trunk_nets [$tap_net getName]]
  foreach load $loads {
    $load disconnect
  }
  unset_dont_touch [$trunk_net getName]
  foreach load $loads {
    $load connect $trunk_net
  }
  odb::dbInst_destroy $tap_inst
  odb::dbNet_destroy $tap_net
  set_dont_touch [$trunk_net getName]
  incr handed
}
puts "CTS: $handed tap buffers taken out, the trunk drives the roots of the trees"

# The taps take equal register counts, so the roots of the taps next to the dense east end stand
# further east than the taps' planned spans: one buffer of the trunk's last level reached 1,690 um
# (0.37 pF once routed) where its neighbour reached 270 um. Each root goes to the buffer of that level
# whose planned span holds it, so that no spine is longer than its span.
set last_level {}
foreach name $trunk_insts {
  set inst [$block findInst $name]
  set net [net_of [output_pin $inst]]
  if {![llength [lmap iterm [$net getITerms] {
         expr {[$iterm isInputSignal] && ![string match ${trunk_prefix}* [[$iterm getInst] getName]] ? $iterm : [continue]} }]]} {
    continue
  }
  lappend last_level [list $net {*}$trunk_spans($name)]
}
set moved_roots 0
foreach entry $last_level {
  foreach iterm [[lindex $entry 0] getITerms] {
    if {![$iterm isInputSignal]} continue
    set x [lindex [inst_centre [$iterm getInst]] 0]
    foreach other $last_level {
      lassign $other net lx ux
      if {$x >= $lx && $x < $ux && $net ne [lindex $entry 0]} {
        unset_dont_touch [[lindex $entry 0] getName]
        unset_dont_touch [$net getName]
        $iterm disconnect
        $iterm connect $net
        set_dont_touch [[lindex $entry 0] getName]
        set_dont_touch [$net getName]
        incr moved_roots
        break
      }
    }
  }
}
puts "CTS: $moved_roots roots moved to the trunk buffer whose span holds them"

# A last-level driver with more roots than the limit keeps the nearest share, and drivers of the same
# master beside it, on its input net, take the farther shares, in equal counts by distance. The dense
# east end gives one driver 26 roots over 1.1 mm (settings_route.tcl, trunk).
set split_drivers 0
foreach entry $last_level {
  set net [lindex $entry 0]
  set driver [[driver_of $net] getInst]
  set roots [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $roots] <= $trunk_root_limit} continue
  lassign [inst_centre $driver] driver_x driver_y
  set roots [lsort -integer -index 1 [lmap iterm $roots {
    lassign [inst_centre [$iterm getInst]] x y
    list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  }]]
  set shares [expr {([llength $roots] + $trunk_root_limit - 1) / $trunk_root_limit}]
  set input_net [net_of [$driver findITerm A]]
  unset_dont_touch [$driver getName]
  unset_dont_touch [$net getName]
  unset_dont_touch [$input_net getName]
  for {set share 1} {$share < $shares} {incr share} {
    set name [$driver getName]_share$share
    set inst [odb::dbInst_create $block [$driver getMaster] $name]
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [output_pin $inst] connect $output
    place_at $inst $driver_x [expr {$driver_y + $share * [[$driver getMaster] getHeight]}]
    set first [expr {$share * [llength $roots] / $shares}]
    set last [expr {($share + 1) * [llength $roots] / $shares - 1}]
    foreach root [lrange $roots $first $last] {
      [lindex $root 0] disconnect
      [lindex $root 0] connect $output
    }
    assign_ndr -ndr clock_trunk -net ${name}_clock
    lappend trunk_insts $name
    lappend trunk_nets ${name}_clock
    set_dont_touch $name
    set_dont_touch ${name}_clock
    incr split_drivers
    puts [format "CTS: %s takes %d of %s's roots, %d to %d by distance" $name [expr {$last - $first + 1}] \
      [$driver getName] $first $last]
  }
  set_dont_touch [$driver getName]
  set_dont_touch [$net getName]
  set_dont_touch [$input_net getName]
}
puts "CTS: $split_drivers trunk drivers added beside last-level drivers of over $trunk_root_limit roots"

# Every way from the core mux to a root of a tap's tree passes an even count of inverters, so that
# the registers keep their edge
set root_ways 0
foreach name $trunk_insts {
  set net [net_of [output_pin [$block findInst $name]]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match ${trunk_prefix}* [[$iterm getInst] getName]]} continue
    set inverters 0
    set inst [[driver_of $net] getInst]
    while {[$inst getName] ne $core_mux} {
      if {[$inst findITerm Y] ne "NULL"} {
        incr inverters
      }
      set inst [[driver_of [net_of [$inst findITerm A]]] getInst]
    }
    if {$inverters % 2} {
      error "[[$iterm getInst] getName] is behind an odd count of trunk inverters ($inverters)"
    }
    incr root_ways
  }
}
puts "CTS: $root_ways roots behind an even count of trunk inverters"

# A net is behind a functional gate if the way up from its driver passes one
proc behind_gate {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[regexp $::functional_gate_pattern [$inst getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Each macro clock pin left on the mux's net joins the ungated leaf net whose driver stands nearest to it
set leaves {}
foreach net [expr {[llength $macro_pins] ? [$block getNets] : {}}] {
  if {[net_clock_domain $net 0] ne "core" || [behind_gate $net]} continue
  set driver [driver_of $net]
  if {$driver eq "" || [$driver getInst] eq [$block findInst $core_mux]} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"} {
      lappend leaves [list $net {*}[inst_centre [$driver getInst]]]
      break
    }
  }
}
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "CTS: %s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
}

# The trees under the taps are built one by one, so each is evened out against the others
set clock_tree_repair [flow_env FLOW_CLOCK_TREE_REPAIR ""]
if {$clock_tree_repair ne ""} {
  repair_clock_tree {*}$clock_tree_repair
}

# Scan clock
# In shift mode the tree builder takes the scan clock from its port to the three muxes, and balances
# the ways by the trees behind them, so that the chains of all three domains shift on one edge.
set_mode shift
clock_tree_synthesis -clk_nets scan_clk -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -apply_ndr none {*}[flow_env FLOW_CTS_OPTIONS ""]
set_mode func

global_connect
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement
set count_tree [cell_count]

# scan_en tree repaired in its own mode, then kept again
# Placement estimates read the tree's long nets faster than extraction, so the ECO stage repairs it
# once more on extracted parasitics.
define_scan_enable_mode
unset_dont_touch $enable_nets
unset_dont_touch $enable_insts
estimate_parasitics -placement
repair_design
lassign [scan_enable_network] enable_nets enable_insts
set_dont_touch $enable_nets
set_dont_touch $enable_insts
set_mode func
puts "CTS: scan_en network of [llength $enable_insts] buffers after its repair"

# Repair with the trees
read_scenes_propagated
estimate_parasitics -placement

# Early leaf drivers held back (procs.tcl), on placement estimates
if {[hold_back_early_leaves $hold_back_window]} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
write_slack_table $results_dir/3_cts_tree_slack.txt "CTS tree"
repair_design
repair_timing -setup -repair_tns 0
repair_timing -hold -hold_margin $hold_margin_cts
detailed_placement
check_placement
estimate_parasitics -placement
write_slack_table $results_dir/3_cts_slack.txt "CTS repaired"

puts "CTS: cells $count_placed placed, $count_tree with the trees, [cell_count] after repair"
release_net_trees
source $flow_root/flow/spare_count.tcl
write_db $results_dir/3_cts.odb
write_def $results_dir/3_cts.def
puts "CTS: [expr {[clock seconds] - $start}] s"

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
# Sizing up: two steps of a family, as far as its largest
set upsizes [dict create]
foreach family {buf inv clkbuf clkinv} sizes {{1 2 4 6 8 12 16} {1 2 4 6 8 12 16} {1 2 4 8 16} {1 2 4 8 16}} {
  for {set index 0} {$index < [llength $sizes] - 1} {incr index} {
    set larger [lindex $sizes [expr {min($index + 2, [llength $sizes] - 1)}]]
    dict set upsizes sky130_fd_sc_hd__${family}_[lindex $sizes $index] sky130_fd_sc_hd__${family}_$larger
  }
}

# Late branches of core_clk's tree
# On the routed layout 289 of core_clk's 17,667 sinks were over the 4.0 ns insertion limit at ss, up to
# 4.070 ns, and the spread was 0.621 ns against 0.6. All of them sat below the last level of a tap
# tree, on clkbuf_8 buffers that each drive 8 to 10 gate copies, whose own sinks came no earlier than
# 3.83 ns against the earliest of all at 3.448 ns. A last-level tap buffer whose latest leaf driver
# (gate, gate copy or leaf buffer) is within the window of the latest of all is sized up, if its
# earliest leaf driver stays more than the floor above the earliest of all, so that the spread cannot
# grow from below. Arrivals are read in func at the slow corner on the parasitics in place. Returns
# the count sized up.
proc speed_late_clock_branches {window floor} {
  set block [ord::get_db_block]
  set_mode func
  set arrivals {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $::functional_gate_pattern $name] && ![regexp {_copy_[0-9]+$} $name]
        && ![string match core_leaf_* $name]} continue
    set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
    if {[net_clock_domain [net_of [$inst findITerm $output]] 0] ne "core"} continue
    with_output_to_variable text { report_arrival -scene func_slow -digits 4 [get_pins $name/$output] }
    if {![regexp {\(core_clk \^\) r [0-9.]+:([0-9.]+)} $text -> late]} {
      error "no core_clk arrival read at $name/$output"
    }
    lappend arrivals [list $inst $late]
  }
  if {![llength $arrivals]} {
    error "no leaf driver arrivals read"
  }
  set lates [lmap entry $arrivals { lindex $entry 1 }]
  set latest [tcl::mathfunc::max {*}$lates]
  set earliest [tcl::mathfunc::min {*}$lates]
  # Each leaf driver's parent: the driver of its clock input, where that is a tap buffer
  set parents [dict create]
  foreach entry $arrivals {
    lassign $entry inst late
    set clock_pin [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "CLK" : "A"}]]
    set driver [driver_of [net_of $clock_pin]]
    if {$driver eq ""} continue
    set parent [[$driver getInst] getName]
    if {![string match core_tap_*_buffer $parent]} continue
    if {![dict exists $parents $parent]} {
      dict set parents $parent [list $late $late]
    } else {
      lassign [dict get $parents $parent] low high
      dict set parents $parent [list [expr {min($low, $late)}] [expr {max($high, $late)}]]
    }
  }
  set sized 0
  dict for {parent span} $parents {
    lassign $span low high
    if {$high < $latest - $window || $low - $floor < $earliest} continue
    set master [[[$block findInst $parent] getMaster] getName]
    if {![dict exists $::upsizes $master]} continue
    replace_cell $parent [dict get $::upsizes $master]
    puts [format "ECO: late clock branch %s from %s to %s, its leaf drivers at %.3f to %.3f ns" \
      $parent $master [dict get $::upsizes $master] $low $high]
    incr sized
  }
  puts [format "ECO: core_clk's leaf drivers at %.3f to %.3f ns, %d late tap buffers sized up" \
    $earliest $latest $sized]
  return $sized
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
  if {$round == 1 && $late_branch_window > 0} {
    speed_late_clock_branches $late_branch_window $late_branch_floor
  }
  set_mode func
  repair_design -slew_margin $eco_slew_margin
  lassign [scan_enable_network] enable_nets enable_insts
  set_dont_touch $enable_nets
  set_dont_touch $enable_insts
  # Setup in every mode: the test pins' bounds are timed only in test_pins, where a round that
  # repaired func alone left test_mode's 4.5 mm way to the fs controller 0.024 ns over its 5.9 ns
  foreach mode [lreverse $timing_modes] {
    set_mode $mode
    repair_timing -setup -setup_margin $setup_margin_eco -repair_tns 100
  }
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

# Closing rounds for slew and load alone. The last round's buffers, and the repeaters that the antenna
# repair put on long nets after it, were repaired while their nets were open: once routed, one of them
# drove 388 fF against a limit of 353 fF and the scan_en network reached 1.92 ns of slew at the slow
# corner. Repair with buffers here made it worse: each new net was routed round the crowded channel
# (a 208 um net took 2.5 mm of wire) and one closing round of it took setup from +0.058 to -0.634 ns.
# A closing round therefore only sizes up the buffers and inverters that drive a net over its slew or
# load limit, on the routed nets' parasitics, in the scan_en network's mode and in every timing mode
# (test_mode's nets are timed only where no case analysis holds it: a 2.4 mm net to the fs
# controller's synchronizer had 1.67 ns of slew in shift, capture and test_pins), and routes again
# the nets whose pins moved. The rounds stop at the first that changes nothing. The slew limits are
# read with a margin: sign-off read 1.672 ns on a net that the flow's extraction put under 1.5.

# Buffers and inverters that drive a net over a slew or load limit in the current mode, on signal
# nets; a clock net's limits are the tree's. One of the largest size gets a repeater instead.
proc limit_drivers {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set block [ord::get_db_block]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} continue
    set driver_name [[$driver getInst] getName]
    set driver_master [[[$driver getInst] getMaster] getName]
    if {([dict exists $::upsizes $driver_master] || [regexp {__(clk)?(buf|inv)_16$} $driver_master])
        && $driver_name ni $drivers} {
      lappend drivers $driver_name
    }
  }
  return $drivers
}

# Gate copies whose registers' clock pins are slower than sign-off allows are split in two. Sign-off
# holds clock pins to 150 ps at tt; on these nets the slew at tt is the slew at ss over 1.67 to 1.78,
# and routed, 72 pins behind copies of 7 to 10 registers on more than 100 um of wire were over
# (162 ps). A copy with a clock pin over the limit at ss gets a second copy beside it, on the same
# clock, enable and test enable, which takes the half of its registers across the longer side of
# their spread. Returns the count of copies added.
proc split_slow_gate_copies {limit} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst findITerm GCLK] eq "NULL"} continue
    if {![regexp $::functional_gate_pattern $name] && ![regexp {_copy_[0-9]+$} $name]} continue
    set gated [net_of [$inst findITerm GCLK]]
    set loads {}
    set worst 0.0
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
      lappend loads [list $iterm {*}[inst_centre [$iterm getInst]]]
    }
    if {$worst <= $limit || [llength $loads] < 2} continue
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
    regsub {_copy_[0-9]+$} $name {} base
    set index 1
    while {[$block findInst ${base}_copy_$index] ne "NULL"} {
      incr index
    }
    set nets [lmap pin {CLK GATE SCE} { net_of [$inst findITerm $pin] }]
    foreach net [concat $nets [list $gated]] {
      unset_dont_touch [$net getName]
    }
    set copy [odb::dbInst_create $block [$inst getMaster] ${base}_copy_$index]
    foreach pin {CLK GATE SCE} net $nets {
      [$copy findITerm $pin] connect $net
    }
    set copy_net [odb::dbNet_create $block [$gated getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    set x 0
    set y 0
    foreach load $moved {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set x [expr {$x / [llength $moved]}]
    set y [expr {$y / [llength $moved]}]
    set master [$copy getMaster]
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    foreach net [concat $nets [list $gated $copy_net]] {
      set_dont_touch [$net getName]
    }
    puts [format "ECO: %s split at %.3f ns of clock-pin slew, %d of %d registers to %s" $name $worst \
      [llength $moved] [llength $loads] [$copy getName]]
    incr added
  }
  return $added
}

# A driver of the largest size that still misses a limit gets a buf_16 halfway to its loads' centre,
# which takes over all its loads: test_mode's 2.4 mm net along the north edge to the fs controller,
# on a buf_16, read 1.34 ns in the flow and 1.67 ns in sign-off, and missed its 5.9 ns bound by
# 0.024 ns in test_pins. Returns 1 if a repeater went in.
# Registers that a clock port's buffer drives directly, the controllers' own, get a clkbuf_16 at their
# centre where any of their clock pins is slower than the same limit: on the head's layout the fs
# controller stood 1.15 mm from fs_clk's port buffer and its nine registers had 230 ps at tt. On
# unless FLOW_ECO_PORT_LEAVES is 0. Returns the count of buffers added.
proc buffer_slow_port_registers {limit} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    if {$port_net eq "NULL" || [$port_net getSigType] ne "CLOCK"} continue
    foreach iterm [$port_net getITerms] {
      set buffer [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match *_port_buffer [$buffer getName]]} continue
      set net [net_of [$buffer findITerm X]]
      set pins {}
      set worst 0.0
      set x 0
      set y 0
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]
            || ![[$inst getMaster] isSequential]} continue
        set pin [get_pins [$inst getName]/[[$load getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        lappend pins [$inst getName]/[[$load getMTerm] getName]
        lassign [inst_centre $inst] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      if {![llength $pins] || $worst <= $limit} continue
      unset_dont_touch [$net getName]
      set leaf [insert_buffer -buffer_cell $::clock_root_buffer -load_pins [get_pins $pins] \
        -location [list [microns [expr {$x / [llength $pins]}]] [microns [expr {$y / [llength $pins]}]]] \
        -buffer_name [$buffer getName]_leaf -net_name [$buffer getName]_leaf]
      puts [format "ECO: %d registers on %s at %.3f ns of clock-pin slew take a %s" [llength $pins] \
        [$net getName] $worst $::clock_root_buffer]
      incr added
    }
  }
  return $added
}

# A clock port whose own net is slower than the limit at any load, in any timing mode, gets a clock
# buffer at its pin, which takes all of the net's loads. The tree step takes the scan clock's port
# buffer out with the buffers on its way to the fs mux, and the tree builder puts the scan tree's root
# where it balances the three ways, which can be over 1 mm from the pin; at 1,089 um the port's own net
# reads 0.54 ns at ss in shift and capture, against the SDCs' clock-path limit of 0.5 ns. Returns the
# count of buffers added.
proc buffer_slow_clock_ports {limit} {
  set block [ord::get_db_block]
  lassign [core_box] core_lx core_ly core_ux core_uy
  set master [[ord::get_db] findMaster $::clock_root_buffer]
  set added 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name ni $::clock_port_names} continue
    set pins [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]} }]
    if {![llength $pins]} continue
    set worst 0.0
    foreach mode $::timing_modes {
      set_mode $mode
      foreach pin $pins {
        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
      }
    }
    set_mode func
    if {$worst <= $limit} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [dbu $core_lx] + [$master getWidth]), [dbu $core_ux] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [dbu $core_ly] + [$master getHeight]), [dbu $core_uy] - [$master getHeight])}]
    unset_dont_touch $name
    insert_buffer -buffer_cell $::clock_root_buffer -load_pins [get_pins $pins] \
      -location [list [microns $x] [microns $y]] -buffer_name ${name}_port_buffer -net_name ${name}_port_buffered
    set_dont_touch ${name}_port_buffer
    puts [format "ECO: clock port %s at %.3f ns on %s takes a %s at its pin" $name $worst [join $pins {, }] \
      $::clock_root_buffer]
    incr added
  }
  return $added
}

proc add_repeater {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  set loads {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lassign [inst_centre [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  if {![llength $loads]} {
    return 0
  }
  lassign [inst_centre $inst] driver_x driver_y
  set x [expr {($driver_x + $x / [llength $loads]) / 2}]
  set y [expr {($driver_y + $y / [llength $loads]) / 2}]
  unset_dont_touch [$net getName]
  set repeater [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins [get_pins $loads] \
    -location [list [microns $x] [microns $y]] -buffer_name closing_repeater -net_name closing_repeater]
  puts [format "ECO: %s (%s) takes a repeater at %.1f %.1f for %d loads" $name [[$inst getMaster] getName] \
    [microns $x] [microns $y] [llength $loads]]
  return 1
}

for {set round 1} {$round <= $eco_closing_rounds} {incr round} {
  set before [net_pins]
  global_route -start_incremental
  lassign [scan_enable_network] enable_nets enable_insts
  unset_dont_touch $enable_nets
  unset_dont_touch $enable_insts
  define_scan_enable_mode [expr {$scan_enable_slew_limit * (1 - $eco_slew_check_margin / 100.0)}]
  extract_parasitics -ext_model_file [dict get $corner_rc_rules slow] -for_timing
  set drivers [limit_drivers]
  foreach mode $timing_modes {
    set_mode $mode
    set_max_transition [expr {$max_slew_limit * (1 - $eco_slew_check_margin / 100.0)}] [current_design]
    foreach name [limit_drivers] {
      if {$name ni $drivers} {
        lappend drivers $name
      }
    }
  }
  set_mode func
  set sized 0
  if {$round == 1} {
    set_mode func
    incr sized [split_slow_gate_copies $gate_copy_slew_limit]
    if {$eco_port_leaves} {
      incr sized [buffer_slow_port_registers $gate_copy_slew_limit]
    }
    incr sized [buffer_slow_clock_ports [expr {$clock_slew_limit * (1 - $eco_slew_check_margin / 100.0)}]]
    global_connect
  }
  foreach name $drivers {
    set master [[[$block findInst $name] getMaster] getName]
    if {![dict exists $upsizes $master]} {
      incr sized [add_repeater $name]
      continue
    }
    if {[catch {replace_cell $name [dict get $upsizes $master]} message]} {
      puts "ECO: $name ($master) not sized up: $message"
      continue
    }
    puts "ECO: $name from $master to [dict get $upsizes $master]"
    incr sized
  }
  lassign [scan_enable_network] enable_nets enable_insts
  set_dont_touch $enable_nets
  set_dont_touch $enable_insts
  # Setup that the rounds' new routes took below zero, in every mode, with a small margin: the
  # closing rounds' routes left test_mode's way to the fs controller 0.024 ns over its bound
  foreach mode [lreverse $timing_modes] {
    set_mode $mode
    repair_timing -setup -setup_margin $setup_margin_closing -repair_tns 100
  }
  detailed_placement
  check_placement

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
  puts "ECO: closing round $round, $sized gate copies added and drivers sized up, $changed nets routed again"
  if {$changed == 0} break
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter $droute_end_iteration -output_drc $prefix.drc.rpt -verbose 1
  if {[repair_antennas $antenna_diode -ratio_margin $antenna_margin -diode_only]} {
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

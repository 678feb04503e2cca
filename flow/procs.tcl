# Database queries shared by the flow stages

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc read_design_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  read_liberty $::cell_lib
  read_liberty $::sram_lib
}

# Bank macros as {instance slot bank}, by master name and instance name
proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    if {![regexp $::sram_instance_pattern [$inst getName] -> slot bank]} {
      error "bank macro [$inst getName] has no slot and bank in its name"
    }
    lappend found [list $inst $slot $bank]
  }
  return $found
}

# Column and row of a bank: slot s owns columns 2s and 2s+1, banks 0 and 1 in the north row
proc sram_slot_place {slot bank} {
  set column [expr {2 * $slot + $bank % 2}]
  set row [expr {$bank < 2 ? "north" : "south"}]
  return [list $column $row]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

# x spans of the placed macro columns, west to east
proc macro_columns {} {
  set spans {}
  foreach entry [sram_instances] {
    set box [[lindex $entry 0] getBBox]
    set span [list [microns [$box xMin]] [microns [$box xMax]]]
    if {$span ni $spans} {
      lappend spans $span
    }
  }
  return [lsort -real -index 0 $spans]
}

# Stretches of the north edge that lie over no macro: {name lx ux}, west to east
proc north_openings {} {
  lassign [core_box] core_lx core_ly core_ux core_uy
  set columns [macro_columns]
  set openings [list [list west_end $core_lx [lindex $columns 0 0]]]
  for {set column 0} {$column < [llength $columns] - 1} {incr column} {
    lappend openings [list gap_$column [lindex $columns $column 1] [lindex $columns $column+1 0]]
  }
  lappend openings [list east_end [lindex $columns end 1] $core_ux]
  return $openings
}

# Regions of the core between the macro rows and beside them: {name lx ly ux uy}
proc core_regions {} {
  lassign [core_box] core_lx core_ly core_ux core_uy
  set columns [macro_columns]
  set channel_ly [expr {$core_ly + $::sram_height}]
  set channel_uy [expr {$core_uy - $::sram_north_drop - $::sram_height}]
  set regions [list \
    [list west_end $core_lx $core_ly [lindex $columns 0 0] $core_uy] \
    [list channel [lindex $columns 0 0] $channel_ly [lindex $columns end 1] $channel_uy] \
    [list east_end [lindex $columns end 1] $core_ly $core_ux $core_uy]]
  for {set column 0} {$column < [llength $columns] - 1} {incr column} {
    set lx [lindex $columns $column 1]
    set ux [lindex $columns $column+1 0]
    lappend regions [list gap_south_$column $lx $core_ly $ux $channel_ly]
    lappend regions [list gap_north_$column $lx $channel_uy $ux $core_uy]
  }
  return $regions
}

# Pin places on the north edge, handed out from the middle of an opening outwards
proc north_pin_place {opening_lx opening_ux used_name} {
  upvar #0 $used_name used
  set middle [expr {($opening_lx + $opening_ux) / 2.0}]
  set step [expr {6 * $::site_width}]
  for {set index 0} {$index < 200} {incr index} {
    set offset [expr {($index % 2 ? 1 : -1) * (($index + 1) / 2) * $step}]
    set x [expr {[snap [expr {$middle + $offset}] $::site_width] + $::site_width / 2.0}]
    if {$x < $opening_lx + 5.0 || $x > $opening_ux - 5.0} continue
    if {$x in $used} continue
    lappend used $x
    return $x
  }
  error "no free pin place between $opening_lx and $opening_ux"
}

proc place_north_pin {name x} {
  lassign [die_box] die_lx die_ly die_ux die_uy
  place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $x $die_uy] -force_to_die_boundary
}

# Opening nearest to x on the north edge that scan pins may use
proc scan_opening_near {x openings} {
  set best {}
  set best_distance 1e30
  foreach opening $openings {
    lassign $opening name lx ux
    set distance [expr {$x < $lx ? $lx - $x : ($x > $ux ? $x - $ux : 0.0)}]
    if {$distance < $best_distance} {
      set best $opening
      set best_distance $distance
    }
  }
  return $best
}

# North edge use: AHB-Lite over the east end, clock and test pins over the middle gap, scan pins over
# the other openings and the rest of those two
set ahb_reserve 100.0
set middle_reserve 20.0

proc middle_opening {} {
  set openings [north_openings]
  return [lindex $openings [expr {[llength $openings] / 2}]]
}

proc ahb_region {} {
  lassign [lindex [north_openings] end] name lx ux
  return [list [expr {$lx + $::ahb_reserve}] [expr {$ux - 10.0}]]
}

proc middle_region {} {
  lassign [middle_opening] name lx ux
  set middle [expr {($lx + $ux) / 2.0}]
  return [list [expr {$middle - $::middle_reserve}] [expr {$middle + $::middle_reserve}]]
}

proc scan_openings {} {
  set middle_name [lindex [middle_opening] 0]
  set openings {}
  foreach opening [north_openings] {
    lassign $opening name lx ux
    if {$name eq $middle_name} {
      lassign [middle_region] reserved_lx reserved_ux
      lappend openings [list ${name}_west $lx $reserved_lx] [list ${name}_east $reserved_ux $ux]
    } elseif {$name eq "east_end"} {
      lappend openings [list $name $lx [expr {$lx + $::ahb_reserve}]]
    } else {
      lappend openings $opening
    }
  }
  return $openings
}

# Scan twin of a flop master, or nothing for other cells
proc scan_twin {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} $master_name -> prefix base drive]} {
    return {}
  }
  foreach strength [list $drive 1 2 4] {
    set twin [[ord::get_db] findMaster ${prefix}s${base}_$strength]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  error "flop $master_name has no scan twin"
}

proc scan_excluded {name} {
  foreach pattern $::scan_excluded_patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Timing at the slow corner before the clock tree: the SDC with the expected insertion as ideal latency
proc read_timing_setup {{sdc ""}} {
  read_sdc [expr {$sdc eq "" ? $::sdc_file : $sdc}]
  source $::rc_tcl
  set_clock_latency $::expected_insertion [get_clocks {core_clk fs_clk}]
  set_timing_derate -early $::derate_early
  set_timing_derate -late $::derate_late
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {object} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    error "[$object getName] has no net"
  }
  return $net
}

# Output pin of a buffer (X) or an inverter (Y)
proc output_pin {inst} {
  foreach name {X Y} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no output X or Y"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Clock domain of a flop: its clock pin traced back through buffers, inverters and clock gates to a
# root, with each clock net's answer kept, since the nets are large
proc clock_domain {inst} {
  return [net_clock_domain [[$inst findITerm CLK] getNet] 0]
}

proc net_clock_domain {net depth} {
  if {$net eq "NULL" || $depth > 64} {
    return {}
  }
  set name [$net getName]
  if {[info exists ::net_domain($name)]} {
    return $::net_domain($name)
  }
  set domain {}
  set driver [driver_of $net]
  if {$driver ne ""} {
    set source [$driver getInst]
    dict for {root_domain root} $::scan_clock_roots {
      if {[$source getName] eq $root} {
        set domain $root_domain
      }
    }
    if {$domain eq ""} {
      set inputs {}
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      set clock_input [$source findITerm CLK]
      if {$clock_input ne "NULL"} {
        set inputs [list $clock_input]
      }
      if {[llength $inputs] == 1} {
        set domain [net_clock_domain [[lindex $inputs 0] getNet] [expr {$depth + 1}]]
      }
    }
  }
  set ::net_domain($name) $domain
  return $domain
}

proc microns_point {point} {
  return [list [microns [lindex $point 0]] [microns [lindex $point 1]]]
}

# Edge group of a port, as the floorplan places it
proc port_group {name} {
  regsub {\[[0-9]+\]$} $name {} base
  switch -glob -- $base {
    fs_* { return west }
    out_* { return east }
    h* { return ahb }
    core_clk - core_rst_n - scan_clk - scan_en - test_mode { return middle }
    scan_in - scan_out { return $base }
  }
  error "port $name has no edge"
}

# Clusters of nearby loads {iterm x y} of at most limit each, cut in halves across the longer side
proc split_by_place {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set clusters [expr {([llength $sorted] + $limit - 1) / $limit}]
  set cut [expr {[llength $sorted] * ($clusters / 2) / $clusters}]
  return [concat [split_by_place [lrange $sorted 0 $cut-1] $limit] \
    [split_by_place [lrange $sorted $cut end] $limit]]
}

# Buffer tree by location: each cluster of loads on a buffer at its centre, level by level, until
# root_limit drivers are left for the net itself. Returns the buffer count of each level.
proc build_location_tree {net loads prefix leaf_master master leaf_limit limit root_limit} {
  set block [ord::get_db_block]
  set counts {}
  set level 0
  set level_master $leaf_master
  set level_limit $leaf_limit
  while {[llength $loads] > $root_limit} {
    set drivers {}
    set index 0
    foreach cluster [split_by_place $loads $level_limit] {
      set name "${prefix}_${level}_$index"
      set cluster_net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $level_master ${name}_buffer]
      set x 0
      set y 0
      foreach load $cluster {
        lassign $load iterm load_x load_y
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $cluster_net
        incr x $load_x
        incr y $load_y
      }
      [$buffer findITerm X] connect $cluster_net
      set x [expr {$x / [llength $cluster]}]
      set y [expr {$y / [llength $cluster]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend drivers [list [$buffer findITerm A] $x $y]
      incr index
    }
    lappend counts $index
    set loads $drivers
    set level_master $master
    set level_limit $limit
    incr level
  }
  foreach load $loads {
    set iterm [lindex $load 0]
    if {[$iterm getNet] ne $net} {
      $iterm connect $net
    }
  }
  return $counts
}

# Caps on the macro gaps for global placement: one blockage a gap, at the gaps' density over the
# placement target, since the placer fills a capped area only to its target
proc gap_blockages {gap_density target_density} {
  set blockages {}
  foreach region [core_regions] {
    lassign $region name lx ly ux uy
    if {[string match gap_* $name]} {
      lappend blockages [create_blockage -region [list $lx $ly $ux $uy] \
        -max_density [expr {min(100, round(100 * $gap_density / $target_density))}]]
    }
  }
  return $blockages
}

# Cap on the channel, over the placement target of the ends
proc channel_blockage {channel_density target_density} {
  foreach region [core_regions] {
    lassign $region name lx ly ux uy
    if {$name eq "channel"} {
      return [create_blockage -region [list $lx $ly $ux $uy] \
        -max_density [expr {min(100, round(100 * $channel_density / $target_density))}]]
    }
  }
  error "no channel region"
}

proc remove_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# Nets and buffers of the location trees on the reset nets. Later repairs restrung them with slew
# buffers in series and shrank their buf_16 levels, and one core reset recovery path then missed by
# 2.7 ns on the global routes, so every stage after placement holds them as built.
proc net_tree_parts {} {
  set nets {}
  set insts {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match net_tree_* [$net getName]]} {
      lappend nets [$net getName]
      lappend insts [[[driver_of $net] getInst] getName]
    }
  }
  return [list $nets $insts]
}

proc hold_net_trees {} {
  lassign [net_tree_parts] nets insts
  if {[llength $nets]} {
    set_dont_touch $nets
    set_dont_touch $insts
  }
  puts "Reset trees: [llength $insts] buffers held as built"
}

proc release_net_trees {} {
  lassign [net_tree_parts] nets insts
  if {[llength $nets]} {
    unset_dont_touch $nets
    unset_dont_touch $insts
  }
}

# Whether signoff/pending lists a miss of the project's own checks under this key at a figure no
# better than this one. The row's reason starts with the listed figure ("412 tracks", "66.1%"), and a
# row without one lists nothing, so that a miss cannot grow under its key.
proc pending_listed {key figure} {
  set path $::flow_root/signoff/pending
  if {![file readable $path]} {
    error "no $path to read"
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 2 || [lindex $words 0] ne $key} {
      continue
    }
    if {![regexp {^(-?[0-9]+(\.[0-9]+)?)} [lindex $words 1] -> listed]} {
      puts "pending: the row $key gives no figure, so it lists nothing"
      return 0
    }
    return [expr {$figure <= $listed}]
  }
  return 0
}

# Leaf drivers of core_clk that clock their registers early by more than the window, against the
# latest, are held back, so that the spread of the arrivals closes from below. The earliest are gates
# and leaf buffers with one or a few registers, whose light load makes them fast, and sizing a gate
# down makes it no slower. A gate or a leaf buffer gets a clock delay buffer at its clock input, so
# that its own output edge stays sharp: a leaf buffer made into a delay buffer drove its registers'
# clock pins at up to 215 ps at tt, against sign-off's 150. Arrivals are read in func at the slow corner, derated, at each driver's output, on the
# parasitics in place. Returns the count held back.
proc hold_back_early_leaves {window} {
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
    if {[regexp {\(core_clk \^\) r [0-9.]+:([0-9.]+)} $text -> late]} {
      lappend arrivals [list $inst $late]
    }
  }
  if {![llength $arrivals]} {
    error "no leaf driver arrivals read"
  }
  set latest -1.0
  set latest_name ""
  foreach entry $arrivals {
    if {[lindex $entry 1] > $latest} {
      set latest [lindex $entry 1]
      set latest_name [[lindex $entry 0] getName]
    }
  }
  set held 0
  foreach entry $arrivals {
    lassign $entry inst late
    set short [expr {$latest - $window - $late}]
    set delay_master ""
    foreach {master least} $::hold_back_buffers {
      if {$short >= $least} {
        set delay_master $master
      }
    }
    if {$delay_master eq ""} continue
    set name [$inst getName]
    set clock_pin [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "CLK" : "A"}]]
    set clock_net [net_of $clock_pin]
    set index 0
    while {[$block findInst ${name}_hold_back_$index] ne "NULL"} {
      incr index
    }
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] ${name}_hold_back_$index]
    set held_net [odb::dbNet_create $block ${name}_hold_back_${index}_clock]
    $held_net setSigType CLOCK
    set leaf [string match core_leaf_* $name]
    if {$leaf} {
      unset_dont_touch $name
    }
    $clock_pin disconnect
    $clock_pin connect $held_net
    if {$leaf} {
      set_dont_touch $name
    }
    [$delay findITerm A] connect $clock_net
    [$delay findITerm X] connect $held_net
    lassign [inst_centre $inst] x y
    $delay setLocation [expr {$x - [[$delay getMaster] getWidth] / 2}] [expr {$y - [[$delay getMaster] getHeight] / 2}]
    $delay setPlacementStatus PLACED
    incr held
  }
  puts [format "Hold back: latest leaf driver output %.3f ns at %s, %d drivers held back by a delay buffer" \
    $latest $latest_name $held]
  return $held
}

# Signal pins exactly as a DEF of a released outline places them: each pin's shapes and placement
# status, so that a new layout keeps the released pins. Returns the count placed; every signal port
# must be found there.
proc place_frozen_pins {def_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set file [open $def_file]
  set text [read $file]
  close $file
  set count 0
  foreach entry [regexp -all -inline {\n    - [^;]*;} $text] {
    if {[regexp {USE (POWER|GROUND)} $entry]} continue
    if {![regexp {^\s*- (\S+)} $entry -> name]
        || ![regexp {\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N ;} $entry -> status x y]} {
      error "$def_file: pin entry not understood: [string range $entry 0 80]"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "$def_file: pin $name is no port of the design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set shapes 0
    foreach {- layer x1 y1 x2 y2} [regexp -all -inline {LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry] {
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
      incr shapes
    }
    if {!$shapes} {
      error "$def_file: pin $name has no shape"
    }
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    incr count
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
      error "$def_file: no pin for port [$bterm getName]"
    }
  }
  return $count
}

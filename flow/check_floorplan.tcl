# Floorplan and scan check of a placed DEF: one line per violation, exit status 1 if any

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/procs.tcl
source $flow_root/flow/spare_plan.tcl

set def_file [flow_env FLOW_CHECK_DEF $results_dir/2_2_place.def]
# On the placed layout the utilization and the density windows are held to the plan. The clock trees
# and the repairs after placement add cells on top of the plan, so on a later layout they are only
# reported: the frozen outline stands for the utilization there, and routing proves the density.
set check_stage [flow_env FLOW_CHECK_STAGE placement]
if {$check_stage ni {placement routed}} {
  error "unknown stage $check_stage"
}
set plan_file [flow_env FLOW_CHECK_PLAN $results_dir/floorplan_plan.tcl]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
source $plan_file
set block [ord::get_db_block]
set violations {}

proc violation {text} {
  lappend ::violations $text
  puts "VIOLATION $text"
}

proc overlap {a_lx a_ly a_ux a_uy b_lx b_ly b_ux b_uy} {
  set width [expr {min($a_ux, $b_ux) - max($a_lx, $b_lx)}]
  set height [expr {min($a_uy, $b_uy) - max($a_ly, $b_ly)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc def_orient {orient} {
  return [dict get {R0 N MX FS R180 S MY FN R90 W R270 E MXR90 FE MYR90 FW} $orient]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

lassign [die_box] die_lx die_ly die_ux die_uy
lassign [core_box] core_lx core_ly core_ux core_uy

# Outline as frozen
foreach {name found frozen} [list die [die_box] $die_box_frozen core [core_box] $core_box_frozen] {
  foreach value $found planned $frozen {
    if {abs($value - $planned) > 0.001} {
      violation "outline: $name box $found, frozen at $frozen"
      break
    }
  }
}
puts [format "Check: die %.2f x %.2f um, %.0f um2" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] \
  [expr {($die_ux - $die_lx) * ($die_uy - $die_ly)}]]

# Flow settings: no signal layer above met4
set layer_order {met1 met2 met3 met4 met5}
set layer_settings [list max_signal_layer $max_signal_layer min_signal_layer $min_signal_layer \
  pin_layer_horizontal $pin_layer_horizontal pin_layer_vertical $pin_layer_vertical]
foreach {setting layer} $layer_settings {
  if {[lsearch $layer_order $layer] < 0 || [lsearch $layer_order $layer] > [lsearch $layer_order met4]} {
    violation "settings: $setting is $layer, above met4"
  }
}
# Signal wires are read from the DEF's NETS section, since the database's wire shapes have no
# iterator in Tcl
set def_channel [open $def_file]
set in_nets 0
set net_name ""
set wired_nets 0
set met5_nets {}
while {[gets $def_channel line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS [0-9]+} $line]} {
      set in_nets 1
    }
    continue
  }
  if {[regexp {^END NETS} $line]} break
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net_name $name
  }
  if {[regexp {(ROUTED|NEW) (met[0-9]|li1)\M} $line -> kind layer]} {
    if {$kind eq "ROUTED"} {
      incr wired_nets
    }
    if {$layer eq "met5" && ($met5_nets eq "" || [lindex $met5_nets end] ne $net_name)} {
      lappend met5_nets $net_name
    }
  }
}
close $def_channel
foreach name [lrange $met5_nets 0 9] {
  violation "routing: signal net $name has a wire on met5"
}
if {[llength $met5_nets] > 10} {
  violation "routing: [expr {[llength $met5_nets] - 10}] more signal nets on met5"
}
puts "Check: $wired_nets routed signal nets, [llength $met5_nets] with a wire on met5"

# Macros: planned column, row and orientation, at the core's north or south edge
set banks [sram_instances]
if {[llength $banks] != 2 * $sram_columns} {
  violation "macros: [llength $banks] bank macros, expected [expr {2 * $sram_columns}]"
}
set columns [macro_columns]
if {[llength $columns] != $sram_columns} {
  violation "macros: [llength $columns] columns, expected $sram_columns"
}
foreach entry $banks {
  lassign $entry inst slot bank
  set name [$inst getName]
  lassign [sram_slot_place $slot $bank] column row
  lassign [box_microns [$inst getBBox]] lx ly ux uy
  set found_column [lsearch -exact $columns [list $lx $ux]]
  set orient [$inst getOrient]
  if {$found_column != $column} {
    violation "macros: $name in column $found_column, planned $column"
  }
  set north_top [expr {$core_uy - $sram_north_drop}]
  if {$row eq "north" && ($orient ne "R0" || abs($uy - $north_top) > 0.001)} {
    violation "macros: $name is [def_orient $orient] with its top at $uy,\
      planned N with its top $sram_north_drop um below the core's north edge, at $north_top"
  }
  if {$row eq "south" && ($orient ne "MX" || abs($ly - $core_ly) > 0.001)} {
    violation "macros: $name is [def_orient $orient] with its bottom at $ly,\
      planned FS flush with the core's south edge $core_ly"
  }
  if {[info exists plan_macro($name)]} {
    lassign $plan_macro($name) plan_x plan_y plan_orient
    lassign [microns_point [$inst getLocation]] x y
    if {abs($x - $plan_x) > 0.001 || abs($y - $plan_y) > 0.001 || $orient ne $plan_orient} {
      violation "macros: $name at $x $y [def_orient $orient],\
        planned $plan_x $plan_y [def_orient $plan_orient]"
    }
  } else {
    violation "macros: $name is not in the plan"
  }
  foreach value [list $lx $ly] {
    if {abs($value / $manufacturing_grid - round($value / $manufacturing_grid)) > 1e-6} {
      violation "macros: $name corner $lx $ly off the manufacturing grid"
    }
  }
  if {![$inst isFixed]} {
    violation "macros: $name is [$inst getPlacementStatus], not fixed"
  }
}

# Cells: all placed, none in the north and south margins or in a macro's keep-out
set keepouts {}
foreach entry $banks {
  set inst [lindex $entry 0]
  lassign [box_microns [$inst getBBox]] lx ly ux uy
  lappend keepouts [list [$inst getName] [expr {$lx - $sram_halo_x}] [expr {$ly - $sram_halo_y}] \
    [expr {$ux + $sram_halo_x}] [expr {$uy + $sram_halo_y}]]
}
set cells {}
set cell_area 0.0
set margin_count 0
set keepout_count 0
set filler_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  # Fill and decap of the final layout take the rows that the cells leave, so they are no cells here
  if {[regexp {__(fill|decap)_[0-9]+$} [$master getName]]} {
    incr filler_count
    continue
  }
  if {![$inst isPlaced]} {
    violation "cells: [$inst getName] is not placed"
    continue
  }
  lassign [box_microns [$inst getBBox]] lx ly ux uy
  lappend cells [list $lx $ly $ux $uy]
  set cell_area [expr {$cell_area + ($ux - $lx) * ($uy - $ly)}]
  if {$ly < $core_ly - 0.001 || $uy > $core_uy + 0.001} {
    if {[incr margin_count] <= 10} {
      violation "cells: [$inst getName] at $lx $ly lies in the north or south margin"
    }
  }
  foreach keepout $keepouts {
    lassign $keepout macro k_lx k_ly k_ux k_uy
    if {[overlap $lx $ly $ux $uy $k_lx $k_ly $k_ux $k_uy] > 1e-6} {
      if {[incr keepout_count] <= 10} {
        violation "cells: [$inst getName] at $lx $ly lies in the keep-out of $macro"
      }
    }
  }
}
if {$margin_count > 10} {
  violation "cells: [expr {$margin_count - 10}] more cells in the margins"
}
if {$keepout_count > 10} {
  violation "cells: [expr {$keepout_count - 10}] more cells in macro keep-outs"
}

# Taps: each cell's centre within the kit's distance of a tap on both of its wells, which it shares
# with the rows above and below
set row_pitch [dbu $row_height]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$inst isPlaced]} {
    lassign [inst_centre $inst] x y
    lappend taps([[$inst getBBox] yMin]) $x
  }
}
foreach row_y [array names taps] {
  set taps($row_y) [lsort -integer $taps($row_y)]
}
proc tap_distance {row_y x} {
  if {![info exists ::taps($row_y)]} {
    return 1e12
  }
  set row $::taps($row_y)
  set low 0
  set high [expr {[llength $row] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $row $middle] < $x} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  set distance [expr {abs([lindex $row $low] - $x)}]
  if {$low > 0} {
    set distance [expr {min($distance, abs([lindex $row $low-1] - $x))}]
  }
  return $distance
}
set tap_limit [dbu $tap_rule]
set far_count 0
set tap_worst 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} continue
  lassign [inst_centre $inst] x y
  set row_y [[$inst getBBox] yMin]
  set own [tap_distance $row_y $x]
  set above [expr {min($own, [tap_distance [expr {$row_y + $row_pitch}] $x])}]
  set below [expr {min($own, [tap_distance [expr {$row_y - $row_pitch}] $x])}]
  set distance [expr {max($above, $below)}]
  set tap_worst [expr {max($tap_worst, $distance)}]
  if {$distance > $tap_limit && [incr far_count] <= 10} {
    violation [format "taps: %s at %.2f %.2f is %.2f um from a tap on a well" [$inst getName] \
      [microns $x] [microns $y] [microns $distance]]
  }
}
if {$far_count > 10} {
  violation "taps: [expr {$far_count - 10}] more cells beyond $tap_rule um of a tap"
}
puts [format "Check: %d taps, farthest cell %.2f um from a tap on a well" \
  [tcl::mathop::+ {*}[lmap {row_y row} [array get taps] { llength $row }]] [microns $tap_worst]]

# Utilization: standard cells and taps over the core less the macros
set macro_area 0.0
foreach entry $banks {
  lassign [box_microns [[lindex $entry 0] getBBox]] lx ly ux uy
  set macro_area [expr {$macro_area + ($ux - $lx) * ($uy - $ly)}]
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "Check: utilization %.1f%% (cells and taps %.0f um2 over %.0f um2), planned %.1f%%" \
  [expr {100 * $utilization}] $cell_area [expr {$core_area - $macro_area}] [expr {100 * $plan_utilization}]]
if {$filler_count} {
  puts "Check: $filler_count fill and decap cells left out of the utilization and density"
}
if {$check_stage eq "routed"} {
  puts "Check: utilization and density reported only on the routed layout"
} elseif {$utilization > $plan_utilization + $utilization_tolerance || $utilization < $plan_utilization - 0.005} {
  violation [format "utilization: %.1f%%, planned %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $plan_utilization}]]
}

# Density: windows of about the set size over the channel and the ends, each gap whole
set windows {}
foreach region [core_regions] {
  lassign $region name lx ly ux uy
  if {[string match gap_* $name]} {
    set columns 1
    set rows 1
  } else {
    set columns [expr {int(ceil(($ux - $lx) / $density_window))}]
    set rows [expr {int(ceil(($uy - $ly) / $density_window))}]
  }
  set width [expr {($ux - $lx) / $columns}]
  set height [expr {($uy - $ly) / $rows}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set w_lx [expr {$lx + $column * $width}]
      set w_ly [expr {$ly + $row * $height}]
      lappend windows [list $name $w_lx $w_ly [expr {$w_lx + $width}] [expr {$w_ly + $height}]]
    }
  }
}

# Window sums through a coarse bucket grid, since the windows are many and small
set bucket 100.0
proc buckets {lx ly ux uy} {
  set found {}
  for {set i [expr {int(floor($lx / $::bucket))}]} {$i <= int(floor($ux / $::bucket))} {incr i} {
    for {set j [expr {int(floor($ly / $::bucket))}]} {$j <= int(floor($uy / $::bucket))} {incr j} {
      lappend found $i,$j
    }
  }
  return $found
}
set index 0
foreach window $windows {
  foreach key [buckets {*}[lrange $window 1 4]] {
    lappend window_bucket($key) $index
  }
  set used($index) 0.0
  set free($index) 0.0
  incr index
}
proc add_area {array_name box} {
  upvar #0 $array_name sums
  set indexes {}
  foreach key [buckets {*}$box] {
    if {[info exists ::window_bucket($key)]} {
      lappend indexes {*}$::window_bucket($key)
    }
  }
  foreach index [lsort -unique -integer $indexes] {
    set area [overlap {*}$box {*}[lrange [lindex $::windows $index] 1 4]]
    if {$area > 0} {
      set sums($index) [expr {$sums($index) + $area}]
    }
  }
}
foreach cell $cells {
  add_area used $cell
}
foreach row [$block getRows] {
  add_area free [box_microns [$row getBBox]]
}

set index 0
foreach window $windows {
  lassign $window name lx ly ux uy
  if {![info exists region_used($name)]} {
    set region_used($name) 0.0
    set region_free($name) 0.0
    set region_worst($name) 0.0
  }
  set region_used($name) [expr {$region_used($name) + $used($index)}]
  set region_free($name) [expr {$region_free($name) + $free($index)}]
  if {$free($index) > 0} {
    set density [expr {$used($index) / $free($index)}]
    if {$density > $density_limit && $check_stage eq "placement"} {
      set text [format "density: %s window %.0f %.0f %.0f %.0f at %.1f%%, limit %.0f%%" \
        $name $lx $ly $ux $uy [expr {100 * $density}] [expr {100 * $density_limit}]]
      if {[pending_listed floorplan_density [format %.1f [expr {100 * $density}]]]} {
        puts "Check: listed in pending (floorplan_density): $text"
      } else {
        violation $text
      }
    }
    set region_worst($name) [expr {max($region_worst($name), $density)}]
  }
  incr index
}
foreach region [core_regions] {
  set name [lindex $region 0]
  puts [format "Check: %s density %.1f%%, worst window %.1f%%" $name \
    [expr {100 * $region_used($name) / max(1.0, $region_free($name))}] [expr {100 * $region_worst($name)}]]
}

# Pins: each on its edge and layer, none south
set openings [north_openings]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set group [port_group $name]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    violation "pins: $name is not placed"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    lassign [box_microns $box] lx ly ux uy
    if {$layer ni {met2 met3 met4}} {
      violation "pins: $name on $layer"
    }
    set edge {}
    if {abs($lx - $die_lx) < 0.001} { lappend edge west }
    if {abs($ux - $die_ux) < 0.001} { lappend edge east }
    if {abs($uy - $die_uy) < 0.001} { lappend edge north }
    if {abs($ly - $die_ly) < 0.001} { lappend edge south }
    set expected [dict get {west west east east ahb north middle north scan_in north scan_out north} $group]
    if {$edge ne $expected} {
      violation "pins: $name on edge '$edge' at $lx $ly, planned $expected"
      continue
    }
    if {$expected ne "north"} continue
    set within {}
    foreach opening $openings {
      lassign $opening opening_name o_lx o_ux
      if {$lx >= $o_lx && $ux <= $o_ux} {
        set within $opening_name
      }
    }
    switch $group {
      ahb { set allowed {east_end} }
      middle { set allowed [list [lindex [middle_opening] 0]] }
      default { set allowed [lmap opening $openings { lindex $opening 0 }] }
    }
    if {$within ni $allowed} {
      set place [expr {$within eq {} ? {a macro} : $within}]
      violation "pins: $name at x $lx over $place, planned over $allowed"
    }
  }
}

# Scan chains: traced through the netlist from scan_in to scan_out
# Loads and ports that a net reaches through buffers and inverters, each with its inversion. Hold
# repair puts delay cells into the shift paths of the routed layout, and they count as buffers.
proc buffer_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__(buf|clkbuf|dlygate4sd[0-9]|clkdlybuf4s[0-9]+|dlymetal6s[0-9]s)_[0-9]+$} $master]} {
    return 0
  }
  if {[regexp {__(inv|clkinv)_[0-9]+$} $master]} {
    return 1
  }
  return {}
}

proc reached_loads {net} {
  set loads {}
  set ports {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [list [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [buffer_kind $inst]
      if {$kind eq ""} {
        lappend loads [list $iterm $inverted]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ $kind}]]
        }
      }
    }
  }
  return [list $loads $ports]
}

# Source port of a net through buffers and inverters, with its inversion
proc source_port {net} {
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set kind [buffer_kind $inst]
    if {$kind eq ""} {
      return {}
    }
    set inverted [expr {$inverted ^ $kind}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

if {[file exists $chains_file]} {
  set file [open $chains_file]
  set chain {}
  while {[gets $file line] >= 0} {
    if {[regexp {^chain ([0-9]+) (\S+) ([0-9]+)$} $line -> chain clock length]} {
      set record_length($chain) $length
      set record_names($chain) {}
    } elseif {$chain ne ""} {
      lappend record_names($chain) $line
    }
  }
  close $file
} else {
  violation "scan: no chain record $chains_file"
}

set chain_count [expr {$scan_chains_core + 2}]
set stitched {}
set core_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set planned [expr {$chain == $scan_chain_fs ? "fs" : ($chain == $scan_chain_hclk ? "hclk" : "core")}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    violation "scan: chain $chain has no scan_in net"
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set domains {}
  set complete 0
  while {1} {
    lassign [reached_loads $net] loads ports
    set scan_loads {}
    foreach load $loads {
      if {[[[lindex $load 0] getMTerm] getName] eq "SCD"} {
        lappend scan_loads $load
      }
    }
    if {[llength $scan_loads] > 1} {
      violation "scan: chain $chain forks at net [$net getName] into [llength $scan_loads] scan inputs"
      break
    }
    if {[llength $scan_loads] == 0} {
      set complete [expr {[list "scan_out\[$chain\]" 0] in $ports}]
      break
    }
    lassign [lindex $scan_loads 0] iterm inverted
    set inst [$iterm getInst]
    if {$inverted} {
      violation "scan: chain $chain reaches [$inst getName] inverted"
    }
    if {[dict exists $stitched [$inst getName]]} {
      violation "scan: chain $chain meets [$inst getName] twice"
      break
    }
    if {[string match "${spare_prefix}*" [$inst getName]]} {
      violation "scan: chain $chain holds spare [$inst getName]"
    }
    dict set stitched [$inst getName] $chain
    lappend flops [$inst getName]
    dict set domains [clock_domain $inst] 1
    if {[scan_excluded [$inst getName]]} {
      violation "scan: chain $chain holds [$inst getName], which stays out of scan"
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$complete} {
    violation "scan: chain $chain does not reach scan_out\[$chain\] after [llength $flops] flops"
  }
  if {[dict keys $domains] ne [list $planned]} {
    violation "scan: chain $chain on clocks {[dict keys $domains]}, planned $planned"
  }
  if {$planned eq "core"} {
    lappend core_lengths [llength $flops]
  }
  if {![info exists record_length($chain)]} {
    violation "scan: chain $chain is not in the record"
  } elseif {$record_length($chain) != [llength $flops] || $record_names($chain) ne $flops} {
    violation "scan: chain $chain has [llength $flops] flops,\
      the record $record_length($chain) or another order"
  }
  puts "Check: chain $chain on [dict keys $domains], [llength $flops] flops"
}
if {[llength $core_lengths]} {
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  if {$longest - $shortest > 1} {
    violation "scan: core chains of $shortest to $longest flops, planned equal"
  }
}
# Spare flops and clock gates (specification, "Spare cells") stay out of the chains: their inputs are
# tied until a fix takes one, and a chain through a spare would change the shift paths, the chain
# record and the test patterns of every release that holds it. They are counted and left out.
set scan_flops 0
set plain_flops 0
set spare_registers 0
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    if {[$inst findITerm SCE] ne "NULL"} {
      incr spare_registers
    }
    continue
  }
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" && ![[$inst getMaster] isBlock]} {
    incr scan_flops
    if {![dict exists $stitched [$inst getName]]} {
      violation "scan: [$inst getName] is in no chain"
    }
    if {[source_port [[$inst findITerm SCE] getNet]] ne {scan_en 0}} {
      violation "scan: the scan enable of [$inst getName] does not come from scan_en"
    }
  } elseif {[$inst findITerm SCE] ne "NULL" && [$inst findITerm GCLK] ne "NULL"
            && ![scan_excluded [$inst getName]]} {
    if {[source_port [[$inst findITerm SCE] getNet]] ne {scan_en 0}} {
      violation "scan: the test enable of clock gate [$inst getName] does not come from scan_en"
    }
  } elseif {[scan_twin [[$inst getMaster] getName]] ne "" && ![scan_excluded [$inst getName]]} {
    incr plain_flops
    violation "scan: [$inst getName] is a plain flop"
  }
}
puts "Check: $scan_flops scan flops, [dict size $stitched] in chains"
if {$spare_registers} {
  puts "Check: $spare_registers spare flops and clock gates ($spare_prefix*) left out of the chains"
}

if {[llength $violations]} {
  puts "Check: FAIL, [llength $violations] violations"
  exit 1
}
puts "Check: PASS"
exit 0

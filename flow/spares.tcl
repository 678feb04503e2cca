# Spare cells on release 1.1's routed database (specification, "Spare cells"): decap and fill
# leave, every start cell is locked, islands of the plan's mix go to free sites around points of
# the island grid, which is computed from the floorplan's regions and the registers' places, and
# only their tie nets are routed. The final stage puts decap and fill back.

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
read_db [flow_env FLOW_RELEASED_DB $flow_root/build/eco1/flow/6_final.odb]
read_scenes
read_scenes_propagated
set_mode func
set block [ord::get_db_block]
set prefix $results_dir/5_eco

proc instance_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $table
}

proc register_master {master} {
  return [regexp {__(s?e?df|s?dlclkp)} [$master getName]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Decap and fill leave; the final stage puts them back in the sites that are still free
set spacers 0
foreach inst [$block getInsts] {
  if {[lsearch -exact [concat $decap_cells $fill_cells] [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr spacers
  }
}
puts "Spares: $spacers decap and fill cells removed"
set before [instance_table]
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    error "the start database already holds $spare_prefix instances"
  }
}

# Island contents and area
set island_area 0.0
set island_cells 1
foreach entry $spare_mix {
  lassign $entry kind master_name count level
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name is not in the libraries"
  }
  set island_area [expr {$island_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr island_cells $count
}
set tie [[ord::get_db] findMaster $spare_tie_master]
set island_area [expr {$island_area + [microns [$tie getWidth]] * [microns [$tie getHeight]]}]
puts [format "Spares: an island holds %d cells, tie included, of %.2f um2" $island_cells $island_area]

# Registers of the start layout and the floorplan's regions
set registers {}
foreach inst [$block getInsts] {
  if {[register_master [$inst getMaster]]} {
    lappend registers [list [$inst getName] {*}[inst_centre $inst]]
  }
}
puts "Spares: [llength $registers] registers in the start layout"
set regions [core_regions]

# The windows of the floorplan check (about 100 um over the channel and the ends, each gap whole),
# with the area of their rows and of the cells whose centre lies in them
set windows {}
set window_regions {}
foreach region $regions {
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
  lappend window_regions [list $lx $ly $ux $uy $width $height $columns $rows [llength $windows]]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set w_lx [expr {$lx + $column * $width}]
      set w_ly [expr {$ly + $row * $height}]
      lappend windows [list $name $w_lx $w_ly [expr {$w_lx + $width}] [expr {$w_ly + $height}]]
    }
  }
}
# Index of the window that holds a point, -1 outside every region
proc window_of {x y} {
  foreach entry $::window_regions {
    lassign $entry lx ly ux uy width height columns rows base
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      set column [expr {min($columns - 1, int(($x - $lx) / $width))}]
      set row [expr {min($rows - 1, int(($y - $ly) / $height))}]
      return [expr {$base + $column * $rows + $row}]
    }
  }
  return -1
}
set index 0
foreach window $windows {
  set used($index) 0.0
  set free($index) 0.0
  incr index
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set r_lx [microns [$box xMin]]
  set r_ly [microns [$box yMin]]
  set r_ux [microns [$box xMax]]
  set r_uy [microns [$box yMax]]
  set index 0
  foreach window $windows {
    lassign $window name lx ly ux uy
    set dx [expr {min($r_ux, $ux) - max($r_lx, $lx)}]
    set dy [expr {min($r_uy, $uy) - max($r_ly, $ly)}]
    if {$dx > 0 && $dy > 0} {
      set free($index) [expr {$free($index) + $dx * $dy}]
    }
    incr index
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  lassign [inst_centre $inst] x y
  set index [window_of $x $y]
  if {$index >= 0} {
    set box [$inst getBBox]
    set used($index) [expr {$used($index) + [microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
  }
}
set index 0
foreach window $windows {
  set used_before($index) $used($index)
  incr index
}

# The island grid: rows along the channel and columns in each end, at pitches that keep every
# point of the region within the reach of a grid point, less the spread of an island's cells
set grid {}
foreach region $regions {
  lassign $region name lx ly ux uy
  set width [expr {$ux - $lx}]
  set height [expr {$uy - $ly}]
  if {$name eq "channel"} {
    set rows $spare_channel_rows
    set half_y [expr {$height / (2.0 * $rows)}]
    set columns [expr {int(ceil($width / (2.0 * ($spare_reach - $spare_spread - $half_y))))}]
  } elseif {$name in {west_end east_end}} {
    set columns $spare_end_columns
    set half_x [expr {$width / (2.0 * $columns)}]
    set rows [expr {int(ceil($height / (2.0 * ($spare_reach - $spare_spread - $half_x))))}]
  } else {
    continue
  }
  puts [format "Spares: %s grid %d x %d, pitch %.1f x %.1f um" $name $columns $rows \
    [expr {$width / $columns}] [expr {$height / $rows}]]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      lappend grid [list grid $name [expr {$lx + $width * (2 * $column + 1) / (2.0 * $columns)}] \
        [expr {$ly + $height * (2 * $row + 1) / (2.0 * $rows)}]]
    }
  }
}

# Gaps: points at the middle of the gap's width, as many along it as the reach needs, kept where a
# register of the gap lies beyond the reach of every grid point
set gap_points {}
foreach region $regions {
  lassign $region name lx ly ux uy
  if {![string match gap_* $name]} continue
  set half_x [expr {($ux - $lx) / 2.0}]
  set count [expr {int(ceil(($uy - $ly) / (2.0 * ($spare_reach - $half_x))))}]
  set points {}
  for {set row 0} {$row < $count} {incr row} {
    lappend points [list [expr {$lx + $half_x}] [expr {$ly + ($uy - $ly) * (2 * $row + 1) / (2.0 * $count)}]]
  }
  set needed {}
  foreach register $registers {
    lassign $register register_name x y
    if {$x < $lx || $x >= $ux || $y < $ly || $y >= $uy} continue
    set reached 0
    foreach point $grid {
      if {[distance [list $x $y] [lrange $point 2 3]] <= $spare_reach} {
        set reached 1
        break
      }
    }
    if {$reached} continue
    set best -1
    set best_distance 1e30
    set index 0
    foreach point $points {
      set d [distance [list $x $y] $point]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    if {$best ni $needed} {
      lappend needed $best
    }
  }
  foreach index [lsort -integer $needed] {
    lappend gap_points [list gap $name {*}[lindex $points $index]]
  }
}
puts "Spares: [llength $gap_points] gap islands for registers out of the grid's reach"

# Extra islands at the register centroids of the groups where fixes are likeliest
set dense_points {}
foreach group $spare_dense_groups {
  lassign $group group_name prefixes
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach register $registers {
    lassign $register register_name x y
    foreach group_prefix $prefixes {
      if {[string first $group_prefix $register_name] == 0} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "dense group $group_name matches no register"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set region_name {}
  foreach region $regions {
    lassign $region name lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      set region_name $name
    }
  }
  puts [format "Spares: dense group %s, %d registers, centroid %.1f %.1f (%s)" $group_name $count $x $y $region_name]
  lappend dense_points [list dense:$group_name $region_name $x $y]
}

# An island's point takes its window if the island keeps it within the limit; otherwise the island
# moves to the nearest point of the nearest window that does
proc window_point {x y} {
  global windows used free island_area spare_window_limit
  set index [window_of $x $y]
  if {$index >= 0 && $free($index) > 0 && ($used($index) + $island_area) <= $spare_window_limit * $free($index)} {
    return [list $x $y $index 0.0]
  }
  set best -1
  set best_distance 1e30
  set candidate 0
  foreach window $windows {
    lassign $window name lx ly ux uy
    if {$free($candidate) > 0 && ($used($candidate) + $island_area) <= $spare_window_limit * $free($candidate)} {
      set margin [expr {min(30.0, ($ux - $lx) / 2.0, ($uy - $ly) / 2.0)}]
      set cx [expr {min(max($x, $lx + $margin), $ux - $margin)}]
      set cy [expr {min(max($y, $ly + $margin), $uy - $margin)}]
      set d [distance [list $x $y] [list $cx $cy]]
      if {$d < $best_distance} {
        set best $candidate
        set best_distance $d
        set best_point [list $cx $cy]
      }
    }
    incr candidate
  }
  if {$best < 0} {
    error "no window takes an island near $x $y"
  }
  return [list {*}$best_point $best $best_distance]
}

# The cells of an island, laid out in short rows around its point; every input on the tie's LO
# output, outputs open
proc create_island {name x y} {
  global block tie spare_mix row_height
  set row_width 16.0
  set tie_inst [odb::dbInst_create $block $tie ${name}_tie]
  set net [odb::dbNet_create $block ${name}_tie_lo]
  $net setSigType SIGNAL
  [$tie_inst findITerm LO] connect $net
  set cells [list $tie_inst]
  foreach entry $spare_mix {
    lassign $entry kind master_name count level
    if {$level ne "LO"} {
      error "spare $kind: tie level $level is not in the plan's tie scheme"
    }
    set master [[ord::get_db] findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$copy]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $net
        }
      }
      lappend cells $inst
      lappend ::spares $inst
    }
  }
  lappend ::tie_nets [$net getName]
  set cx [expr {$x - $row_width / 2.0}]
  set cy [expr {$y - $row_height}]
  set line_x $cx
  foreach inst $cells {
    set width [microns [[$inst getMaster] getWidth]]
    if {$line_x + $width > $cx + $row_width} {
      set line_x $cx
      set cy [expr {$cy + $row_height}]
    }
    $inst setLocation [dbu $line_x] [dbu $cy]
    $inst setPlacementStatus PLACED
    set line_x [expr {$line_x + $width}]
  }
}

# Legalization of the new islands with every other cell locked, start cells and earlier spares
proc legalize_new {new_names} {
  global block tie_master
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[regexp "^(${::spare_prefix}i\[0-9\]+)_" [$inst getName] -> island] && $island in $new_names} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -masters $tie_master -left 1 -right 1
  detailed_placement
  check_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
}

# Registers without a spare of some kind within the reach, by cell centres: {name x y {kinds}}
proc reach_misses {} {
  global registers spares spare_reach spare_mix spare_prefix
  array set bins {}
  set kinds {}
  foreach entry $spare_mix {
    lappend kinds [lindex $entry 0]
  }
  foreach inst $spares {
    if {![regexp "^${spare_prefix}i\[0-9\]+_(.+)_\[0-9\]+\$" [$inst getName] -> kind]} continue
    lassign [inst_centre $inst] x y
    lappend bins($kind,[expr {int($x / 100.0)}],[expr {int($y / 100.0)}]) $x $y
  }
  set reach_bins [expr {int(ceil($spare_reach / 100.0))}]
  set misses {}
  foreach register $registers {
    lassign $register name x y
    set bx [expr {int($x / 100.0)}]
    set by [expr {int($y / 100.0)}]
    set missing {}
    foreach kind $kinds {
      set found 0
      for {set i [expr {$bx - $reach_bins}]} {$i <= $bx + $reach_bins && !$found} {incr i} {
        for {set j [expr {$by - $reach_bins}]} {$j <= $by + $reach_bins && !$found} {incr j} {
          if {![info exists bins($kind,$i,$j)]} continue
          foreach {sx sy} $bins($kind,$i,$j) {
            if {abs($sx - $x) + abs($sy - $y) <= $spare_reach} {
              set found 1
              break
            }
          }
        }
      }
      if {!$found} {
        lappend missing $kind
      }
    }
    if {[llength $missing]} {
      lappend misses [list $name $x $y $missing]
    }
  }
  return $misses
}

proc add_islands {points} {
  global islands spare_prefix used island_area
  set names {}
  foreach point $points {
    lassign $point kind region_name x y
    lassign [window_point $x $y] px py index moved
    if {$moved > 0} {
      puts [format "Spares: island %d (%s) moves %.1f um from %.1f %.1f to %.1f %.1f, beside a full window" \
        [llength $islands] $kind $moved $x $y $px $py]
    }
    set used($index) [expr {$used($index) + $island_area}]
    set name [format "%si%03d" $spare_prefix [llength $islands]]
    lappend islands [list $name $kind $region_name $px $py $index]
    create_island $name $px $py
    lappend names $name
  }
  legalize_new $names
  return $names
}

set islands {}
set spares {}
set tie_nets {}
global_route -start_incremental
add_islands [concat $grid $gap_points $dense_points]
puts "Spares: [llength $islands] islands of the grid, gaps and groups"

# Legalized cells stand up to tens of um from their island's point, so registers near the edge of
# an island's reach can miss a kind. Each round puts an island at the centroid of the missed
# registers near the first one left, and legalizes the new islands alone.
set repair_margin 60.0
for {set round 1} {$round <= 4} {incr round} {
  set misses [reach_misses]
  puts "Spares: reach round $round, [llength $misses] registers miss a kind within $spare_reach um"
  if {![llength $misses]} break
  if {$round == 4} {
    error "[llength $misses] registers still miss a spare kind within $spare_reach um, the first [lindex $misses 0]"
  }
  set points {}
  set left [lsort -real -index 1 $misses]
  while {[llength $left]} {
    lassign [lindex $left 0] first_name first_x first_y
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach miss $left {
      lassign $miss name x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $spare_reach - $repair_margin} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    set point [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set region_name {}
    foreach region $regions {
      lassign $region name lx ly ux uy
      if {[lindex $point 0] >= $lx && [lindex $point 0] < $ux && [lindex $point 1] >= $ly && [lindex $point 1] < $uy} {
        set region_name $name
      }
    }
    lappend points [list reach $region_name {*}$point]
    set rest {}
    foreach miss $left {
      lassign $miss name x y
      if {[distance [list $x $y] $point] > $spare_reach - $repair_margin} {
        lappend rest $miss
      }
    }
    set left $rest
  }
  puts "Spares: round $round adds [llength $points] islands"
  add_islands $points
}
puts "Spares: [llength $islands] islands, [expr {[llength $islands] * $island_cells}] cells"
puts "Spares: [llength $spares] spare cells, [llength $islands] tie cells, [llength $tie_nets] tie nets"

# Spares and ties are dont_touch, so that no later repair sizes, moves or buffers them
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_connect
global_route -end_incremental

detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -droute_end_iter $droute_end_iteration -output_drc $prefix.drc.rpt -verbose 1
if {[repair_antennas $antenna_diode -ratio_margin $antenna_margin]} {
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter $droute_end_iteration -output_drc $prefix.drc.rpt -verbose 1
}
check_antennas -report_file $prefix.antenna.txt

write_extracted_slack_table ${prefix}_slack.txt "Spares"
write_db $prefix.odb
write_stage_report ${prefix}_checks.txt $prefix.drc.rpt

# Cells added, removed, resized and moved against the start database, fill and decap aside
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

# The islands as placed: name, kind, region, point and the centre of its placed cells; and the
# windows that took an island, before and after (cells by centre, decap and fill aside)
set placed_cells [dict create]
set file [open $results_dir/spare_islands.txt w]
puts $file "# island kind region point_x point_y placed_x placed_y (um); written by flow/spares.tcl"
foreach inst [$block getInsts] {
  if {[regexp "^(${spare_prefix}i\\d+)_" [$inst getName] -> island_name]} {
    lassign [inst_centre $inst] ix iy
    dict lappend placed_cells $island_name [list $ix $iy]
  }
}
foreach island $islands {
  lassign $island name kind region_name x y
  set sum_x 0.0
  set sum_y 0.0
  set points [dict get $placed_cells $name]
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  puts $file [format "%s %s %s %.1f %.1f %.1f %.1f" $name $kind $region_name $x $y \
    [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
close $file
set index 0
foreach window $windows {
  set used($index) 0.0
  incr index
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  if {[lsearch -exact $antenna_diode [[$inst getMaster] getName]] >= 0 && ![dict exists $before [$inst getName]]} {
    puts "Spares: antenna diode [$inst getName] added"
  }
  lassign [inst_centre $inst] x y
  set index [window_of $x $y]
  if {$index >= 0} {
    set box [$inst getBBox]
    set used($index) [expr {$used($index) + [microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
  }
}
set file [open $results_dir/spare_windows.txt w]
puts $file "# window region lx ly ux uy density_before density_after (cells by centre, decap and fill aside); written by flow/spares.tcl"
set index 0
foreach window $windows {
  if {abs($used($index) - $used_before($index)) > 0.01} {
    puts $file [format "%d %s %.1f %.1f %.1f %.1f %.1f%% %.1f%%" $index {*}$window \
      [expr {100 * $used_before($index) / $free($index)}] [expr {100 * $used($index) / $free($index)}]]
  }
  incr index
}
close $file
puts "Spares: [expr {[clock seconds] - $start}] s"

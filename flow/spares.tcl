# Spare islands (specification, "Floorplan", "Spare cells"), added to the stitched placement before
# repair, so that the router wires their ties with the rest

source $flow_root/flow/spare_plan.tcl

proc spare_register {master} {
  return [regexp {__(s?e?df|dl[rx]|s?dlclkp|lpflow_inputisolatch)} [$master getName]]
}

proc spare_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Registers of the design, spares aside: {name x y} in um
proc spare_design_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${::spare_prefix}*" [$inst getName]]} continue
    if {[spare_register [$inst getMaster]]} {
      lappend registers [list [$inst getName] {*}[microns_point [inst_centre $inst]]]
    }
  }
  return $registers
}

proc spare_region_of {x y} {
  set found {}
  foreach region [core_regions] {
    lassign $region name lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      set found $name
    }
  }
  return $found
}

# A point over a macro moves to the nearest place in a region, 10 um inside its edge
proc spare_region_point {kind x y} {
  set region [spare_region_of $x $y]
  if {$region ne ""} {
    return [list $kind $region $x $y]
  }
  set best {}
  foreach candidate [core_regions] {
    lassign $candidate name lx ly ux uy
    set margin [expr {min(10.0, ($ux - $lx) / 2.0, ($uy - $ly) / 2.0)}]
    set point_x [expr {min(max($x, $lx + $margin), $ux - $margin)}]
    set point_y [expr {min(max($y, $ly + $margin), $uy - $margin)}]
    set distance [spare_distance [list $x $y] [list $point_x $point_y]]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $name $point_x $point_y]
    }
  }
  lassign $best distance region point_x point_y
  puts [format "Spares: %s point %.1f %.1f lies over a macro, moved %.1f um into %s" $kind $x $y $distance $region]
  return [list $kind $region $point_x $point_y]
}

# Island grid
# Rows along the channel and columns in each end, at pitches that keep every point of the region
# within the reach of a grid point, less the spread of an island's cells
proc spare_grid_points {} {
  set points {}
  foreach region [core_regions] {
    lassign $region name lx ly ux uy
    set width [expr {$ux - $lx}]
    set height [expr {$uy - $ly}]
    if {$name eq "channel"} {
      set rows $::spare_channel_rows
      set half_y [expr {$height / (2.0 * $rows)}]
      set columns [expr {int(ceil($width / (2.0 * ($::spare_reach - $::spare_spread - $half_y))))}]
    } elseif {$name in {west_end east_end}} {
      set columns $::spare_end_columns
      set half_x [expr {$width / (2.0 * $columns)}]
      set rows [expr {int(ceil($height / (2.0 * ($::spare_reach - $::spare_spread - $half_x))))}]
    } else {
      continue
    }
    puts [format "Spares: %s grid %d x %d, pitch %.1f x %.1f um" $name $columns $rows \
      [expr {$width / $columns}] [expr {$height / $rows}]]
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        lappend points [list grid $name [expr {$lx + $width * (2 * $column + 1) / (2.0 * $columns)}] \
          [expr {$ly + $height * (2 * $row + 1) / (2.0 * $rows)}]]
      }
    }
  }
  return $points
}

# Macro gaps
# Points down the middle of each gap, as many as the reach needs, kept only where a register of the
# gap lies beyond the reach of every grid point
proc spare_gap_points {registers grid} {
  set kept {}
  foreach region [core_regions] {
    lassign $region name lx ly ux uy
    if {![string match gap_* $name]} continue
    set half_x [expr {($ux - $lx) / 2.0}]
    set count [expr {int(ceil(($uy - $ly) / (2.0 * ($::spare_reach - $half_x))))}]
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
        if {[spare_distance [list $x $y] [lrange $point 2 3]] <= $::spare_reach} {
          set reached 1
          break
        }
      }
      if {$reached} continue
      set distances [lmap point $points { spare_distance [list $x $y] $point }]
      set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      if {$nearest ni $needed} {
        lappend needed $nearest
      }
    }
    foreach index [lsort -integer $needed] {
      lappend kept [list gap $name {*}[lindex $points $index]]
    }
  }
  return $kept
}

# Register centroids of the groups where late fixes are likeliest
proc spare_group_points {registers} {
  set points {}
  foreach group $::spare_dense_groups {
    lassign $group group_name prefixes
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach register $registers {
      lassign $register name x y
      foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
          break
        }
      }
    }
    if {$count == 0} {
      error "spare group $group_name matches no register"
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    puts [format "Spares: group %s, %d registers, centroid %.1f %.1f" $group_name $count $x $y]
    lappend points [spare_region_point group:$group_name $x $y]
  }
  return $points
}

# Island cells
# The tie cell and the mix in short rows around the point, every input on the tie's LO net and every
# output open
proc spare_island {name x y} {
  set block [ord::get_db_block]
  set tie [[ord::get_db] findMaster $::spare_tie_master]
  set tie_inst [odb::dbInst_create $block $tie ${name}_tie]
  set net [odb::dbNet_create $block ${name}_tie_lo]
  $net setSigType SIGNAL
  [$tie_inst findITerm LO] connect $net
  set cells [list $tie_inst]
  foreach entry $::spare_mix {
    lassign $entry kind master_name count level
    if {$level ne "LO"} {
      error "spare $kind: tie level $level, the islands tie every input LO"
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare master $master_name is not in the libraries"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$copy]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $net
        }
      }
      lappend cells $inst
    }
  }
  # Rows of 16 um upwards from the point, then the whole island shifted so that its cells' mean
  # centre is the point
  set row_width 16.0
  set line_x 0.0
  set line_y 0.0
  set places {}
  foreach inst $cells {
    set width [microns [[$inst getMaster] getWidth]]
    if {$line_x + $width > $row_width} {
      set line_x 0.0
      set line_y [expr {$line_y + $::row_height}]
    }
    lappend places [list $line_x $line_y [expr {$line_x + $width / 2.0}] [expr {$line_y + $::row_height / 2.0}]]
    set line_x [expr {$line_x + $width}]
  }
  set shift_x [expr {$x - [tcl::mathop::+ {*}[lmap place $places { lindex $place 2 }]] / [llength $places]}]
  set shift_y [expr {$y - [tcl::mathop::+ {*}[lmap place $places { lindex $place 3 }]] / [llength $places]}]
  foreach inst $cells place $places {
    $inst setLocation [dbu [expr {[lindex $place 0] + $shift_x}]] [dbu [expr {[lindex $place 1] + $shift_y}]]
    $inst setPlacementStatus PLACED
  }
}

proc spare_island_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${::spare_prefix}i\[0-9\]+_tie\$" [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# New islands at {kind region x y} points, numbered on from the last one. They are legalized into
# the free sites around their points with every other cell locked, and then stay FIRM, so that no
# later spreading moves them. An island is tied to nothing but itself, and the incremental spreading
# of repair carried whole islands off by 118 um on average and up to 567 um, so that 2,376 registers
# missed a kind.
proc add_spare_islands {points} {
  set block [ord::get_db_block]
  set names {}
  set number [spare_island_count]
  foreach point $points {
    lassign $point kind region x y
    set name [format "%si%03d" $::spare_prefix $number]
    spare_island $name $x $y
    puts [format "Spares: %s (%s, %s) at %.1f %.1f" $name $kind $region $x $y]
    lappend ::spare_islands [list $name $kind $region $x $y]
    lappend names $name
    incr number
  }
  hold_spares $names

  set status {}
  set new {}
  foreach inst [$block getInsts] {
    if {[regexp "^(${::spare_prefix}i\[0-9\]+)_" [$inst getName] -> island] && $island in $names} {
      lappend new $inst
      continue
    }
    lappend status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -masters $::tie_master -left 1 -right 1
  detailed_placement
  foreach {inst placement} $status {
    $inst setPlacementStatus $placement
  }
  foreach inst $new {
    $inst setPlacementStatus FIRM
  }
  check_placement
  return $names
}

# Gates, buffers, ties and tie nets are dont_touch, so that repair neither sizes nor buffers them
# and the tie repair leaves the islands' ties alone. The spare flops and the clock gate are left
# free, because the tree builder stops at a dont_touch register (ODB-0370); the count check after
# each stage (flow/spare_count.tcl) catches a repair that takes one.
proc hold_spares {islands} {
  set insts {}
  set nets {}
  foreach island $islands {
    lappend nets ${island}_tie_lo
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[string first ${island}_ $name] != 0} continue
      if {[spare_register [$inst getMaster]]} continue
      lappend insts $name
    }
  }
  set_dont_touch $nets
  set_dont_touch $insts
}

# The islands as placed: point and the mean centre of the legalized cells
proc write_island_record {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^(${::spare_prefix}i\[0-9\]+)_" [$inst getName] -> island]} {
      dict lappend places $island [microns_point [inst_centre $inst]]
    }
  }
  set file [open $::results_dir/spare_islands.txt w]
  puts $file "# island kind region point_x point_y placed_x placed_y (um); written by the placement stage (flow/spares.tcl)"
  foreach island $::spare_islands {
    lassign $island name kind region x y
    set cells [dict get $places $name]
    set placed_x [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 0 }]] / [llength $cells]}]
    set placed_y [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 1 }]] / [llength $cells]}]
    puts $file [format "%s %s %s %.1f %.1f %.1f %.1f" $name $kind [expr {$region eq "" ? "-" : $region}] \
      $x $y $placed_x $placed_y]
  }
  close $file
}

# The spares and their masters, which the count check of each later stage compares with
proc write_spare_record {} {
  set file [open $::results_dir/spare_cells.txt w]
  puts $file "# spare or tie instance, master; written by the placement stage (flow/spares.tcl)"
  set count 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                  [[ord::get_db_block] getInsts]] {
    if {[string match "${::spare_prefix}*" [$inst getName]]} {
      puts $file "[$inst getName] [[$inst getMaster] getName]"
      incr count
    }
  }
  close $file
  return $count
}

# Islands of the grid, the gaps and the groups on the stitched placement
proc place_spare_islands {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${::spare_prefix}*" [$inst getName]]} {
      error "the stitched database already holds $::spare_prefix instances"
    }
  }
  set ::spare_islands {}
  set registers [spare_design_registers]
  set grid [spare_grid_points]
  set gaps [spare_gap_points $registers $grid]
  set groups [spare_group_points $registers]
  add_spare_islands [concat $grid $gaps $groups]
  set cells [write_spare_record]
  puts [format "Spares: %d islands (%d grid, %d gap, %d group), %d cells, for %d registers" \
    [spare_island_count] [llength $grid] [llength $gaps] [llength $groups] $cells [llength $registers]]
}

# Registers without a spare of some kind within limit, by cell centres: {name x y {kinds}}
proc spare_reach_misses {limit} {
  array set bins {}
  set kinds [lmap entry $::spare_mix { lindex $entry 0 }]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^${::spare_prefix}i\[0-9\]+_(.+)_\[0-9\]+\$" [$inst getName] -> kind]} continue
    lassign [microns_point [inst_centre $inst]] x y
    lappend bins($kind,[expr {int($x / 100.0)}],[expr {int($y / 100.0)}]) $x $y
  }
  set span [expr {int(ceil($limit / 100.0))}]
  set misses {}
  foreach register [spare_design_registers] {
    lassign $register name x y
    set bin_x [expr {int($x / 100.0)}]
    set bin_y [expr {int($y / 100.0)}]
    set missing {}
    foreach kind $kinds {
      set found 0
      for {set i [expr {$bin_x - $span}]} {$i <= $bin_x + $span && !$found} {incr i} {
        for {set j [expr {$bin_y - $span}]} {$j <= $bin_y + $span && !$found} {incr j} {
          if {![info exists bins($kind,$i,$j)]} continue
          foreach {spare_x spare_y} $bins($kind,$i,$j) {
            if {abs($spare_x - $x) + abs($spare_y - $y) <= $limit} {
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

# Reach on the legal placement
# Later stages move the registers a little, so the reach is held here to the plan's reach less a
# margin. Each round puts an island at the centroid of the missed registers near the westmost one
# left and measures again.
proc repair_spare_reach {} {
  set limit [expr {$::spare_reach - $::spare_stage_margin}]
  set gather [expr {$::spare_reach - $::spare_gather_margin}]
  for {set round 1} {$round <= $::spare_reach_rounds} {incr round} {
    set misses [spare_reach_misses $limit]
    puts [format "Spares: reach round %d, %d registers miss a kind within %.1f um" $round [llength $misses] $limit]
    if {![llength $misses]} break
    if {$round == $::spare_reach_rounds} {
      error "[llength $misses] registers still miss a spare kind within $limit um, the first [lindex $misses 0]"
    }
    set points {}
    set left [lsort -real -index 1 $misses]
    while {[llength $left]} {
      lassign [lindex $left 0] first_name first_x first_y
      set near [lmap miss $left {
        expr {[spare_distance [lrange $miss 1 2] [list $first_x $first_y]] <= $gather ? $miss : [continue]}
      }]
      set x [expr {[tcl::mathop::+ {*}[lmap miss $near { lindex $miss 1 }]] / double([llength $near])}]
      set y [expr {[tcl::mathop::+ {*}[lmap miss $near { lindex $miss 2 }]] / double([llength $near])}]
      lappend points [spare_region_point reach $x $y]
      set left [lmap miss $left {
        expr {[spare_distance [lrange $miss 1 2] [list $x $y]] > $gather ? $miss : [continue]}
      }]
    }
    add_spare_islands $points
  }
  set cells [write_spare_record]
  write_island_record
  puts "Spares: [spare_island_count] islands, $cells spare and tie cells after the reach rounds"
}

# Floorplan: outline, macros, pins, taps, power grid and scan flops

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/procs.tcl
set_thread_count $thread_count

read_design_views
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Cell area: as synthesized, and with the flops that the scan swap replaces at their twins' area
set cell_area 0.0
set scan_cell_area 0.0
set cell_count 0
set swap_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set twin [scan_twin [$master getName]]
  set scan_area $area
  if {$twin ne "" && ![scan_excluded [$inst getName]]} {
    set scan_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    incr swap_count
  }
  set cell_area [expr {$cell_area + $area}]
  set scan_cell_area [expr {$scan_cell_area + $scan_area}]
  incr cell_count
}

# Cells that layout adds: the scan_en tree, a buffer for each leaf cluster and about a fifth more
# above them, and the repair at its measured share
set tree_master [[ord::get_db] findMaster $scan_buffer_master]
set tree_area [expr {1.2 * $swap_count / $scan_tree_leaf_fanout * \
  [microns [$tree_master getWidth]] * [microns [$tree_master getHeight]]}]
set repair_area [expr {($repair_growth + $spare_growth) * $scan_cell_area}]
set banks [sram_instances]
if {[llength $banks] != 2 * $sram_columns} {
  error "expected [expr {2 * $sram_columns}] bank macros, found [llength $banks]"
}

# Outline, as frozen
lassign $die_box_frozen die_lx die_ly die_ux die_uy
lassign $core_box_frozen core_lx core_ly core_ux core_uy
set die_width [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]
set core_rows [expr {round(($core_uy - $core_ly) / $row_height)}]
if {abs($core_rows * $row_height - ($core_uy - $core_ly)) > 1e-6} {
  error "core height [expr {$core_uy - $core_ly}] um is not a whole number of rows"
}
set north_edge [expr {$core_uy - $sram_north_drop}]
set south_edge [expr {$core_ly + $sram_height}]
set channel_height [expr {$north_edge - $sram_height - $south_edge}]

puts [format "Floorplan: %d cells, cell area %.0f um2 synthesized, %.0f um2 with scan flops" \
  $cell_count $cell_area $scan_cell_area]
puts [format "Floorplan: scan_en tree %.0f um2, repair %.0f um2" $tree_area $repair_area]
puts [format "Floorplan: macro area %.0f um2" $macro_area]
puts [format "Floorplan: die %.2f x %.2f um, area %.0f um2, aspect %.3f" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "Floorplan: core %.2f %.2f %.2f %.2f, %d rows, channel height %.2f um" \
  $core_lx $core_ly $core_ux $core_uy $core_rows $channel_height]
puts [format "Floorplan: macro top edges %.2f and %.2f um, %.2f and %.2f above a multiple of %.1f" \
  $south_edge $north_edge [expr {fmod($south_edge, 6.9)}] [expr {fmod($north_edge, 6.9)}] 6.9]

initialize_floorplan -site $site_name \
  -die_area [list $die_lx $die_ly $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $tracks_tcl

# Macros
set gap [snap $column_gap $site_width]
set gap_middle [snap $middle_gap $site_width]
set span [expr {$sram_columns * $sram_width + ($sram_columns - 2) * $gap + $gap_middle}]
set column_x [expr {$core_lx + [snap [expr {($core_ux - $core_lx - $span) / 2.0}] $site_width]}]
set column_lx {}
for {set column 0} {$column < $sram_columns} {incr column} {
  lappend column_lx $column_x
  set column_x [expr {$column_x + $sram_width + ($column == $sram_columns / 2 - 1 ? $gap_middle : $gap)}]
}
foreach entry $banks {
  lassign $entry inst slot bank
  lassign [sram_slot_place $slot $bank] column row
  set x [lindex $column_lx $column]
  if {$row eq "north"} {
    set y [expr {$north_edge - $sram_height}]
    set orient R0
  } else {
    set y $core_ly
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  puts [format "Floorplan: %s column %d %s %s at %.2f %.2f" [$inst getName] $column $row \
    [expr {$orient eq "R0" ? "N" : "FS"}] $x $y]
}
puts [format "Floorplan: macro span %.2f um from x %.2f, gaps %.2f and %.2f um" \
  $span [lindex $column_lx 0] $gap $gap_middle]

# Pins
# Release 2.0 keeps release 1.3's pins: with a frozen outline DEF they are placed as it gives them,
# and otherwise by group along the edges.
if {$frozen_pins ne ""} {
  puts "Floorplan: [place_frozen_pins $frozen_pins] pins as [file tail $frozen_pins] places them"
} else {
  set groups {west {} east {} ahb {} middle {} scan_in {} scan_out {}}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict lappend groups [port_group [$bterm getName]] [$bterm getName]
  }
  lassign [ahb_region] ahb_lx ahb_ux
  lassign [middle_region] middle_lx middle_ux
  set_io_pin_constraint -pin_names [dict get $groups west] -region left:*
  set_io_pin_constraint -pin_names [dict get $groups east] -region right:*
  set_io_pin_constraint -pin_names [dict get $groups ahb] -region top:$ahb_lx-$ahb_ux
  set_io_pin_constraint -pin_names [dict get $groups middle] -region top:$middle_lx-$middle_ux

  # Scan pins until the chains are ordered: core chains over even strips of the core, the fs chain at
  # the west end and the hclk chain at the east end
  set used_north {}
  set openings [scan_openings]
  for {set chain 0} {$chain < $scan_chains_core + 2} {incr chain} {
    if {$chain == $scan_chain_fs} {
      set x $core_lx
    } elseif {$chain == $scan_chain_hclk} {
      set x $core_ux
    } else {
      set x [expr {$core_lx + ($chain + 0.5) * ($core_ux - $core_lx) / $scan_chains_core}]
    }
    lassign [scan_opening_near $x $openings] name lx ux
    place_north_pin "scan_in\[$chain\]" [north_pin_place $lx $ux used_north]
    place_north_pin "scan_out\[$chain\]" [north_pin_place $lx $ux used_north]
  }

  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude bottom:* -corner_avoidance 20
}

# Taps, also in the short rows of the macro gaps
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# Power grid
source $flow_root/flow/pdn.tcl

# Scan flops
source $flow_root/flow/scan_swap.tcl

# Density by region
# The gaps take the share of the cells that would lift the channel and the ends above the planned
# density; global placement caps them there with blockages.
set region_rows {}
foreach region [core_regions] {
  lassign $region name lx ly ux uy
  dict set region_rows $name 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min([microns [$box xMax]], $ux) - max([microns [$box xMin]], $lx)}]
    set height [expr {min([microns [$box yMax]], $uy) - max([microns [$box yMin]], $ly)}]
    if {$width > 0 && $height > 0} {
      dict set region_rows $name [expr {[dict get $region_rows $name] + $width * $height}]
    }
  }
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_WELLTAP}} {
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set placed_area [expr {$placed_area + $tree_area}]
set repaired_area [expr {$placed_area + $repair_area}]
set main_rows 0.0
set gap_rows 0.0
dict for {name area} $region_rows {
  if {[string match gap_* $name]} {
    set gap_rows [expr {$gap_rows + $area}]
  } else {
    set main_rows [expr {$main_rows + $area}]
  }
}
set gap_share [expr {max(0.0, $repaired_area - $density_plan * $main_rows) / $gap_rows}]
set gap_density [expr {min($gap_density_cap, max($gap_density_floor, ceil(100 * $gap_share) / 100.0))}]
set main_density [expr {($repaired_area - $gap_density * $gap_rows) / $main_rows}]

# Global placement places the cells before repair at the same shares of the regions, so that the
# spreading after repair moves them little
set placement_scale [expr {$placed_area / $repaired_area}]
set placement_gap_density [expr {$gap_density * $placement_scale}]
set placement_main_density [expr {$main_density * $placement_scale}]
puts [format "Floorplan: rows %.0f um2 in the channel and ends, %.0f um2 in the gaps" $main_rows $gap_rows]
puts [format "Floorplan: cells, taps and scan_en tree %.0f um2, %.0f um2 with repair" \
  $placed_area $repaired_area]
puts [format "Floorplan: after repair the gaps are capped at %.0f%%, the channel and ends planned at %.1f%%" \
  [expr {100 * $gap_density}] [expr {100 * $main_density}]]
puts [format "Floorplan: global placement at %.1f%% in the channel and ends, %.1f%% in the gaps" \
  [expr {100 * $placement_main_density}] [expr {100 * $placement_gap_density}]]
if {$main_density > $density_plan + 0.005} {
  puts [format "Floorplan: the channel and ends are planned over %.0f%%, with the gaps at their cap" \
    [expr {100 * $density_plan}]]
}

# Figures for the check
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set file [open $results_dir/floorplan_plan.tcl w]
puts $file "set plan_cell_area $cell_area"
puts $file "set plan_scan_cell_area $scan_cell_area"
puts $file "set plan_macro_area $macro_area"
puts $file "set plan_core_area $core_area"
puts $file "set plan_placed_area $repaired_area"
puts $file "set plan_utilization [expr {$repaired_area / ($core_area - $macro_area)}]"
puts $file "set plan_gap_density $gap_density"
puts $file "set plan_main_density $main_density"
puts $file "set plan_placement_gap_density $placement_gap_density"
puts $file "set plan_placement_main_density $placement_main_density"
foreach entry $banks {
  set inst [lindex $entry 0]
  set place [list {*}[microns_point [$inst getLocation]] [$inst getOrient]]
  puts $file [list set plan_macro([$inst getName]) $place]
}
close $file

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def

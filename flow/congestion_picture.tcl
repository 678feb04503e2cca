# Congestion map of the global routing probe over its layout: all layers, then each signal layer

source [file join [file dirname [info script]] settings.tcl]

set prefix $results_dir/2_3_groute_probe
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $prefix.def

# The map shows overflow only, as a share of each gcell's capacity (100% is twice the capacity). The
# router counts blocked tracks as used, so a plain usage map would colour every macro full.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set tech [[ord::get_db] getTech]
set figures [open $prefix.gcells]
gets $figures
while {[gets $figures line] >= 0} {
  lassign $line name x y capacity usage
  set layer [$tech findLayer $name]
  set overflow [expr {$usage > $capacity ? min(100, round(100.0 * ($usage - $capacity) / max(1, $capacity))) : 0}]
  $grid setCapacity $layer $x $y 100
  $grid setUsage $layer $x $y $overflow
}
close $figures

set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double([$block getDefUnits])}] \
  [expr {[$die yMax] / double([$block getDefUnits])}]]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true}]
gui::set_heatmap Routing DisplayMin 1
gui::set_heatmap Routing DisplayMax 100
gui::set_heatmap Routing ShowLegend 1
foreach layer [list All met1 met2 met3 met4] {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  set image [expr {$layer eq "All" ? "$prefix.png" : "${prefix}_$layer.png"}]
  save_image -area $area -width 3000 {*}$options $image
}

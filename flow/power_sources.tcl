# Feed points of the grid for the sign-off drop analysis: both ends of every met5 strap, where the chip
# joins the lane at its east and west edges

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/procs.tcl

read_db [flow_env FLOW_POWER_DB $results_dir/1_floorplan.odb]
set output [flow_env FLOW_POWER_SOURCES $results_dir/power_sources.toml]
set block [ord::get_db_block]
lassign [die_box] die_lx die_ly die_ux die_uy

set file [open $output w]
# The limits file holds the [power] table, so the project's file takes these as dotted keys ahead
# of its first table.
puts $file "# Feed points: both ends of each met5 strap, at the die's west and east edges"
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      set lx [microns [$box xMin]]
      set ux [microns [$box xMax]]
      set ly [microns [$box yMin]]
      set uy [microns [$box yMax]]
      if {$lx > $die_lx + 0.001 || $ux < $die_ux - 0.001} continue
      set half [expr {($uy - $ly) / 2.0}]
      set y [expr {($ly + $uy) / 2.0}]
      lappend points [format {["met5", %.3f, %.3f]} [expr {$lx + $half}] $y]
      lappend points [format {["met5", %.3f, %.3f]} [expr {$ux - $half}] $y]
    }
  }
  if {[llength $points] == 0} {
    error "net [$net getName] has no met5 strap across the die"
  }
  puts $file "power.sources.[$net getName] = \["
  puts $file "  [join $points ",\n  "],"
  puts $file "\]"
  puts "Power sources: [$net getName] [llength $points] points on [expr {[llength $points] / 2}] met5 straps"
}
close $file

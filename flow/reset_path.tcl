# Recovery path and buffer tree of one reset synchronizer on a placed database, at the slow corner
# with wires estimated from placement and the clocks ideal as at placement, so that the
# delay counts from the launching edge at the synchronizer

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/procs.tcl
set_thread_count $thread_count

set database [flow_env FLOW_RESET_DB $results_dir/2_2_place.odb]
set sync [flow_env FLOW_RESET_SYNC u_rst_fifo_fs]
set mode [flow_env FLOW_RESET_MODE func]
set report [flow_env FLOW_RESET_REPORT $results_dir/reset_path_$sync.txt]

read_liberty $cell_lib
read_liberty $sram_lib
read_db $database
foreach timing_mode $timing_modes {
  set_mode $timing_mode
  read_timing_setup $flow_root/constraints/$timing_mode.sdc
  define_scene ${timing_mode}_slow -mode $timing_mode -liberty [list $cell_lib $sram_lib]
}
estimate_parasitics -placement
set_mode $mode
set block [ord::get_db_block]

proc buffer_master {master} {
  return [regexp {__(clk)?(buf|inv|dlygate)[a-z0-9]*_[0-9]+$} [$master getName]]
}

proc span {values} {
  if {![llength $values]} {
    return "none"
  }
  return [format "x %.1f to %.1f um" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc place_of {inst} {
  return [microns_point [inst_centre $inst]]
}

# The synchronizer's last stage and its output after the test bypass
set last {}
foreach inst [$block getInsts] {
  if {[string match "${sync}.u_sync.stage_last*" [$inst getName]]} {
    lappend last $inst
  }
}
if {[llength $last] != 1} {
  error "reset path: [llength $last] last stages of $sync"
}
set last [lindex $last 0]

# Worst recovery path from the last stage
set paths [find_timing_paths -path_delay max -scenes [get_scenes -modes $mode] \
  -from [get_pins "[get_full_name [get_cells [$last getName]]]/CLK"] -group_path_count 1 -endpoint_path_count 1]
if {[llength $paths] != 1} {
  error "reset path: no timed path from [$last getName]"
}
set path [lindex $paths 0]
set file [open $report w]
puts $file "Reset synchronizer $sync, [file tail $database], mode $mode, [file tail $cell_lib], placement parasitics"
puts $file ""
puts $file [format "%-60s %-28s %9s %9s %9s" pin cell "x (um)" "y (um)" "at (ns)"]
set buffers 0
set xs {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set arrival [get_property $point arrival]
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL"} {
    error "reset path: pin [get_full_name $pin] is not in the database"
  }
  set inst [$iterm getInst]
  lassign [place_of $inst] x y
  lappend xs $x
  if {[$iterm isOutputSignal] && [buffer_master [$inst getMaster]]} {
    incr buffers
  }
  puts $file [format "%-60s %-28s %9.1f %9.1f %9.3f" [get_full_name $pin] \
    [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] $x $y $arrival]
}
set delay [expr {[get_property $path arrival] - $expected_insertion}]
set slack [get_property $path slack]
set endpoint [get_full_name [get_property $path endpoint]]

# The tree: buffers from the last stage through the test bypass mux down to the first other cells
set queue [list [net_of [$last findITerm Q]]]
set tree {}
set loads {}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[$net getName] in $seen} continue
  lappend seen [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![buffer_master $master] && ![string match *__mux2* [$master getName]]} {
      lappend loads $inst
      continue
    }
    if {[buffer_master $master]} {
      lappend tree $inst
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
set tree_xs [lmap inst $tree { lindex [place_of $inst] 0 }]
set load_xs [lmap inst $loads { lindex [place_of $inst] 0 }]
lassign [place_of $last] sync_x sync_y

puts $file ""
puts $file [format "Path: %d buffers, %s, %.3f ns from the clock edge, slack %.3f ns, to %s" \
  $buffers [span $xs] $delay $slack $endpoint]
puts $file [format "Tree: %d buffers, %s; %d loads, %s; last stage at %.1f %.1f um" \
  [llength $tree] [span $tree_xs] [llength $loads] [span $load_xs] $sync_x $sync_y]
close $file
puts [exec tail -n 2 $report]

# Clock-path slew check: every pin of the clock network against the SDCs' clock-path slew limit
# (constraints, "Slew limit"), in every timing mode, at one corner a session on that corner's
# parasitics of the final layout. The limit is read from the timer, so that the check follows the
# SDC. Exits 1 on a pin over the limit or on anything that it cannot measure.

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/settings_route.tcl
source $flow_root/flow/procs.tcl
source $flow_root/flow/scenes.tcl
set_thread_count $thread_count

set database [flow_env FLOW_CHECK_SLEW_DB $results_dir/6_final.odb]
set corner [flow_env FLOW_CHECK_SLEW_CORNER ss_100C_1v60]
set spef_file [flow_env FLOW_CHECK_SLEW_SPEF ""]
set report_file [flow_env FLOW_CHECK_SLEW_REPORT $results_dir/6_final_clock_slew_$corner.txt]
set listed [flow_env FLOW_CHECK_SLEW_LISTED 10]

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "Clock slew check: MISS $text"
}

# One corner: its cell library and the bank macro's view
set corner_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {![file readable $corner_lib]} {
  error "no Liberty for corner $corner"
}
if {$spef_file eq "" || ![file readable $spef_file]} {
  error "no SPEF '$spef_file' to read"
}
set corner_libs [dict create $corner [list $corner_lib $sram_lib]]
read_liberty $corner_lib
read_liberty $sram_lib
read_db $database
read_scenes

set capture [file join $results_dir spef_[pid].txt]
sta::redirect_file_begin $capture
set failed [catch {read_spef $spef_file} message]
sta::redirect_file_end
set text [read_text $capture]
file delete $capture
puts -nonewline $text
if {$failed} {
  error "read_spef: $message"
}
if {[regexp -all -line {^\[(WARNING|ERROR)} $text]} {
  miss "[file tail $spef_file]: warnings on reading it"
}
read_scenes_propagated

set block [ord::get_db_block]
set rows {}
set total_pins 0
foreach mode $timing_modes {
  set_mode $mode
  set scene [get_scenes ${mode}_$corner]
  # The clock-path limit of each clock, as the timer holds it
  with_output_to_variable text { report_check_types -max_slew -violators -scenes $scene -digits 4 }
  set clock_pins 0
  set over {}
  set seen {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
      continue
    }
    if {$name in $seen} continue
    lappend seen $name
    # A row names an instance pin or a port
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq ""} {
      miss "$mode $corner: pin $name of the slew report not found"
      continue
    }
    if {![sta::is_clock $pin]} continue
    lappend over [list $name $slew $limit]
  }
  # Worst clock-network slew, over or not: the largest slew on any clock pin of the network
  set worst 0.0
  set worst_pin -
  set worst_limit -
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet $name]
      if {$pin eq "" || ![sta::is_clock $pin]} continue
      incr clock_pins
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  set over [lsort -real -decreasing -index 1 $over]
  set row [format "%-9s %-14s %6d %9.4f %s" $mode $corner [llength $over] $worst $worst_pin]
  lappend rows $row
  puts "Clock slew check: $row ($clock_pins clock-net input pins read)"
  if {$clock_pins == 0} {
    miss "$mode $corner: no clock-net pin read"
  }
  if {[llength $over]} {
    set first [lmap entry [lrange $over 0 [expr {$listed - 1}]] {
      format "%s %.4f (at most %.4f)" {*}$entry
    }]
    miss "$mode $corner: [llength $over] clock-network pins over the clock-path slew limit; [join $first {, }]"
  }
}

set file [open $report_file w]
puts $file "# Clock-path slew at $corner on [file tail $spef_file]: pins over the limit, worst slew on a clock net's input"
puts $file [format "%-9s %-14s %6s %9s %s" mode corner over "worst ns" pin]
foreach row $rows {
  puts $file $row
}
foreach text $misses {
  puts $file "MISS $text"
}
puts $file [expr {[llength $misses] ? "FAIL" : "PASS"}]
close $file
puts "Clock slew check: [expr {[llength $misses] ? {FAIL} : {PASS}}], $report_file"
exit [expr {[llength $misses] ? 1 : 0}]

# Setup timing of the placed design in each mode, at the slow corner with the expected clock insertion

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/procs.tcl
set_thread_count $thread_count
set start [clock seconds]

read_liberty $cell_lib
read_liberty $sram_lib
read_db [flow_env FLOW_TIMING_DB $results_dir/2_2_place.odb]
set prefix [flow_env FLOW_TIMING_PREFIX $results_dir/2_2_place_timing]

# Modes
# Each mode's constraints go into a mode of their own, so that one set of parasitics serves them all.
foreach mode $timing_modes {
  set_mode $mode
  read_timing_setup $flow_root/constraints/$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty [list $cell_lib $sram_lib]
}
estimate_parasitics -placement

# Worst and total negative slack of the late paths that a clock captures, over its endpoints
proc clock_slack {clock scenes} {
  set worst {}
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -scenes $scenes -to [get_clocks $clock] \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  foreach path [find_timing_paths -path_delay max -scenes $scenes -to [get_clocks $clock] \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $total $failing]
}

# Endpoints of the worst paths that a clock captures, one path each
proc worst_endpoints {clock scenes count} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes $scenes -to [get_clocks $clock] \
                  -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path slack] [get_property $path endpoint]]
  }
  return [lrange [lsort -real -index 0 $ends] 0 $count-1]
}

# Worst and total negative slack of the late paths from an input port, with its endpoint count and
# worst endpoint, or nothing where the port is held or reaches nothing timed
proc port_slack {port scenes} {
  set worst {}
  set endpoint {}
  set total 0.0
  set failing 0
  set count 0
  foreach path [find_timing_paths -path_delay max -scenes $scenes -from [get_ports $port] \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    incr count
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_property $path endpoint]
    }
  }
  return [list $worst $total $failing $count $endpoint]
}

set summary {}
set port_summary {}
foreach mode $timing_modes {
  set_mode $mode
  set scenes [get_scenes -modes $mode]
  set report $prefix\_$mode.txt
  set file [open $report w]
  puts $file "Mode $mode, [file tail $cell_lib], derates $derate_early / $derate_late,\
    ideal latency $expected_insertion ns on core_clk and fs_clk, parasitics from placement"
  puts $file ""
  puts $file [format "%-10s %10s %12s %8s" clock "WNS (ns)" "TNS (ns)" failing]
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_full_name $clock]
  }
  foreach clock $clocks {
    lassign [clock_slack $clock $scenes] worst total failing
    if {$worst eq ""} {
      puts $file [format "%-10s %10s %12s %8s" $clock - - -]
      lappend summary [list $mode $clock - - -]
      continue
    }
    puts $file [format "%-10s %10.3f %12.3f %8d" $clock $worst $total $failing]
    lappend summary [list $mode $clock [format %.3f $worst] [format %.3f $total] $failing]
  }
  close $file
  foreach clock $clocks {
    foreach entry [worst_endpoints $clock $scenes 3] {
      set endpoint [lindex $entry 1]
      set file [open $report a]
      puts $file "\n==== $mode $clock: [get_full_name $endpoint]"
      close $file
      report_checks -path_delay max -scenes $scenes -to $endpoint -fields {slew cap fanout} \
        -digits 3 >> $report
    }
  }

  # Asynchronous inputs, each against its own bounds
  foreach port $bounded_ports {
    lassign [port_slack $port $scenes] worst total failing count endpoint
    if {$worst eq ""} {
      lappend port_summary [list $mode $port - - - - -]
      continue
    }
    set name [get_full_name $endpoint]
    lappend port_summary [list $mode $port [format %.3f $worst] [format %.3f $total] $failing $count $name]
    set file [open $report a]
    puts $file "\n==== $mode from $port: $count endpoints, worst $name"
    close $file
    report_checks -path_delay max -scenes $scenes -from [get_ports $port] -to $endpoint \
      -fields {slew cap fanout} -digits 3 >> $report
  }
}

# Summary over the modes
set file [open $prefix.txt w]
puts $file [format "%-9s %-10s %10s %12s %8s" mode clock "WNS (ns)" "TNS (ns)" failing]
foreach entry $summary {
  puts $file [format "%-9s %-10s %10s %12s %8s" {*}$entry]
}
puts $file ""
puts $file [format "%-9s %-10s %10s %12s %8s %9s  %s" mode from "WNS (ns)" "TNS (ns)" failing endpoints "worst endpoint"]
foreach entry $port_summary {
  puts $file [format "%-9s %-10s %10s %12s %8s %9s  %s" {*}$entry]
}
close $file
foreach entry $summary {
  puts [format "Timing: %-9s %-10s WNS %8s ns TNS %12s ns, %s failing" {*}$entry]
}
foreach entry $port_summary {
  puts [format "Timing: %-9s from %-10s WNS %8s ns TNS %12s ns, %s failing of %s endpoints, worst at %s" {*}$entry]
}
puts "Timing: [expr {[clock seconds] - $start}] s"

# The path behind a figure of a Liberty model: one mode at one corner, read as flow/views.tcl
# reads it for the model (final database, the hand-off SPEF of the corner, the mode's constraints
# without set_driving_cell). By default it writes the clock's minimum period and its worst setup path
# inside the clock, with the clock paths expanded, for flow/liberty_trace.py to compare between two
# layouts. With FLOW_TRACE_TO (an output port) it writes the clock's worst path to that port instead,
# the path of a clock-to-output arc; with FLOW_TRACE_FROM (an input port), the worst path from the
# port to the clock's registers, the path of a setup or hold arc. FLOW_TRACE_DELAY picks max (setup,
# clock to output) or min (hold); FLOW_TRACE_EDGE, rise or fall, the port's edge.

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/settings_route.tcl
source $flow_root/flow/procs.tcl
set_thread_count $thread_count

set mode [flow_env FLOW_TRACE_MODE func]
set corner [flow_env FLOW_TRACE_CORNER ss_100C_1v60]
set clock [flow_env FLOW_TRACE_CLOCK fs_clk]
set report [flow_env FLOW_TRACE_REPORT $results_dir/liberty_trace_${mode}_${corner}_$clock.txt]
set view_dir $results_dir/views_handoff

set corner_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set process [string range $corner 0 1]
set spef $view_dir/${design}_[dict get {ss slow tt typical ff fast} $process].spef
foreach input [list $corner_lib $sram_lib $results_dir/6_final.odb $spef $view_dir/${mode}_$corner.lib] {
  if {![file exists $input]} {
    error "liberty trace: no $input"
  }
}
read_liberty $corner_lib
read_liberty $sram_lib
read_db $results_dir/6_final.odb
read_spef $spef

# The model's constraints: the mode's SDC without its set_driving_cell lines, as the model had them
set sdc_copy [file join $results_dir trace_sdc]
file mkdir $sdc_copy
foreach source_file [glob $flow_root/constraints/*.sdc] {
  set input [open $source_file]
  set output [open [file join $sdc_copy [file tail $source_file]] w]
  foreach line [split [read $input] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
}
set clock_tree_built 1
read_sdc [file join $sdc_copy $mode.sdc]

set from_port [flow_env FLOW_TRACE_FROM ""]
set to_port [flow_env FLOW_TRACE_TO ""]
set delay [flow_env FLOW_TRACE_DELAY max]
set edge [flow_env FLOW_TRACE_EDGE ""]
if {$delay ni {max min} || $edge ni {"" rise fall} || ($from_port ne "" && $to_port ne "")} {
  error "liberty trace: FLOW_TRACE_DELAY $delay, FLOW_TRACE_EDGE $edge, FROM $from_port, TO $to_port"
}
set registers [all_registers -clock $clock]
if {$from_port ne ""} {
  set ports [get_ports -quiet $from_port]
  if {[llength $ports] != 1} {
    error "liberty trace: no input port $from_port"
  }
  # The model's setup and hold arcs time the port from the clock's edge with no external delay, so
  # the reference pin of the constraints' input delay (and any move of it) is left out, as there
  set_input_delay 0.0 -clock [get_clocks $clock] $ports
  set path_args [list -to $registers [expr {$edge eq "" ? "-from" : "-${edge}_from"}] $ports]
} elseif {$to_port ne ""} {
  set ports [get_ports -quiet $to_port]
  if {[llength $ports] != 1} {
    error "liberty trace: no output port $to_port"
  }
  set path_args [list -from $registers [expr {$edge eq "" ? "-to" : "-${edge}_to"}] $ports]
} else {
  # The minimum period leaves out paths from and to ports, so the trace takes registers alone
  set path_args [list -from $registers -to $registers]
}
set paths [find_timing_paths -path_delay $delay {*}$path_args -group_path_count 1]
if {[llength $paths] == 0} {
  error "liberty trace: no $delay path of $clock for '$from_port$to_port' $edge"
}
set output [open $report w]
puts $output "# Liberty trace: mode $mode, corner $corner, clock $clock, database $results_dir/6_final.odb"
puts $output "# SPEF $spef"
puts $output "# paths: $delay, [expr {$from_port ne "" ? "from $from_port" : $to_port ne "" ? "to $to_port" : "inside the clock"}]\
  [expr {$edge eq "" ? "" : ", $edge at the port"}]"
if {$from_port eq "" && $to_port eq ""} {
  with_output_to_variable text {report_clock_min_period -clocks [get_clocks $clock]}
  puts $output [string trim $text]
}
puts $output "worst_slack [format %.6f [get_property [lindex $paths 0] slack]]"
with_output_to_variable text {
  report_checks -path_delay $delay {*}$path_args \
    -format full_clock_expanded -fields {slew cap input_pins nets fanout} -digits 5
}
puts $output $text
close $output
puts "Liberty trace: $report"

# Hand-off views of the final layout: the LEF abstract, or one mode at one corner as a Liberty model
# or as the constraints that the mode's SDC resolves to, on the parasitics of flow/views_spef.tcl

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/settings_route.tcl
source $flow_root/flow/procs.tcl
set_thread_count $thread_count

set view [flow_env FLOW_VIEW liberty]
set view_dir $results_dir/views_handoff
file mkdir $view_dir

if {$view eq "lef"} {
  # The abstract as written blocks met5 over the whole die; flow/abstract_supplies.py then turns it
  # into the supply pins at the strap ends and the strap bodies.
  read_db $results_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.abstract.lef
  puts "Views: $view_dir/$design.abstract.lef"
} else {
  set mode [flow_env FLOW_VIEW_MODE func]
  set corner [flow_env FLOW_VIEW_CORNER ss_100C_1v60]
  set corner_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  set process [string range $corner 0 1]
  if {![file exists $corner_lib] || ![dict exists $view_rc_rules $process]} {
    error "no Liberty or extraction rules for corner $corner"
  }
  read_liberty $corner_lib
  read_liberty $sram_lib
  read_db $results_dir/6_final.odb
  read_spef $view_dir/${design}_[dict get {ss slow tt typical ff fast} $process].spef

  if {$view eq "sdc"} {
    # The constraints go in after the parasitics, as sign-off reads them, since their port budgets
    # count from the registers' mean clock arrival
    set clock_tree_built 1
    read_sdc $flow_root/constraints/$mode.sdc
    set written $view_dir/${mode}_$corner.sdc
    write_sdc -digits 6 $written

    # Arrival of each reference pin of the port delays, early and late, for the rising clock edge
    set input [open $written]
    set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $input]]]
    close $input
    set output [open $view_dir/${mode}_$corner.arrivals w]
    foreach entry $pins {
      regexp {\{([^\}]+)\}} $entry -> name
      with_output_to_variable text [list report_arrival -digits 6 [get_pins $name]]
      if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no rising clock arrival at $name: $text"
      }
      puts $output [list $name $clock $early $late]
      puts "Views: $name $clock early $early late $late"
    }
    close $output
    puts "Views: $written with [llength $pins] reference pins"

    # Credit of each port's worst path, setup and hold, for the clock path that its register shares
    # with the reference register. The numbers above lose it, so the generator puts it back into the
    # port's own delays.
    set output [open $view_dir/${mode}_$corner.credits w]
    set outputs [all_outputs]
    foreach port [concat [all_inputs] $outputs] {
      set name [get_full_name $port]
      set direction [expr {[lsearch -exact $outputs $port] >= 0 ? "output" : "input"}]
      set row [list $name $direction]
      foreach delay {max min} {
        if {$direction eq "output"} {
          set path [lindex [find_timing_paths -path_delay $delay -to $port -group_path_count 1] 0]
        } else {
          set path [lindex [find_timing_paths -path_delay $delay -from $port -group_path_count 1] 0]
        }
        if {$path eq ""} {
          lappend row -
        } else {
          lappend row [format %.6f [expr {abs([$path check_crpr]) * 1e9}]]
        }
      }
      puts $output $row
    }
    close $output
    puts "Views: [llength [concat [all_inputs] $outputs]] port credits"
  } else {
    # One mode at one corner in a session of its own: with several corners loaded the fast model
    # would take the slow clock-to-output, which hides hold misses at the chip top.
    # The constraints are read without their set_driving_cell lines, which name the slow library
    # and would count a port driver into every arc of the model
    set sdc_copy [file join $results_dir views_sdc]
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

    set model_name ${design}_${mode}_$corner
    write_timing_model -library_name $model_name -cell_name $design $view_dir/${mode}_$corner.lib
    puts "Views: $view_dir/${mode}_$corner.lib"

    # The same model with ideal clocks, for flow/liberty_bounds.py. The writer leaves out the reset
    # bounds (-ignore_clock_latency, -to a clock), so its setup arcs of the reset pins take credit for
    # the clock's insertion delay, which the bounds do not give; with ideal clocks they hold the data
    # path and the register's setup alone.
    unset_propagated_clock [all_clocks]
    write_timing_model -library_name $model_name -cell_name $design $view_dir/${mode}_${corner}_ideal.lib
    puts "Views: $view_dir/${mode}_${corner}_ideal.lib"
  }
}

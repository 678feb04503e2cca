# Setup timing at the slow corner for func, with the expected clock insertion as ideal latency

source [file join [file dirname [info script]] settings.tcl]
if {[ord::get_db_block] eq "NULL"} {
  source $flow_root/flow/helpers.tcl
  read_liberty $cell_lib
  read_liberty $sram_lib
  read_db [flow_env FLOW_TIMING_DB $results_dir/2_2_place.odb]
  read_timing_setup
}

proc report_clock_slack {title report} {
  estimate_parasitics -placement
  foreach clock {core_clk fs_clk hclk} {
    set worst {}
    foreach path [find_timing_paths -path_delay max -to [get_clocks $clock]] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set total 0.0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -to [get_clocks $clock] -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
    }
    set line [format "Timing %s: %s WNS %.3f ns TNS %.1f ns" $title $clock $worst $total]
    puts $line
    puts $report $line
  }
}

# As placed, and after the electrical repair that the next stage runs first, since synthesis leaves
# the buffering of large nets to layout. The repaired design is not saved.
set report [open $results_dir/2_2_place_timing.txt w]
report_clock_slack placed $report
report_checks -path_delay max -group_path_count 1 -digits 3 > $results_dir/2_2_place_paths.txt
repair_design
report_clock_slack repaired $report
close $report
report_checks -path_delay max -group_path_count 1 -digits 3 > $results_dir/2_2_place_repaired_paths.txt

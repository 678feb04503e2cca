# The spliced DEF of a metal-only fix as the routed database, with the stage report, the slack table
# and the slack of the paths that the fix changes. With FLOW_ECO_PATHS_ONLY set it reads any final
# DEF and writes only the changed paths' slack, which gives the released layout's figures.

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/settings_route.tcl
source $flow_root/flow/procs.tcl
source $flow_root/flow/scenes.tcl
set_thread_count $thread_count
set start [clock seconds]

set routed_def [flow_env FLOW_ECO_DEF $results_dir/5_eco.def]
set paths_report [flow_env FLOW_ECO_PATHS $results_dir/5_eco_paths.txt]
set paths_only [flow_env FLOW_ECO_PATHS_ONLY 0]
set prefix $results_dir/5_eco

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_def $routed_def
read_scenes
read_scenes_propagated
set_mode func

# Changed paths: into the slave's decision from the AHB inputs, and into the read data's ID bit. Each
# corner's extraction serves the changed paths and the slack table.
set endpoints {u_ahb.state[0]$_DFFE_PN0P_/D u_ahb.state[1]$_DFFE_PN0P_/D u_regs.reg_rdata[8]$_DFFE_PP_/D}
set file [open $paths_report w]
puts $file [format "%-8s %-14s %-36s %-6s %9s  %s" mode corner endpoint check "slack" "from"]
if {!$paths_only} {
  set slack_file [open ${prefix}_slack.txt w]
  puts $slack_file [format "%-8s %-9s %-6s %-6s %9s %11s %8s" mode clock corner check "WNS (ns)" "TNS (ns)" failing]
  close $slack_file
}
foreach corner [dict keys $corner_libs] {
  extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner] -for_timing
  if {!$paths_only} {
    write_slack_table ${prefix}_slack.txt "Metal ECO" $corner
  }
  foreach mode $timing_modes {
    set_mode $mode
    foreach endpoint $endpoints {
      set pin [get_pins $endpoint]
      if {[llength $pin] != 1} {
        error "no pin $endpoint"
      }
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -scenes [get_scenes ${mode}_$corner] -to $pin \
          -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
          puts $file [format "%-8s %-14s %-36s %-6s %9s  %s" $mode $corner $endpoint $check - -]
          continue
        }
        set path [lindex $paths 0]
        set from [get_full_name [get_property $path startpoint]]
        puts $file [format "%-8s %-14s %-36s %-6s %9.3f  %s" $mode $corner $endpoint $check \
          [get_property $path slack] $from]
      }
    }
  }
}
close $file
set_mode func
if {$paths_only} {
  puts "Metal ECO check: [expr {[clock seconds] - $start}] s"
  exit
}

write_db $prefix.odb
write_stage_report ${prefix}_checks.txt $prefix.drc.rpt
puts "Metal ECO check: [expr {[clock seconds] - $start}] s"

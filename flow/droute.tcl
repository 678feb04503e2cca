# Detailed routing, slack on extracted parasitics, and the stage report that CI reads

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/settings_route.tcl
source $flow_root/flow/procs.tcl
source $flow_root/flow/scenes.tcl
set_thread_count $thread_count
set start [clock seconds]

read_liberty $cell_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $results_dir/4_groute.odb
read_scenes
read_scenes_propagated
set_mode func
set_dont_use $dont_use_cells
set prefix $results_dir/5_route

detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -droute_end_iter $droute_end_iteration -output_drc $prefix.drc.rpt -verbose 1

write_extracted_slack_table ${prefix}_slack.txt "Detailed route"

source $flow_root/flow/spare_count.tcl
write_db $prefix.odb
write_stage_report ${prefix}_checks.txt $prefix.drc.rpt
puts "Detailed route: cells [cell_count]"
puts "Detailed route: [expr {[clock seconds] - $start}] s"

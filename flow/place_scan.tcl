# Scan stitching by location on the global placement, then legalizing

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/procs.tcl
set_thread_count $thread_count
set start [clock seconds]

read_liberty $cell_lib
read_liberty $sram_lib
read_db $results_dir/2_1_place_global.odb

source $flow_root/flow/scan_stitch.tcl

set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement

write_db $results_dir/2_1_place_stitched.odb
write_def $results_dir/2_1_place_stitched.def
puts "Place scan: [expr {[clock seconds] - $start}] s"

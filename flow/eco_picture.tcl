# Picture of the ECO's new cells, highlighted on the routed layout's east end

source [file join [file dirname [info script]] settings.tcl]

set image_file [flow_env FLOW_PICTURE $results_dir/eco_cells.png]
set area [flow_env FLOW_PICTURE_AREA {4000 450 4450 780}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $results_dir/final.def

set file [open $results_dir/eco_cells.txt]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "added"} {
    select -type Inst -name [lindex $line 1] -highlight 0
  }
}
close $file

save_image -width [flow_env FLOW_PICTURE_WIDTH 900] -area $area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $image_file
# The picture needs the GUI, which the script then leaves
exit

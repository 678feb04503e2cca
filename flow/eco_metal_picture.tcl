# Picture of a metal-only fix: the spares it uses and the nets it touched, highlighted on the final layout

source [file join [file dirname [info script]] settings.tcl]

set image_file [flow_env FLOW_PICTURE $results_dir/eco_metal.png]
set area [flow_env FLOW_PICTURE_AREA {4760 1040 4850 1100}]
set eco_file [flow_env FLOW_ECO_FILE $flow_root/eco/byte-reads.eco]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $results_dir/final.def

# Spares in one colour, the touched nets' wires in another
set file [open $eco_file]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "connect" && [string match spare_* [lindex $line 1]]} {
    select -type Inst -name [lindex $line 1] -highlight 0
  }
}
close $file
set file [open $results_dir/eco_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  select -type Net -name $name -highlight 1
}
close $file

save_image -width [flow_env FLOW_PICTURE_WIDTH 1000] -area $area -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} $image_file
# The picture needs the GUI, which the script then leaves
exit

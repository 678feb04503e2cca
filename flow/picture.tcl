# Picture of a layout from its DEF, without the supply nets

source [file join [file dirname [info script]] settings.tcl]

set def_file [flow_env FLOW_PICTURE_DEF $results_dir/2_2_place.def]
set image_file [flow_env FLOW_PICTURE $results_dir/placed.png]
set area [flow_env FLOW_PICTURE_AREA ""]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {$area ne ""} {
  save_image -area $area -width 2000 {*}$options $image_file
} else {
  save_image -width 4000 {*}$options $image_file
}

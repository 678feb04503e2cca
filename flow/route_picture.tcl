# Picture of the routed layout from the final DEF, signal and clock wiring shown, supply nets left out

source [file join [file dirname [info script]] settings.tcl]

set def_file [flow_env FLOW_PICTURE_DEF $results_dir/final.def]
set image_file [flow_env FLOW_PICTURE $results_dir/routed.png]
set width [flow_env FLOW_PICTURE_WIDTH 1600]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $image_file

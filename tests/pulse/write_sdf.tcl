# SDF of a saved layout stage at one corner, with the corner's extracted parasitics where a SPEF is
# given, else with wires estimated from placement

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set db_file [flow_env PULSE_DB $results_dir/2_2_place.odb]
set corner_lib [flow_env PULSE_LIB $cell_lib]
set sdf_file [flow_env PULSE_SDF [file rootname $db_file].sdf]
set spef_file [flow_env PULSE_SPEF ""]

read_liberty $corner_lib
read_liberty $sram_lib
read_db $db_file
read_sdc $sdc_file
# The mode's case analysis would leave the muxes' select arcs at zero, and the pulse bench switches them
unset_case_analysis [get_ports {test_mode scan_en}]
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  source $rc_tcl
  estimate_parasitics -placement
}

write_sdf -divider . $sdf_file
puts "SDF: $sdf_file from [file tail $corner_lib]"

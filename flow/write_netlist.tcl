# Verilog netlist of a saved layout stage, the placed one unless told otherwise

source [file join [file dirname [info script]] settings.tcl]

set db_file [flow_env FLOW_NETLIST_DB $results_dir/2_2_place.odb]
set netlist_file [flow_env FLOW_NETLIST_OUT [file rootname $db_file].v]

read_db $db_file
write_verilog $netlist_file
puts "Netlist: $netlist_file"

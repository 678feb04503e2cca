# The routed netlist of a metal-only fix from its spliced DEF, for the proof

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/settings_route.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def [flow_env FLOW_ECO_DEF $results_dir/5_eco.def]
write_verilog -remove_cells [concat $decap_cells $fill_cells $tap_master] $results_dir/5_eco.v

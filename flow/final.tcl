# Decap and fill in the free sites, then the final database, DEF, netlist and a SPEF per corner

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/settings_route.tcl
source $flow_root/flow/procs.tcl
source $flow_root/flow/scenes.tcl
set_thread_count $thread_count
set start [clock seconds]

read_liberty $cell_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db [flow_env FLOW_ROUTED_DB $results_dir/5_eco.odb]
read_scenes
read_scenes_propagated
set_mode func
set block [ord::get_db_block]

# Decap and fill in one pass: the widest cell that fits goes first, so the fill cells take the gaps of
# one and two sites that no decap fits. A metal-only fix keeps the released decap and fill.
if {[flow_env FLOW_FINAL_FILL 1]} {
  filler_placement [concat $decap_cells $fill_cells]
  global_connect
}
check_placement

proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
puts "Final: [count_masters *__decap_*] decap and [count_masters *__fill_*] fill cells"

source $flow_root/flow/spare_count.tcl
write_db $results_dir/6_final.odb
# The DEF is written ahead of extraction, which leaves its own objects in the block
write_def $results_dir/final.def
# The netlist for simulation and equivalence leaves out the cells that have no logic
write_verilog -remove_cells [concat $decap_cells $fill_cells $tap_master] $results_dir/final.v

# Parasitics per corner: the slow corner with the kit's maximum rules and the fast with its minimum
foreach corner [dict keys $corner_libs] {
  extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner]
  write_spef $results_dir/final_$corner.spef
}
write_stage_report $results_dir/6_final_checks.txt $results_dir/5_eco.drc.rpt
puts "Final: [expr {[clock seconds] - $start}] s"

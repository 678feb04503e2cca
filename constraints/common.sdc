# Shared by the three modes, after their clocks and case analysis

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port groups
set clock_port_names {core_clk fs_clk hclk scan_clk}
set fs_inputs [get_ports {fs_valid fs_data* fs_tag*}]
set fs_outputs [get_ports fs_ready]
set out_inputs [get_ports out_ready]
set out_outputs [get_ports {out_valid out_data*}]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]

# Scan chains 0 to 13 are on core_clk, 14 on fs_clk and 15 on hclk
proc scan_ports {name first last} {
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend ports [get_ports "$name\[$bit\]"]
  }
  return $ports
}
set core_scan_inputs [scan_ports scan_in 0 13]
set core_scan_outputs [scan_ports scan_out 0 13]
set fs_scan_inputs [scan_ports scan_in 14 14]
set fs_scan_outputs [scan_ports scan_out 14 14]
set ahb_scan_inputs [scan_ports scan_in 15 15]
set ahb_scan_outputs [scan_ports scan_out 15 15]

# Drivers and loads
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_port_names} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports $clock_port_names]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank macros have a typical view only. Early delays carry 10%. The late read, clock to dout,
# is budgeted at 1.8 times the view's (specification, "Budgets"), which leaves the half-cycle read
# its planned wire time at ss.
set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cell
set_timing_derate -late 1.80 -cell_delay $sram_cell

# Slew limit
# Data nets are held to the library's own 1.5 ns. The bank macros' view holds their inputs to 0.5 ns
# pin by pin, except address and mask, whose 0.04 ns no cell meets at the slow corner: the layout
# reads a copy of the view without that line, so those pins are repaired to the view's 0.5 ns too.
# Clock nets are held to 0.5 ns.
set_max_transition 1.5 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

source /opt/signoff/sdc.tcl

# Scan shift: test_mode and scan_en high

# Clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
# The controllers' own flops stay on the ungated functional clocks in shift, so core_clk and fs_clk
# are defined for them alone; every scan flop is on scan_clk.
create_clock -name core_clk -period 8.888 [get_ports core_clk]
create_clock -name fs_clk -period 10.0 [get_ports fs_clk]
set_clock_uncertainty -setup 1.0 [get_clocks {scan_clk core_clk fs_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {scan_clk core_clk fs_clk}]

# Controllers
# test_mode and scan_en high hold every clock mux on scan_clk, so hclk reaches no register.
set_case_analysis 1 [get_ports test_mode]
# scan_en high puts every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Ports, all on scan_clk
set outside [at_mean_arrival scan_clk]
set shift_inputs [concat $fs_inputs $out_inputs $ahb_inputs [get_ports scan_in*]]
set shift_outputs [concat $fs_outputs $out_outputs $ahb_outputs [get_ports scan_out*]]
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_input_delay {*}$outside -max 10.0 $shift_inputs
set_output_delay {*}$outside -min 0.0 $shift_outputs
set_output_delay {*}$outside -max 10.0 $shift_outputs

# Resets
# In test mode every reset synchronizer passes its pin straight through, and the tester holds the
# resets high for the whole session. core_rst_n so reaches the scan flops on scan_clk.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks scan_clk]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks scan_clk]
# The same bypass takes core_rst_n to the core controller's own flops on core_clk.
set_max_delay 8.888 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks core_clk]
# The same bypass takes fs_rst_n to the scan flops of the fs domain, and fs_rst_n reaches the first
# stage of the ingest's synchronizer on scan_clk as data.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports fs_rst_n] -to [get_clocks scan_clk]
set_false_path -hold -from [get_ports fs_rst_n] -to [get_clocks scan_clk]
# The same bypass takes fs_rst_n to the fs controller's own flops on fs_clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports fs_rst_n] -to [get_clocks fs_clk]
set_false_path -hold -from [get_ports fs_rst_n] -to [get_clocks fs_clk]

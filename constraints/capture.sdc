# Scan capture: test_mode high, scan_en low

# Clocks
create_clock -name core_clk -period 8.888 [get_ports core_clk]
create_clock -name fs_clk -period 10.0 [get_ports fs_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
# The tester holds scan_clk low in capture and every clock mux passes its functional clock, so scan_clk
# reaches no register; it is defined so that its port keeps its clock in both test modes.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.30 [get_clocks {core_clk fs_clk hclk scan_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fs_clk hclk scan_clk}]

# Controllers
# test_mode high and scan_en low: each controller passes its two functional pulses through its mux.
set_case_analysis 1 [get_ports test_mode]
# scan_en low keeps the scan flops on their functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Frame-store interface
set outside [at_mean_arrival fs_clk]
set_input_delay {*}$outside -min 0.0 $fs_inputs
set_input_delay {*}$outside -max 4.5 $fs_inputs
set_output_delay {*}$outside -min 0.0 $fs_outputs
set_output_delay {*}$outside -max 4.5 $fs_outputs
set_input_delay {*}$outside -min 0.0 $fs_scan_inputs
set_input_delay {*}$outside -max 2.5 $fs_scan_inputs
set_output_delay {*}$outside -min 0.0 $fs_scan_outputs
set_output_delay {*}$outside -max 2.5 $fs_scan_outputs

# Depth output
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -min 0.0 $out_inputs
set_input_delay {*}$outside -max 4.4 $out_inputs
set_output_delay {*}$outside -min 0.0 $out_outputs
set_output_delay {*}$outside -max 3.2 $out_outputs
set_input_delay {*}$outside -min 0.0 $core_scan_inputs
set_input_delay {*}$outside -max 2.222 $core_scan_inputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs
set_output_delay {*}$outside -max 2.222 $core_scan_outputs

# AHB-Lite, a quarter of hclk each way
set outside [at_mean_arrival hclk]
set ahb_capture_inputs [concat $ahb_inputs $ahb_scan_inputs]
set ahb_capture_outputs [concat $ahb_outputs $ahb_scan_outputs]
set_input_delay {*}$outside -min 0.0 $ahb_capture_inputs
set_input_delay {*}$outside -max 5.0 $ahb_capture_inputs
set_output_delay {*}$outside -min 0.0 $ahb_capture_outputs
set_output_delay {*}$outside -max 5.0 $ahb_capture_outputs

source [file join [file dirname [info script]] crossings.sdc]

# Resets
# In test mode the reset synchronizers pass core_rst_n straight to the registers of the core domain,
# and the tester holds it high for the whole session.
set_max_delay 8.888 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks core_clk]
# The same bypass takes core_rst_n to the fs side of the ingest FIFO.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks fs_clk]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks fs_clk]
# The same bypass in u_rst_core_h takes core_rst_n to the hclk side of the bridge.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks hclk]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks hclk]
# In test mode the reset synchronizers pass fs_rst_n straight to the registers of the fs domain, and
# the tester holds it high for the whole session.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports fs_rst_n] -to [get_clocks fs_clk]
set_false_path -hold -from [get_ports fs_rst_n] -to [get_clocks fs_clk]
# fs_rst_n also reaches the first stage of the ingest's synchronizer on core_clk. It stays high in
# test mode, so the func bound's order against the FIFO's write pointer does not matter here.
set_max_delay 8.888 -ignore_clock_latency -from [get_ports fs_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports fs_rst_n] -to [get_clocks core_clk]

# Functional mode: test_mode and scan_en low

# Clocks
create_clock -name core_clk -period 8.888 [get_ports core_clk]
create_clock -name fs_clk -period 10.0 [get_ports fs_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks {core_clk fs_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fs_clk hclk}]

# Controllers
# test_mode low holds every clock mux on its functional clock, so scan_clk reaches no register.
set_case_analysis 0 [get_ports test_mode]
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

# AHB-Lite
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_input_delay {*}$outside -max 10.0 $ahb_inputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs
set_output_delay {*}$outside -max 9.0 $ahb_outputs
set_input_delay {*}$outside -min 0.0 $ahb_scan_inputs
set_input_delay {*}$outside -max 5.0 $ahb_scan_inputs
set_output_delay {*}$outside -min 0.0 $ahb_scan_outputs
set_output_delay {*}$outside -max 5.0 $ahb_scan_outputs

source [file join [file dirname [info script]] crossings.sdc]

# Resets
# core_rst_n is asserted asynchronously and released through the reset synchronizers of the core
# domain and of its controller.
set_max_delay 8.888 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks core_clk]
# core_rst_n into the fs side of the ingest FIFO, through its reset synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks fs_clk]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks fs_clk]
# core_rst_n into the hclk side of the bridge, through u_rst_core_h.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks hclk]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks hclk]
# fs_rst_n is asserted asynchronously and released through the reset synchronizers of the fs
# controller and of the fs side of the ingest FIFO.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports fs_rst_n] -to [get_clocks fs_clk]
set_false_path -hold -from [get_ports fs_rst_n] -to [get_clocks fs_clk]
# fs_rst_n reaches core_clk only as data, at the first stage of u_ingest.u_fifo_sync, which closes
# the core side of the ingest FIFO. The bound is half the core period so that the pin is seen no later
# than the edge after the fs side's write pointer, which the same pin clears, drops to 0. A beat
# popped against the dropping pointer is then judged with the FIFO already closed.
set_max_delay 4.444 -ignore_clock_latency -from [get_ports fs_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports fs_rst_n] -to [get_clocks core_clk]

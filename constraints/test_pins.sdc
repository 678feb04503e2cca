# Test pins: test_mode and scan_en free, the functional clocks as in func

# Clocks
create_clock -name core_clk -period 8.888 [get_ports core_clk]
create_clock -name fs_clk -period 10.0 [get_ports fs_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks {core_clk fs_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fs_clk hclk}]

# Controllers
# test_mode and scan_en are left free, so that their paths are timed here. The scan flops' SI paths
# are then timed on the functional clocks too, which is harder than shift asks.
# The tester holds scan_clk low whenever test_mode or scan_en changes, so every clock mux passes its
# functional clock, and the paths from the pins end at the selects below.
set_case_analysis 0 [get_ports scan_clk]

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
# As in func. With test_mode free the bypass of each reset synchronizer is timed too, under the same
# bounds.
set_max_delay 8.888 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks fs_clk]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks fs_clk]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks hclk]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks hclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports fs_rst_n] -to [get_clocks fs_clk]
set_false_path -hold -from [get_ports fs_rst_n] -to [get_clocks fs_clk]
set_max_delay 4.444 -ignore_clock_latency -from [get_ports fs_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports fs_rst_n] -to [get_clocks core_clk]

# test_mode into the controllers
# The tester raises scan_en four functional cycles after test_mode, and a controller passes its last
# pulse up to three cycles after test_mode reaches its synchronizer. That pulse must end before scan_en
# switches the mux, so test_mode's latest arrival, less scan_en's earliest at the mux's select, is held
# to half a period less 0.6 ns, which the gate and the mux take beyond the synchronizer's own clock.
# The core controller stands by the pins and gives all of it to test_mode.
set_max_delay 3.844 -ignore_clock_latency -from [get_ports test_mode] -to [get_pins u_occ_core.u_test_sync.stage_first*/D]
set_false_path -hold -from [get_ports test_mode] -to [get_pins u_occ_core.u_test_sync.stage_first*/D]
# The fs controller stands at the west end, 3.3 mm from the pins, where test_mode takes 5 to 6 ns at
# ss. scan_en is held to 1.5 ns or more at the fs select, and test_mode takes the rest. A larger floor
# on scan_en costs delay cells, which are slow enough at ss to push the select past its 13 ns.
set_max_delay 5.9 -ignore_clock_latency -from [get_ports test_mode] -to [get_pins u_occ_fs.u_test_sync.stage_first*/D]
set_false_path -hold -from [get_ports test_mode] -to [get_pins u_occ_fs.u_test_sync.stage_first*/D]
set_min_delay 1.5 -from [get_ports scan_en] -to [get_pins u_occ_fs.u_mux.u_cell/S]

# scan_en into the controllers
# The two capture pulses start three to four cycles after scan_en reaches the synchronizer, and the
# tester holds scan_en low for eight cycles of the slower clock, so any arrival within a period leaves
# both pulses inside the low time.
set_max_delay 8.888 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins u_occ_core.u_scan_sync.stage_first*/D]
set_false_path -hold -from [get_ports scan_en] -to [get_pins u_occ_core.u_scan_sync.stage_first*/D]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins u_occ_fs.u_scan_sync.stage_first*/D]
set_false_path -hold -from [get_ports scan_en] -to [get_pins u_occ_fs.u_scan_sync.stage_first*/D]

# Clock mux selects
# The selects are test_mode AND scan_en, and the tester's program counts on them settling 13 ns after
# a pin at ss. That is inside the hclk period that the tester waits with hclk low and the three
# functional cycles before a controller's first capture pulse. The selects feed only clock pins, so
# there is no hold check to remove. The earliest arrival at the fs select is held above.
set_max_delay 13.0 -ignore_clock_latency -from [get_ports {test_mode scan_en}] \
  -to [get_pins {u_occ_core.u_mux.u_cell/S u_occ_fs.u_mux.u_cell/S u_tmux_h.u_cell/S}]

# Scan enables, the macros' scan hold and the reset bypass
# Every other path from the pins ends in the domain that it switches: SCE of the scan flops and of the
# functional clock gates, the bank macros' select through scan_hold, and the test bypass of each reset
# synchronizer. scan_en changes only with scan_clk and hclk low, and the tester then waits a scan_clk
# period before the next shift edge and an hclk period before the next hclk edge. A controller's first
# capture pulse comes at least three of its cycles after scan_en reaches its synchronizer. test_mode
# changes only with scan_en low, when its bypass switches between two high resets. So the functional
# domains take three periods and the hclk domain one.
set_max_delay 26.664 -ignore_clock_latency -from [get_ports {test_mode scan_en}] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports {test_mode scan_en}] -to [get_clocks core_clk]
set_max_delay 30.0 -ignore_clock_latency -from [get_ports {test_mode scan_en}] -to [get_clocks fs_clk]
set_false_path -hold -from [get_ports {test_mode scan_en}] -to [get_clocks fs_clk]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {test_mode scan_en}] -to [get_clocks hclk]
set_false_path -hold -from [get_ports {test_mode scan_en}] -to [get_clocks hclk]

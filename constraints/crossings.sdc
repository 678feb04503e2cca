# Clock domain crossings of the functional clocks, for func and capture

# Ingest FIFO
# The Gray write pointer changes one bit a beat and is sampled by two-flop synchronizers on core_clk.
set_max_delay 8.888 -ignore_clock_latency -from [get_clocks fs_clk] -to [get_pins u_ingest.g_write_sync*stage_first*/D]
set_false_path -hold -from [get_clocks fs_clk] -to [get_pins u_ingest.g_write_sync*stage_first*/D]
# The Gray read pointer goes back the same way into synchronizers on fs_clk. It can step every core
# cycle while beats are discarded, so the bound is the core period rather than the fs period.
set_max_delay 8.888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_ingest.g_read_sync*stage_first*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_ingest.g_read_sync*stage_first*/D]
# A FIFO word is popped into the beat register only once the synchronized write pointer has passed
# it, at least two core cycles after it was written. The bound names the beat register, not the
# 848 storage flops, so that synthesis can still gate their clocks.
set_max_delay 8.888 -ignore_clock_latency -from [get_clocks fs_clk] -to [get_pins {u_ingest.beat[*]*/D}]
set_false_path -hold -from [get_clocks fs_clk] -to [get_pins {u_ingest.beat[*]*/D}]

# AHB bridge
# The request level is sampled by a two-flop synchronizer on core_clk.
set_max_delay 8.888 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins u_ahb.u_sync_request.stage_first*/D]
set_false_path -hold -from [get_clocks hclk] -to [get_pins u_ahb.u_sync_request.stage_first*/D]
# The acknowledge level is sampled by a two-flop synchronizer on hclk.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_ahb.u_sync_acknowledge.stage_first*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_ahb.u_sync_acknowledge.stage_first*/D]
# Address, direction and write data stay still while the request is high, and the core side uses
# them only behind the synchronized request.
set_max_delay 8.888 -ignore_clock_latency -from [get_cells {u_ahb.address* u_ahb.write*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_ahb.address* u_ahb.write*}] -to [get_clocks core_clk]
# Read data and error stay still while the acknowledge is high, and the hclk side takes them only
# behind the synchronized acknowledge.
set_max_delay 20.0 -ignore_clock_latency -from [get_cells {u_ahb.read_data_held* u_ahb.error_held*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {u_ahb.read_data_held* u_ahb.error_held*}] -to [get_clocks hclk]

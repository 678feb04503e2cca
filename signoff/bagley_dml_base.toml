# Sign-off settings that every configuration of the lane shares

# Grid feed points for the drop analysis, as flow/power_sources.tcl writes them from the floorplan.
# The limits file holds the [power] table, so these keys are dotted, ahead of the first table here.
power.sources.VDD = [
  ["met5", 0.800, 1079.940],
  ["met5", 4968.580, 1079.940],
  ["met5", 0.800, 1052.940],
  ["met5", 4968.580, 1052.940],
  ["met5", 0.800, 1025.940],
  ["met5", 4968.580, 1025.940],
  ["met5", 0.800, 998.940],
  ["met5", 4968.580, 998.940],
  ["met5", 0.800, 971.940],
  ["met5", 4968.580, 971.940],
  ["met5", 0.800, 944.940],
  ["met5", 4968.580, 944.940],
  ["met5", 0.800, 917.940],
  ["met5", 4968.580, 917.940],
  ["met5", 0.800, 890.940],
  ["met5", 4968.580, 890.940],
  ["met5", 0.800, 863.940],
  ["met5", 4968.580, 863.940],
  ["met5", 0.800, 836.940],
  ["met5", 4968.580, 836.940],
  ["met5", 0.800, 809.940],
  ["met5", 4968.580, 809.940],
  ["met5", 0.800, 782.940],
  ["met5", 4968.580, 782.940],
  ["met5", 0.800, 755.940],
  ["met5", 4968.580, 755.940],
  ["met5", 0.800, 728.940],
  ["met5", 4968.580, 728.940],
  ["met5", 0.800, 701.940],
  ["met5", 4968.580, 701.940],
  ["met5", 0.800, 674.940],
  ["met5", 4968.580, 674.940],
  ["met5", 0.800, 647.940],
  ["met5", 4968.580, 647.940],
  ["met5", 0.800, 620.940],
  ["met5", 4968.580, 620.940],
  ["met5", 0.800, 593.940],
  ["met5", 4968.580, 593.940],
  ["met5", 0.800, 566.940],
  ["met5", 4968.580, 566.940],
  ["met5", 0.800, 539.940],
  ["met5", 4968.580, 539.940],
  ["met5", 0.800, 512.940],
  ["met5", 4968.580, 512.940],
  ["met5", 0.800, 485.940],
  ["met5", 4968.580, 485.940],
  ["met5", 0.800, 458.940],
  ["met5", 4968.580, 458.940],
  ["met5", 0.800, 431.940],
  ["met5", 4968.580, 431.940],
  ["met5", 0.800, 404.940],
  ["met5", 4968.580, 404.940],
  ["met5", 0.800, 377.940],
  ["met5", 4968.580, 377.940],
  ["met5", 0.800, 350.940],
  ["met5", 4968.580, 350.940],
  ["met5", 0.800, 323.940],
  ["met5", 4968.580, 323.940],
  ["met5", 0.800, 296.940],
  ["met5", 4968.580, 296.940],
  ["met5", 0.800, 269.940],
  ["met5", 4968.580, 269.940],
  ["met5", 0.800, 242.940],
  ["met5", 4968.580, 242.940],
  ["met5", 0.800, 215.940],
  ["met5", 4968.580, 215.940],
  ["met5", 0.800, 188.940],
  ["met5", 4968.580, 188.940],
  ["met5", 0.800, 161.940],
  ["met5", 4968.580, 161.940],
  ["met5", 0.800, 134.940],
  ["met5", 4968.580, 134.940],
  ["met5", 0.800, 107.940],
  ["met5", 4968.580, 107.940],
  ["met5", 0.800, 80.940],
  ["met5", 4968.580, 80.940],
  ["met5", 0.800, 53.940],
  ["met5", 4968.580, 53.940],
  ["met5", 0.800, 26.940],
  ["met5", 4968.580, 26.940],
]
power.sources.VSS = [
  ["met5", 0.800, 1093.440],
  ["met5", 4968.580, 1093.440],
  ["met5", 0.800, 1066.440],
  ["met5", 4968.580, 1066.440],
  ["met5", 0.800, 1039.440],
  ["met5", 4968.580, 1039.440],
  ["met5", 0.800, 1012.440],
  ["met5", 4968.580, 1012.440],
  ["met5", 0.800, 985.440],
  ["met5", 4968.580, 985.440],
  ["met5", 0.800, 958.440],
  ["met5", 4968.580, 958.440],
  ["met5", 0.800, 931.440],
  ["met5", 4968.580, 931.440],
  ["met5", 0.800, 904.440],
  ["met5", 4968.580, 904.440],
  ["met5", 0.800, 877.440],
  ["met5", 4968.580, 877.440],
  ["met5", 0.800, 850.440],
  ["met5", 4968.580, 850.440],
  ["met5", 0.800, 823.440],
  ["met5", 4968.580, 823.440],
  ["met5", 0.800, 796.440],
  ["met5", 4968.580, 796.440],
  ["met5", 0.800, 769.440],
  ["met5", 4968.580, 769.440],
  ["met5", 0.800, 742.440],
  ["met5", 4968.580, 742.440],
  ["met5", 0.800, 715.440],
  ["met5", 4968.580, 715.440],
  ["met5", 0.800, 688.440],
  ["met5", 4968.580, 688.440],
  ["met5", 0.800, 661.440],
  ["met5", 4968.580, 661.440],
  ["met5", 0.800, 634.440],
  ["met5", 4968.580, 634.440],
  ["met5", 0.800, 607.440],
  ["met5", 4968.580, 607.440],
  ["met5", 0.800, 580.440],
  ["met5", 4968.580, 580.440],
  ["met5", 0.800, 553.440],
  ["met5", 4968.580, 553.440],
  ["met5", 0.800, 526.440],
  ["met5", 4968.580, 526.440],
  ["met5", 0.800, 499.440],
  ["met5", 4968.580, 499.440],
  ["met5", 0.800, 472.440],
  ["met5", 4968.580, 472.440],
  ["met5", 0.800, 445.440],
  ["met5", 4968.580, 445.440],
  ["met5", 0.800, 418.440],
  ["met5", 4968.580, 418.440],
  ["met5", 0.800, 391.440],
  ["met5", 4968.580, 391.440],
  ["met5", 0.800, 364.440],
  ["met5", 4968.580, 364.440],
  ["met5", 0.800, 337.440],
  ["met5", 4968.580, 337.440],
  ["met5", 0.800, 310.440],
  ["met5", 4968.580, 310.440],
  ["met5", 0.800, 283.440],
  ["met5", 4968.580, 283.440],
  ["met5", 0.800, 256.440],
  ["met5", 4968.580, 256.440],
  ["met5", 0.800, 229.440],
  ["met5", 4968.580, 229.440],
  ["met5", 0.800, 202.440],
  ["met5", 4968.580, 202.440],
  ["met5", 0.800, 175.440],
  ["met5", 4968.580, 175.440],
  ["met5", 0.800, 148.440],
  ["met5", 4968.580, 148.440],
  ["met5", 0.800, 121.440],
  ["met5", 4968.580, 121.440],
  ["met5", 0.800, 94.440],
  ["met5", 4968.580, 94.440],
  ["met5", 0.800, 67.440],
  ["met5", 4968.580, 67.440],
  ["met5", 0.800, 40.440],
  ["met5", 4968.580, 40.440],
  ["met5", 0.800, 13.440],
  ["met5", 4968.580, 13.440],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The paths from test_mode and scan_en, which the other three modes hold by case analysis
[[mode]]
name = "test_pins"
sdc = ["constraints/test_pins.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[timing.macro_pin]]
name = ["u_bank_*addr0", "u_bank_*wmask0", "u_bank_*addr1"]
reason = "the bank macro's view limits address and mask slew to 0.04 ns, which no cell meets at the slow corner; its tables do not change with slew. The layout repairs them to the 0.5 ns that the view gives its other inputs, and the SDC holds data nets to 1.5 ns"

# Inputs that nothing reads
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite's htrans[0] tells SEQ from NONSEQ; the slave treats both alike, so only htrans[1] is read"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.write_gray"]
reason = "Gray write pointer of the ingest FIFO, one two-flop synchronizer a bit on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.read_gray"]
reason = "Gray read pointer of the ingest FIFO, one two-flop synchronizer a bit on fs_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.mem"]
reason = "FIFO words are popped only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.state[0]"]
reason = "bridge request level into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.acknowledge"]
reason = "bridge acknowledge level into a two-flop synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.address", "u_ahb.write", "u_ahb.write_data"]
reason = "address, direction and write data are held while the request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.read_data_held", "u_ahb.error_held"]
reason = "read data and error are held while the acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fs_rst_n"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously into the whole core domain and the fs side of the ingest FIFO. Every valid, pointer and state flop that reads a flop it clears is cleared with it, and data registers without a reset, the FIFO rows among them, are read only behind those. fs_rst_n is asserted asynchronously only into the fs domain, the fs side of the FIFO included. The core side takes it as data through the two-flop synchronizer u_ingest.u_fifo_sync, which stops pops and the tag check a cycle before the read pointer is cleared synchronously. Each reset is released through a reset synchronizer in every domain whose flops it resets"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fs_rst_n"]
modes = ["shift", "capture", "test_pins"]
reason = "in test mode every reset synchronizer passes its pin straight through, and the tester holds the resets high for the whole session"

[[crossing]]
scheme = "synchroniser"
from = ["test_mode"]
to = ["u_occ_core.u_test_sync.stage_first", "u_occ_fs.u_test_sync.stage_first"]
modes = ["test_pins"]
reason = "test_mode into each controller's two-flop synchronizer on its ungated functional clock"

[[crossing]]
scheme = "other"
from = ["test_mode"]
modes = ["test_pins"]
reason = "test_mode reaches the registers of every domain through the test bypass of their reset synchronizers. It changes only with scan_en low and every reset held high (Interface, \"Test mode and the tester's order\"), so the bypass switches between two high levels, and the test_pins mode bounds each path within the tester's waits"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

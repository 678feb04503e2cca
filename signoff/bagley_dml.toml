include = "signoff/bagley_dml.limits.toml"
design = "design.json"

# Grid feed points for the drop analysis, as flow/power_sources.tcl writes them from the floorplan.
# The limits file holds the [power] table, so these keys are dotted, ahead of the first table here.
power.sources.VDD = [
  ["met5", 0.800, 1085.440],
  ["met5", 4992.960, 1085.440],
  ["met5", 0.800, 1058.440],
  ["met5", 4992.960, 1058.440],
  ["met5", 0.800, 1031.440],
  ["met5", 4992.960, 1031.440],
  ["met5", 0.800, 1004.440],
  ["met5", 4992.960, 1004.440],
  ["met5", 0.800, 977.440],
  ["met5", 4992.960, 977.440],
  ["met5", 0.800, 950.440],
  ["met5", 4992.960, 950.440],
  ["met5", 0.800, 923.440],
  ["met5", 4992.960, 923.440],
  ["met5", 0.800, 896.440],
  ["met5", 4992.960, 896.440],
  ["met5", 0.800, 869.440],
  ["met5", 4992.960, 869.440],
  ["met5", 0.800, 842.440],
  ["met5", 4992.960, 842.440],
  ["met5", 0.800, 815.440],
  ["met5", 4992.960, 815.440],
  ["met5", 0.800, 788.440],
  ["met5", 4992.960, 788.440],
  ["met5", 0.800, 761.440],
  ["met5", 4992.960, 761.440],
  ["met5", 0.800, 734.440],
  ["met5", 4992.960, 734.440],
  ["met5", 0.800, 707.440],
  ["met5", 4992.960, 707.440],
  ["met5", 0.800, 680.440],
  ["met5", 4992.960, 680.440],
  ["met5", 0.800, 653.440],
  ["met5", 4992.960, 653.440],
  ["met5", 0.800, 626.440],
  ["met5", 4992.960, 626.440],
  ["met5", 0.800, 599.440],
  ["met5", 4992.960, 599.440],
  ["met5", 0.800, 572.440],
  ["met5", 4992.960, 572.440],
  ["met5", 0.800, 545.440],
  ["met5", 4992.960, 545.440],
  ["met5", 0.800, 518.440],
  ["met5", 4992.960, 518.440],
  ["met5", 0.800, 491.440],
  ["met5", 4992.960, 491.440],
  ["met5", 0.800, 464.440],
  ["met5", 4992.960, 464.440],
  ["met5", 0.800, 437.440],
  ["met5", 4992.960, 437.440],
  ["met5", 0.800, 410.440],
  ["met5", 4992.960, 410.440],
  ["met5", 0.800, 383.440],
  ["met5", 4992.960, 383.440],
  ["met5", 0.800, 356.440],
  ["met5", 4992.960, 356.440],
  ["met5", 0.800, 329.440],
  ["met5", 4992.960, 329.440],
  ["met5", 0.800, 302.440],
  ["met5", 4992.960, 302.440],
  ["met5", 0.800, 275.440],
  ["met5", 4992.960, 275.440],
  ["met5", 0.800, 248.440],
  ["met5", 4992.960, 248.440],
  ["met5", 0.800, 221.440],
  ["met5", 4992.960, 221.440],
  ["met5", 0.800, 194.440],
  ["met5", 4992.960, 194.440],
  ["met5", 0.800, 167.440],
  ["met5", 4992.960, 167.440],
  ["met5", 0.800, 140.440],
  ["met5", 4992.960, 140.440],
  ["met5", 0.800, 113.440],
  ["met5", 4992.960, 113.440],
  ["met5", 0.800, 86.440],
  ["met5", 4992.960, 86.440],
  ["met5", 0.800, 59.440],
  ["met5", 4992.960, 59.440],
  ["met5", 0.800, 32.440],
  ["met5", 4992.960, 32.440],
]
power.sources.VSS = [
  ["met5", 0.800, 1098.940],
  ["met5", 4992.960, 1098.940],
  ["met5", 0.800, 1071.940],
  ["met5", 4992.960, 1071.940],
  ["met5", 0.800, 1044.940],
  ["met5", 4992.960, 1044.940],
  ["met5", 0.800, 1017.940],
  ["met5", 4992.960, 1017.940],
  ["met5", 0.800, 990.940],
  ["met5", 4992.960, 990.940],
  ["met5", 0.800, 963.940],
  ["met5", 4992.960, 963.940],
  ["met5", 0.800, 936.940],
  ["met5", 4992.960, 936.940],
  ["met5", 0.800, 909.940],
  ["met5", 4992.960, 909.940],
  ["met5", 0.800, 882.940],
  ["met5", 4992.960, 882.940],
  ["met5", 0.800, 855.940],
  ["met5", 4992.960, 855.940],
  ["met5", 0.800, 828.940],
  ["met5", 4992.960, 828.940],
  ["met5", 0.800, 801.940],
  ["met5", 4992.960, 801.940],
  ["met5", 0.800, 774.940],
  ["met5", 4992.960, 774.940],
  ["met5", 0.800, 747.940],
  ["met5", 4992.960, 747.940],
  ["met5", 0.800, 720.940],
  ["met5", 4992.960, 720.940],
  ["met5", 0.800, 693.940],
  ["met5", 4992.960, 693.940],
  ["met5", 0.800, 666.940],
  ["met5", 4992.960, 666.940],
  ["met5", 0.800, 639.940],
  ["met5", 4992.960, 639.940],
  ["met5", 0.800, 612.940],
  ["met5", 4992.960, 612.940],
  ["met5", 0.800, 585.940],
  ["met5", 4992.960, 585.940],
  ["met5", 0.800, 558.940],
  ["met5", 4992.960, 558.940],
  ["met5", 0.800, 531.940],
  ["met5", 4992.960, 531.940],
  ["met5", 0.800, 504.940],
  ["met5", 4992.960, 504.940],
  ["met5", 0.800, 477.940],
  ["met5", 4992.960, 477.940],
  ["met5", 0.800, 450.940],
  ["met5", 4992.960, 450.940],
  ["met5", 0.800, 423.940],
  ["met5", 4992.960, 423.940],
  ["met5", 0.800, 396.940],
  ["met5", 4992.960, 396.940],
  ["met5", 0.800, 369.940],
  ["met5", 4992.960, 369.940],
  ["met5", 0.800, 342.940],
  ["met5", 4992.960, 342.940],
  ["met5", 0.800, 315.940],
  ["met5", 4992.960, 315.940],
  ["met5", 0.800, 288.940],
  ["met5", 4992.960, 288.940],
  ["met5", 0.800, 261.940],
  ["met5", 4992.960, 261.940],
  ["met5", 0.800, 234.940],
  ["met5", 4992.960, 234.940],
  ["met5", 0.800, 207.940],
  ["met5", 4992.960, 207.940],
  ["met5", 0.800, 180.940],
  ["met5", 4992.960, 180.940],
  ["met5", 0.800, 153.940],
  ["met5", 4992.960, 153.940],
  ["met5", 0.800, 126.940],
  ["met5", 4992.960, 126.940],
  ["met5", 0.800, 99.940],
  ["met5", 4992.960, 99.940],
  ["met5", 0.800, 72.940],
  ["met5", 4992.960, 72.940],
  ["met5", 0.800, 45.940],
  ["met5", 4992.960, 45.940],
  ["met5", 0.800, 18.940],
  ["met5", 4992.960, 18.940],
]

[files]
synth = "build/synth/bagley_dml.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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
reason = "asserted asynchronously and released through a reset synchronizer in each domain that sees it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fs_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode every reset synchronizer passes its pin straight through, and the tester holds the resets high for the whole session"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"
